# physical and timing checks of the project's own, beside the sign-off command

CHECK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_OPENROAD ?= openroad -no_init -no_splash -exit -threads 1
CHECK_STA ?= sta -no_init -no_splash -threads 1 -exit
LEVEL_OUT ?= build/signoff/lpm_level
TOP_OUT ?= build/signoff/lpm_top
TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

# Each check writes its log under build/check and prints its summary line. A failed check
# shows its misses and the last lines of its log.
define phys_check
	@mkdir -p build/check
	@echo "$(1):"
	@$(2) > build/check/$(1).log 2>&1 \
	  || { grep -E '^(MISS|FAIL)|rror' build/check/$(1).log | tail -n 25; exit 1; }
	@grep -E '^PASS' build/check/$(1).log
endef

.PHONY: check-flat-timing check-clock-skew check-util-lpm_level check-em-lpm_level check-em-lpm_top \
  check-clock-width-lpm_level check-clock-width-lpm_top check-tm2-spacing check-taps check-spef-units phys-checks \
  power-report power-report-lpm_level power-report-lpm_top check-partition-feed

# setup and hold read flat, every mode at both corners
check-flat-timing:
	@mkdir -p build/check/flat
	@failed=0; \
	for mode in func shift bist; do \
	  for corner in slow fast; do \
	    log=build/check/flat/$${mode}_$$corner.log; \
	    if MODE=$$mode CORNER=$$corner TOP_OUT=$(TOP_OUT) LEVEL_OUT=$(LEVEL_OUT) REPORT_DIR=build/check/flat \
	        $(CHECK_STA) check/flat_timing.tcl > $$log 2>&1; then \
	      grep -E '^PASS' $$log; \
	    else \
	      failed=$$((failed + 1)); \
	      grep -E '^(FAIL|Error)' $$log || tail -n 5 $$log; \
	    fi; \
	  done; \
	done; \
	echo "flat timing: $$failed of 6 mode and corner runs failed" | tee build/check/flat-timing.log; \
	[ $$failed -eq 0 ]

# clock insertion delay and skew across the levels, from the flat design
check-clock-skew:
	@mkdir -p build/check/flat
	@failed=0; \
	for corner in slow fast; do \
	  log=build/check/flat/clock_$$corner.log; \
	  if CORNER=$$corner TOP_OUT=$(TOP_OUT) LEVEL_OUT=$(LEVEL_OUT) REPORT_DIR=build/check/flat \
	      $(CHECK_STA) check/clock_skew.tcl > $$log 2>&1; then \
	    grep -E '^PASS' $$log; \
	  else \
	    failed=$$((failed + 1)); \
	    grep -E '^(MISS|FAIL|Error)' $$log || tail -n 5 $$log; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# the partition at the specification's utilization; the top has no such target
check-util-lpm_level:
	$(call phys_check,util-lpm_level,ODB=build/lpm_level/final.odb MIN_PCT=56 $(CHECK_OPENROAD) check/utilization.tcl)

# supply current density from the sign-off power check's current files, on the layout that the
# run wrote and solved, and clock trunks at twice minimum width and spacing
define level_checks
check-em-$(1):
	$$(call phys_check,em-$(1),$(CHECK_PYTHON) check/em.py --ir $(2)/ir --odb $(2)/layout/final.odb \
	  --lef $(TECH_LEF) --report build/check/em-$(1).rpt)

check-clock-width-$(1):
	$$(call phys_check,clock-width-$(1),ODB=build/$(1)/final.odb $(CHECK_OPENROAD) check/clock_width.tcl)
endef
$(eval $(call level_checks,lpm_level,$(LEVEL_OUT)))
$(eval $(call level_checks,lpm_top,$(TOP_OUT)))

# TopMetal2 spacing of wide lines in the top's layout
check-tm2-spacing:
	$(call phys_check,tm2-spacing,$(CHECK_PYTHON) check/tm2_spacing.py build/lpm_top/final.gds --top lpm_top)

