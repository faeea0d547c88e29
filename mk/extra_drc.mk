# The kit's extra DRC rules on each level's final GDS. Sign-off's drc leaves them out at both
# levels (extra_rules = false in each configuration), as the command's release bar does for a
# design over 10,000 cells; they run here once on the final databases, each level alone on the
# machine (the top's drc with them took 5 h 9 min and about 40 GB on run 013's top). The
# configuration is the level's own with that one key set to true, and the run is `signoff run
# --only drc` in a folder of its own. Its log lists every broken rule with its markers, and
# build/extra-drc/LEVEL/out/drc holds the marker databases. The target fails where the run does
# not end on a verdict line; markers are recorded, not judged here.

EXTRA_DRC_JOBS ?= 4

define extra_drc_rules
.PHONY: extra-drc-$(1)
extra-drc-$(1): build/$(1)/final.gds
	@mkdir -p build/extra-drc/$(1)
	@sed 's/^extra_rules = false$$$$/extra_rules = true/' signoff/$(1).toml > build/extra-drc/$(1).toml
	@grep -q '^extra_rules = true$$$$' build/extra-drc/$(1).toml \
	  || { echo "signoff/$(1).toml has no 'extra_rules = false' line to turn"; exit 1; }
	@echo "$(1): drc with the kit's extra rules"
	@start=$$$$(date +%s); \
	$(SIGNOFF) run build/extra-drc/$(1).toml --only drc -v -j $(EXTRA_DRC_JOBS) --out build/extra-drc/$(1)/out \
	  > build/extra-drc/$(1)/run.log 2>&1; \
	echo "$(1),extra-drc,$$$$(date -u +%FT%TZ),$$$$(( $$$$(date +%s) - start )),$(EXTRA_DRC_JOBS)" >> build/stage_times.csv; \
	tail -n 1 build/extra-drc/$(1)/run.log; \
	grep -q '^SIGNOFF ' build/extra-drc/$(1)/run.log \
	  || { echo "$(1): the extra-rule drc run ended without a verdict"; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call extra_drc_rules,$(level))))

.PHONY: extra-drc
extra-drc: extra-drc-lpm_level extra-drc-lpm_top

# The kit's antenna deck counts a diode that only a higher metal joins as protecting the lower
# layers, and sign-off's antenna check sees a macro's pins only through the figures of its LEF.
# This copy of the deck, made at run time, takes a diode into account only on the layers at and
# above the one that reaches it, and runs on each level's GDS, the top's with the partition
# inside. Markers are counted by rule, and the target fails on any marker.
# The deck reads a relative report path from the input's folder, and exits 0 when it cannot
# write the report, so the paths are absolute and the count fails on a missing report.

KIT_DRC_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

define strict_antenna_rules
.PHONY: antenna-strict-$(1)
antenna-strict-$(1): build/$(1)/final.gds
	@mkdir -p build/extra-drc/$(1)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC_DECKS)'|" \
	  $(KIT_DRC_DECKS)/antenna.drc > build/extra-drc/antenna-strict.drc
	@test $$$$(grep -c '"d" => diode, var =>\|area(d) > 0.16 ? 0 : area\|^script_dir = ' \
	  build/extra-drc/antenna-strict.drc) -eq 3 \
	  || { echo "the kit's antenna deck no longer has the lines that the strict copy changes"; exit 1; }
	@echo "$(1): strict antenna deck"
	@rm -f build/extra-drc/$(1)/antenna.lyrdb
	@start=$$$$(date +%s); \
	klayout -b -r build/extra-drc/antenna-strict.drc -rd input=$(CURDIR)/build/$(1)/final.gds \
	  -rd topcell=$(1) -rd report=$(CURDIR)/build/extra-drc/$(1)/antenna.lyrdb -rd threads=$(EXTRA_DRC_JOBS) \
	  > build/extra-drc/$(1)/antenna.log 2>&1 \
	  || { tail -n 20 build/extra-drc/$(1)/antenna.log; exit 1; }; \
	echo "$(1),antenna-strict,$$$$(date -u +%FT%TZ),$$$$(( $$$$(date +%s) - start )),$(EXTRA_DRC_JOBS)" >> build/stage_times.csv
	@$(PYTHON) -c 'import sys, klayout.rdb as rdb; db = rdb.ReportDatabase(); db.load(sys.argv[1]); \
	  counts = [(c.name(), c.num_items()) for c in db.each_category()]; \
	  [print(f"{name}: {count} markers") for name, count in counts]; total = sum(count for _, count in counts); \
	  verdict = "FAIL" if total or not counts else "PASS"; \
	  print(f"{verdict} antenna strict $(1): {total} markers in {len(counts)} rules"); sys.exit(verdict == "FAIL")' \
	  build/extra-drc/$(1)/antenna.lyrdb | tee build/extra-drc/$(1)/antenna-count.txt
endef
$(foreach level,$(LEVELS),$(eval $(call strict_antenna_rules,$(level))))