# supply taps of the top, in its database and its abstract, against its sign-off feed points
check-taps:
	$(call phys_check,taps,ODB=build/lpm_top/final.odb LEF=build/lpm_top/views/lpm_top.lef CONFIG=signoff/lpm_top.toml \
	  TABLE_OUT=build/check/taps.rst $(CHECK_OPENROAD) check/taps.tcl)

# the partition's sign-off feed points against the top's via landings on its supply pins
CHECK_OPENROAD_PYTHON ?= openroad -python -no_splash -threads 1
check-partition-feed:
	$(call phys_check,partition-feed,$(CHECK_OPENROAD_PYTHON) check/partition_feed.py --odb build/lpm_top/final.odb \
	  --config signoff/lpm_level.toml)

# the flow's corner capacitance units against sign-off's corner SPEFs at both levels
check-spef-units:
	$(call phys_check,spef-units,$(CHECK_PYTHON) check/spef_units.py $(LEVEL_OUT)/parasitics $(TOP_OUT)/parasitics)

# Supply report of each level from its sign-off folder and its em report. It reads the em reports
# as they stand, so it runs after check-em-* and fails if their current files have changed since.
# The partition's also reads the feed check's log, so it runs after check-partition-feed.
POWER_RUN ?=
power-report-lpm_level:
	$(call phys_check,power-lpm_level,$(CHECK_PYTHON) check/power_report.py --level lpm_level \
	  --signoff $(LEVEL_OUT) --em build/check/em-lpm_level.rpt --feed build/check/partition-feed.log \
	  --out build/check/power-lpm_level.rst $(if $(POWER_RUN),--run "$(POWER_RUN)"))

power-report-lpm_top:
	$(call phys_check,power-lpm_top,$(CHECK_PYTHON) check/power_report.py --level lpm_top \
	  --signoff $(TOP_OUT) --partition $(LEVEL_OUT) --em build/check/em-lpm_top.rpt \
	  --out build/check/power-lpm_top.rst $(if $(POWER_RUN),--run "$(POWER_RUN)"))

power-report:
	@failed=0; \
	for target in power-report-lpm_level power-report-lpm_top; do \
	  $(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed

# every check runs, and the target fails if one does
PHYS_CHECKS := check-flat-timing check-clock-skew check-util-lpm_level check-em-lpm_level check-em-lpm_top \
  check-clock-width-lpm_level check-clock-width-lpm_top check-tm2-spacing check-taps check-spef-units \
  check-partition-feed power-report antenna-strict-lpm_level antenna-strict-lpm_top
phys-checks:
	@failed=""; \
	for target in $(PHYS_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  $(call step_time,check,$$target); \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Negative tests: each check is run on inputs that it must reject, and on a few that it must
# accept. The flat checks read a pre-tree top with placement parasitics, whose clock is one
# unbuffered net, so both must fail there.
PHYS_SELFTEST := build/check/phys-selftest
PHYS_SELFTEST_LEVEL_ODB ?= build/lpm_level/cts.odb
PHYS_SELFTEST_TOP_ODB ?= build/lpm_top/place.odb

define phys_expect
	@mkdir -p $(PHYS_SELFTEST)
	@if $(3) > $(PHYS_SELFTEST)/$(2).log 2>&1; then result=pass; else result=fail; fi; \
	if [ $$result = $(1) ]; then \
	  echo "self-test $(2): $(1)ed as it must: $$(grep -E '^(PASS|FAIL|self-test)|rror' $(PHYS_SELFTEST)/$(2).log | tail -n 1)"; \
	else \
	  echo "self-test $(2): should $(1), see $(PHYS_SELFTEST)/$(2).log"; exit 1; \
	fi
endef

.PHONY: phys-checks-self-test selftest-flat selftest-util selftest-em selftest-clock-width selftest-tm2 \
  selftest-taps selftest-spef-units selftest-power-report selftest-partition-feed selftest-lef-antenna

$(PHYS_SELFTEST)/out/%/parasitics/slow_1p08V_125C.spef: FORCE
	@mkdir -p $(PHYS_SELFTEST)
	@LEVEL=$* ODB=$(if $(filter lpm_top,$*),$(PHYS_SELFTEST_TOP_ODB),$(PHYS_SELFTEST_LEVEL_ODB)) CORNER=slow \
	  OUT=$(PHYS_SELFTEST)/out/$* $(CHECK_OPENROAD) check/estimated_out.tcl > $(PHYS_SELFTEST)/out-$*.log 2>&1 \
	  || { tail -n 20 $(PHYS_SELFTEST)/out-$*.log; exit 1; }

selftest-flat: $(PHYS_SELFTEST)/out/lpm_level/parasitics/slow_1p08V_125C.spef \
    $(PHYS_SELFTEST)/out/lpm_top/parasitics/slow_1p08V_125C.spef
	$(call phys_expect,fail,flat-missing-level,MODE=func CORNER=slow TOP_OUT=$(PHYS_SELFTEST)/out/lpm_top \
	  LEVEL_OUT=$(PHYS_SELFTEST)/none REPORT_DIR=$(PHYS_SELFTEST)/flat $(CHECK_STA) check/flat_timing.tcl)
	@sed 's|get_pins \*/A_BIST_EN\]|get_pins */A_BIST_ENABLE]|' constraints/lpm_top/func.sdc > $(PHYS_SELFTEST)/func_unmatched.sdc
	$(call phys_expect,fail,flat-unmatched-sdc,MODE=func CORNER=slow SDC=$(PHYS_SELFTEST)/func_unmatched.sdc \
	  TOP_OUT=$(PHYS_SELFTEST)/out/lpm_top LEVEL_OUT=$(PHYS_SELFTEST)/out/lpm_level REPORT_DIR=$(PHYS_SELFTEST)/flat \
	  $(CHECK_STA) check/flat_timing.tcl)
	$(call phys_expect,fail,flat-no-top-tree,MODE=func CORNER=slow TOP_OUT=$(PHYS_SELFTEST)/out/lpm_top \
	  LEVEL_OUT=$(PHYS_SELFTEST)/out/lpm_level REPORT_DIR=$(PHYS_SELFTEST)/flat $(CHECK_STA) check/flat_timing.tcl)
	$(call phys_expect,fail,skew-no-top-tree,CORNER=slow TOP_OUT=$(PHYS_SELFTEST)/out/lpm_top \
	  LEVEL_OUT=$(PHYS_SELFTEST)/out/lpm_level REPORT_DIR=$(PHYS_SELFTEST)/flat $(CHECK_STA) check/clock_skew.tcl)

selftest-util:
	$(call phys_expect,fail,util-unplaced,ODB=build/lpm_level/floorplan.odb MIN_PCT=56 $(CHECK_OPENROAD) check/utilization.tcl)
	$(call phys_expect,fail,util-below-bar,ODB=build/lpm_level/place.odb MIN_PCT=99 $(CHECK_OPENROAD) check/utilization.tcl)
	$(call phys_expect,pass,util-placed,ODB=build/lpm_level/place.odb MIN_PCT=1 $(CHECK_OPENROAD) check/utilization.tcl)

selftest-em:
	$(call phys_expect,pass,em,$(CHECK_PYTHON) check/em.py --self-test --lef $(TECH_LEF))
	$(call phys_expect,fail,em-no-current,$(CHECK_PYTHON) check/em.py --ir $(PHYS_SELFTEST)/none --odb build/lpm_level/pdn.odb)

selftest-clock-width:
	$(call phys_expect,pass,clock-width-double,ODB=tests/cases/clock_trunk.def $(CHECK_OPENROAD) check/clock_width.tcl)
	$(call phys_expect,fail,clock-width-narrow,ODB=tests/cases/clock_trunk_narrow.def $(CHECK_OPENROAD) check/clock_width.tcl)
	$(call phys_expect,fail,clock-width-crowded,ODB=tests/cases/clock_trunk_crowded.def $(CHECK_OPENROAD) check/clock_width.tcl)
	$(call phys_expect,fail,clock-width-unrouted,ODB=$(PHYS_SELFTEST_LEVEL_ODB) $(CHECK_OPENROAD) check/clock_width.tcl)

selftest-tm2:
	$(call phys_expect,pass,tm2,$(CHECK_PYTHON) check/tm2_spacing.py --self-test)
	$(call phys_expect,fail,tm2-no-layout,$(CHECK_PYTHON) check/tm2_spacing.py $(PHYS_SELFTEST)/none.gds)

# The taps of the power grid database give the feed points of a configuration that must pass
# with an abstract written from it. The same with one point moved off its tap, with the abstract's
# TopMetal2 obstruction left whole, and a top without a grid, must fail, as must release 1.0's
# grid and abstract, whose taps are pins of their own behind the obstruction and the VDD ring.
TAPS_RELEASE_ODB ?= build/lpm_top/release_1.0/pdn.odb
TAPS_RELEASE_LEF ?= build/lpm_top/release_1.0/lpm_top.lef
TAPS_RELEASE_SOURCES ?= build/lpm_top/release_1.0/power_sources.toml
selftest-taps:
	@mkdir -p $(PHYS_SELFTEST)
	@rm -f $(PHYS_SELFTEST)/taps.toml $(PHYS_SELFTEST)/taps.lef $(PHYS_SELFTEST)/taps_whole.lef
	@echo 'read_db build/lpm_top/pdn.odb; set abstract_lef $(PHYS_SELFTEST)/taps_whole.lef; \
	  write_abstract_lef -bloat_occupied_layers $$abstract_lef; file copy $$abstract_lef $(PHYS_SELFTEST)/taps.lef; \
	  set abstract_lef $(PHYS_SELFTEST)/taps.lef; source flow/lpm_top/tap_openings.tcl' > $(PHYS_SELFTEST)/taps_abstract.tcl
	@$(CHECK_OPENROAD) $(PHYS_SELFTEST)/taps_abstract.tcl > $(PHYS_SELFTEST)/taps-abstract.log 2>&1 \
	  || { tail -n 5 $(PHYS_SELFTEST)/taps-abstract.log; exit 1; }
	@-ODB=build/lpm_top/pdn.odb LEF=$(PHYS_SELFTEST)/taps.lef CONFIG=signoff/lpm_top.toml \
	  SOURCES_OUT=$(PHYS_SELFTEST)/taps.toml $(CHECK_OPENROAD) check/taps.tcl > $(PHYS_SELFTEST)/taps-sources.log 2>&1
	@test -s $(PHYS_SELFTEST)/taps.toml || { echo "self-test taps: no feed points written"; exit 1; }
	$(call phys_expect,pass,taps-own-sources,ODB=build/lpm_top/pdn.odb LEF=$(PHYS_SELFTEST)/taps.lef \
	  CONFIG=$(PHYS_SELFTEST)/taps.toml $(CHECK_OPENROAD) check/taps.tcl)
	@sed '2s/"TopMetal2", /"TopMetal2", 1/' $(PHYS_SELFTEST)/taps.toml > $(PHYS_SELFTEST)/taps_moved.toml
	$(call phys_expect,fail,taps-moved-source,ODB=build/lpm_top/pdn.odb LEF=$(PHYS_SELFTEST)/taps.lef \
	  CONFIG=$(PHYS_SELFTEST)/taps_moved.toml $(CHECK_OPENROAD) check/taps.tcl)
	$(call phys_expect,fail,taps-whole-obstruction,ODB=build/lpm_top/pdn.odb LEF=$(PHYS_SELFTEST)/taps_whole.lef \
	  CONFIG=$(PHYS_SELFTEST)/taps.toml $(CHECK_OPENROAD) check/taps.tcl)
	$(call phys_expect,fail,taps-no-grid,ODB=build/lpm_top/floorplan.odb LEF=$(PHYS_SELFTEST)/taps.lef \
	  CONFIG=$(PHYS_SELFTEST)/taps.toml $(CHECK_OPENROAD) check/taps.tcl)
	@test -s $(TAPS_RELEASE_SOURCES) || { echo "self-test taps-release: $(TAPS_RELEASE_SOURCES) is missing"; exit 1; }
	@{ echo '[power]'; cat $(TAPS_RELEASE_SOURCES); } > $(PHYS_SELFTEST)/taps_release.toml
	$(call phys_expect,fail,taps-release,ODB=$(TAPS_RELEASE_ODB) LEF=$(TAPS_RELEASE_LEF) \
	  CONFIG=$(PHYS_SELFTEST)/taps_release.toml $(CHECK_OPENROAD) check/taps.tcl)
	@grep -q 'does not touch the south die edge' $(PHYS_SELFTEST)/taps-release.log \
	  && grep -q 'TopMetal2 of VDD at .* lies within' $(PHYS_SELFTEST)/taps-release.log \
	  && grep -q 'TopMetal2 obstruction' $(PHYS_SELFTEST)/taps-release.log \
	  || { echo "self-test taps-release: failed, but not on the edge, the VDD ring and the obstruction"; exit 1; }

# The committed feed points pass on the top's final database. A copy with one point moved along
# its pin, and a missing database, must fail.
selftest-partition-feed:
	@mkdir -p $(PHYS_SELFTEST)
	$(call phys_expect,pass,partition-feed,$(CHECK_OPENROAD_PYTHON) check/partition_feed.py \
	  --odb build/lpm_top/final.odb --config signoff/lpm_level.toml)
	@sed '/^sources.VDD/s/\("TopMetal1", [0-9.]*, \)370.440\]/\1380.440]/' signoff/lpm_level.toml \
	  > $(PHYS_SELFTEST)/feed_moved.toml
	@! cmp -s signoff/lpm_level.toml $(PHYS_SELFTEST)/feed_moved.toml \
	  || { echo "self-test partition-feed-moved: no point was moved"; exit 1; }
	$(call phys_expect,fail,partition-feed-moved,$(CHECK_OPENROAD_PYTHON) check/partition_feed.py \
	  --odb build/lpm_top/final.odb --config $(PHYS_SELFTEST)/feed_moved.toml)
	$(call phys_expect,fail,partition-feed-no-database,$(CHECK_OPENROAD_PYTHON) check/partition_feed.py \
	  --odb $(PHYS_SELFTEST)/none.odb --config signoff/lpm_level.toml)

# a table whose slow unit differs from sign-off's, and a folder without SPEFs
selftest-spef-units:
	@mkdir -p $(PHYS_SELFTEST)
	@sed 's/slow 1.12/slow 1.00/' flow/lib/procs.tcl > $(PHYS_SELFTEST)/procs_changed.tcl
	$(call phys_expect,pass,spef-units,$(CHECK_PYTHON) check/spef_units.py $(LEVEL_OUT)/parasitics)
	$(call phys_expect,fail,spef-units-changed,$(CHECK_PYTHON) check/spef_units.py \
	  --table $(PHYS_SELFTEST)/procs_changed.tcl $(LEVEL_OUT)/parasitics)
	$(call phys_expect,fail,spef-units-missing,$(CHECK_PYTHON) check/spef_units.py $(PHYS_SELFTEST)/none)

# The supply report on the hand-written folders of tests/cases/power_report must pass at both levels
# and give the fixture's sum of VDD drops. Copies without the partition's VSS solution, without its
# ir check, with the top's partitions drawing no current in its IR, or with a current file changed
# after its em report must fail. So must the partition's report without the feed check's log, and
# both reports where the partition's run was fed over its pins instead of at the via landings.
# The top's layout rewritten with each rail as one pin of ten ports, as the top draws its taps,
# must pass with the same sum, and fail with one port left out.
POWER_CASES := tests/cases/power_report
POWER_SELFTEST := $(PHYS_SELFTEST)/power
POWER_REPORT := $(CHECK_PYTHON) check/power_report.py
POWER_FEED := $(POWER_CASES)/partition-feed.log
selftest-power-report:
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	$(call phys_expect,pass,power-report-level,$(POWER_REPORT) --level lpm_level --signoff $(POWER_CASES)/lpm_level \
	  --em $(POWER_CASES)/em-lpm_level.rpt --feed $(POWER_FEED) --out $(POWER_SELFTEST)/level.rst)
	$(call phys_expect,pass,power-report-top,$(POWER_REPORT) --level lpm_top --signoff $(POWER_CASES)/lpm_top \
	  --partition $(POWER_CASES)/lpm_level --em $(POWER_CASES)/em-lpm_top.rpt --out $(POWER_SELFTEST)/top.rst)
	@grep -q '^     - 0.4375$$' $(POWER_SELFTEST)/top.rst \
	  || { echo "self-test power-report-top: the VDD sum at 1.25 x peak is not 0.4375%"; exit 1; }
	@cp -r $(POWER_CASES)/lpm_level $(POWER_SELFTEST)/no_vss && rm $(POWER_SELFTEST)/no_vss/ir/VSS.tcl
	$(call phys_expect,fail,power-report-no-vss,$(POWER_REPORT) --level lpm_level --signoff $(POWER_SELFTEST)/no_vss \
	  --em $(POWER_CASES)/em-lpm_level.rpt --feed $(POWER_FEED) --out $(POWER_SELFTEST)/no_vss.rst)
	@test ! -e $(POWER_SELFTEST)/no_vss.rst || { echo "self-test power-report-no-vss: a report was written"; exit 1; }
	@cp -r $(POWER_CASES)/lpm_level $(POWER_SELFTEST)/no_ir
	@$(CHECK_PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; \
	  json.dump(report, open(sys.argv[1], "w"))' $(POWER_SELFTEST)/no_ir/report.json
	$(call phys_expect,fail,power-report-no-ir,$(POWER_REPORT) --level lpm_level --signoff $(POWER_SELFTEST)/no_ir \
	  --em $(POWER_CASES)/em-lpm_level.rpt --feed $(POWER_FEED) --out $(POWER_SELFTEST)/no_ir.rst)
	@cp -r $(POWER_CASES)/lpm_top $(POWER_SELFTEST)/unfed
	@sed -i 's/"\(u_level[2-5]\)" "[^"]*"/"\1" "0.0"/g' $(POWER_SELFTEST)/unfed/ir/VDD.tcl $(POWER_SELFTEST)/unfed/ir/VSS.tcl
	$(call phys_expect,fail,power-report-unfed,$(POWER_REPORT) --level lpm_top --signoff $(POWER_SELFTEST)/unfed \
	  --partition $(POWER_CASES)/lpm_level --em $(POWER_CASES)/em-lpm_top.rpt --out $(POWER_SELFTEST)/unfed.rst)
	@cp -r $(POWER_CASES)/lpm_level $(POWER_SELFTEST)/changed
	@echo 'Metal5,10.0,300.0,Metal5,30.0,300.0,2.0e-4' >> $(POWER_SELFTEST)/changed/ir/VDD.current.csv
	$(call phys_expect,fail,power-report-changed,$(POWER_REPORT) --level lpm_level --signoff $(POWER_SELFTEST)/changed \
	  --em $(POWER_CASES)/em-lpm_level.rpt --feed $(POWER_FEED) --out $(POWER_SELFTEST)/changed.rst)
	$(call phys_expect,fail,power-report-no-feed,$(POWER_REPORT) --level lpm_level --signoff $(POWER_CASES)/lpm_level \
	  --em $(POWER_CASES)/em-lpm_level.rpt --out $(POWER_SELFTEST)/no_feed.rst)
	@cp -r $(POWER_CASES)/lpm_level $(POWER_SELFTEST)/pin_feed
	@sed -i 's/\(VDD\|VSS\) at the 2 points of power.sources/\1 over its 2 pin shapes on TopMetal1/g' \
	  $(POWER_SELFTEST)/pin_feed/report.json
	$(call phys_expect,fail,power-report-pin-feed,$(POWER_REPORT) --level lpm_level --signoff $(POWER_SELFTEST)/pin_feed \
	  --em $(POWER_CASES)/em-lpm_level.rpt --feed $(POWER_FEED) --out $(POWER_SELFTEST)/pin_feed.rst)
	$(call phys_expect,fail,power-report-top-pin-feed,$(POWER_REPORT) --level lpm_top --signoff $(POWER_CASES)/lpm_top \
	  --partition $(POWER_SELFTEST)/pin_feed --em $(POWER_CASES)/em-lpm_top.rpt --out $(POWER_SELFTEST)/top_pin_feed.rst)
	@cp -r $(POWER_CASES)/lpm_top $(POWER_SELFTEST)/one_pin && cp -r $(POWER_CASES)/lpm_top $(POWER_SELFTEST)/one_pin_short
	@$(CHECK_PYTHON) $(POWER_CASES)/one_pin_per_rail.py $(POWER_CASES)/lpm_top/layout/final.def \
	  $(POWER_SELFTEST)/one_pin/layout/final.def
	@$(CHECK_PYTHON) $(POWER_CASES)/one_pin_per_rail.py --drop VDD_north_3 $(POWER_CASES)/lpm_top/layout/final.def \
	  $(POWER_SELFTEST)/one_pin_short/layout/final.def
	$(call phys_expect,pass,power-report-top-one-pin,$(POWER_REPORT) --level lpm_top --signoff $(POWER_SELFTEST)/one_pin \
	  --partition $(POWER_CASES)/lpm_level --em $(POWER_CASES)/em-lpm_top.rpt --out $(POWER_SELFTEST)/top_one_pin.rst)
	@grep -q '^     - 0.4375$$' $(POWER_SELFTEST)/top_one_pin.rst \
	  || { echo "self-test power-report-top-one-pin: the VDD sum at 1.25 x peak is not 0.4375%"; exit 1; }
	$(call phys_expect,fail,power-report-top-one-pin-short,$(POWER_REPORT) --level lpm_top \
	  --signoff $(POWER_SELFTEST)/one_pin_short --partition $(POWER_CASES)/lpm_level --em $(POWER_CASES)/em-lpm_top.rpt \
	  --out $(POWER_SELFTEST)/top_one_pin_short.rst)

# The partition's abstract from the views stage gets its antenna figures, which the check must
# pass, and a second write must leave it byte for byte the same. Copies without one pin's
# figures, without one pin, with one changed figure, or with a diffusion on a pin whose wiring
# joins it only above the pin's layer must fail and name the pin.
ANTENNA_SELFTEST := $(PHYS_SELFTEST)/lef-antenna
ANTENNA_LEVEL := --odb build/lpm_level/final.odb --lef $(ANTENNA_SELFTEST)
selftest-lef-antenna:
	@rm -rf $(ANTENNA_SELFTEST) && mkdir -p $(ANTENNA_SELFTEST)
	@cp build/lpm_level/views/lpm_level.lef $(ANTENNA_SELFTEST)/written.lef
	$(call phys_expect,pass,lef-antenna-write,$(LEF_ANTENNA) $(ANTENNA_LEVEL)/written.lef)
	$(call phys_expect,pass,lef-antenna-intact,$(LEF_ANTENNA) --check $(ANTENNA_LEVEL)/written.lef)
	@cp $(ANTENNA_SELFTEST)/written.lef $(ANTENNA_SELFTEST)/rewritten.lef
	$(call phys_expect,pass,lef-antenna-rewrite,$(LEF_ANTENNA) $(ANTENNA_LEVEL)/rewritten.lef)
	@cmp $(ANTENNA_SELFTEST)/written.lef $(ANTENNA_SELFTEST)/rewritten.lef \
	  || { echo "self-test lef-antenna-rewrite: a second write changed the LEF"; exit 1; }
	@sed '/^  PIN in_key\[0\]$$/,/^  END in_key\[0\]$$/{/ANTENNA/d}' $(ANTENNA_SELFTEST)/written.lef \
	  > $(ANTENNA_SELFTEST)/stripped.lef
	$(call phys_expect,fail,lef-antenna-stripped,$(LEF_ANTENNA) --check $(ANTENNA_LEVEL)/stripped.lef)
	@grep -q '^FAIL pin in_key\[0\] (input) has no ' $(PHYS_SELFTEST)/lef-antenna-stripped.log \
	  || { echo "self-test lef-antenna-stripped: in_key[0] is not named"; exit 1; }
	@sed '/^  PIN out_key\[0\]$$/,/^  END out_key\[0\]$$/d' $(ANTENNA_SELFTEST)/written.lef \
	  > $(ANTENNA_SELFTEST)/missing.lef
	$(call phys_expect,fail,lef-antenna-missing-pin,$(LEF_ANTENNA) --check $(ANTENNA_LEVEL)/missing.lef)
	@grep -q '^FAIL pin out_key\[0\] is in the database' $(PHYS_SELFTEST)/lef-antenna-missing-pin.log \
	  || { echo "self-test lef-antenna-missing-pin: out_key[0] is not named"; exit 1; }
	@sed '/^  PIN clk$$/,/^  END clk$$/s/ANTENNAGATEAREA [0-9.]*/ANTENNAGATEAREA 0.2/' \
	  $(ANTENNA_SELFTEST)/written.lef > $(ANTENNA_SELFTEST)/changed.lef
	$(call phys_expect,fail,lef-antenna-changed,$(LEF_ANTENNA) --check $(ANTENNA_LEVEL)/changed.lef)
	@grep -q '^FAIL pin clk has figures other' $(PHYS_SELFTEST)/lef-antenna-changed.log \
	  || { echo "self-test lef-antenna-changed: clk is not named"; exit 1; }
	$(call phys_expect,fail,lef-antenna-no-lef,$(LEF_ANTENNA) --check $(ANTENNA_LEVEL)/none.lef)
	@# The first pin that the write lists as joining its diffusion only above the pin's layer must
	@# state none, and a copy that gives that pin the net's whole diffusion on the pin's layer (as
	@# the figures did before they followed the layer of each join) must fail and name the pin.
	@line=$$(grep -m 1 '^  diff above: ' $(PHYS_SELFTEST)/lef-antenna-write.log); \
	pin=$$(echo "$$line" | awk '{print $$3}'); layer=$$(echo "$$line" | awk '{print $$5}' | tr -d :); \
	area=$$(echo "$$line" | awk '{print $$6}'); \
	test -n "$$pin" && test -n "$$layer" && test -n "$$area" \
	  || { echo "self-test lef-antenna-diff-above: the write lists no pin that joins its diffusion only above its layer"; exit 1; }; \
	awk -v pin="$$pin" '$$0 == "  PIN " pin {inside = 1} inside && $$1 == "ANTENNADIFFAREA" {found = 1} \
	  $$0 == "  END " pin {inside = 0} END {exit !found}' $(ANTENNA_SELFTEST)/written.lef \
	  && { echo "self-test lef-antenna-diff-above: the write states a diffusion on $$pin"; exit 1; }; \
	awk -v pin="$$pin" -v text="    ANTENNADIFFAREA $$area LAYER $$layer ;" '$$0 == "  PIN " pin {inside = 1} \
	  inside && !done && ($$1 == "ANTENNAMODEL" || $$0 == "  END " pin) {print text; done = 1} \
	  $$0 == "  END " pin {inside = 0} {print}' $(ANTENNA_SELFTEST)/written.lef > $(ANTENNA_SELFTEST)/diff_above.lef; \
	echo "$$pin" > $(ANTENNA_SELFTEST)/diff_above.pin; \
	echo "self-test lef-antenna-diff-above: $$pin given $$area um2 of diffusion on $$layer"
	$(call phys_expect,fail,lef-antenna-diff-above,$(LEF_ANTENNA) --check $(ANTENNA_LEVEL)/diff_above.lef)
	@grep -qF "FAIL pin $$(cat $(ANTENNA_SELFTEST)/diff_above.pin) has figures other" \
	  $(PHYS_SELFTEST)/lef-antenna-diff-above.log \
	  || { echo "self-test lef-antenna-diff-above: the pin is not named"; exit 1; }

phys-checks-self-test: selftest-util selftest-em selftest-clock-width selftest-tm2 selftest-taps selftest-flat \
  selftest-spef-units selftest-power-report selftest-partition-feed selftest-lef-antenna
