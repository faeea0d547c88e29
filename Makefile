SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
YOSYS ?= yosys
OPENROAD ?= openroad
SIGNOFF ?= signoff
export THREADS

LEVELS := lpm_level lpm_top
RTL := $(sort $(wildcard rtl/*.sv))
LIB_TCL := $(sort $(wildcard flow/lib/*.tcl)) flow/lib/abc.script

.PHONY: FORCE
FORCE:

# Each stage has a hash stamp over its inputs. The stamp is rewritten only when the hash
# changes, so its date moves with content alone and make compares the output against it.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# wall time of every stage, appended to build/stage_times.csv
define openroad_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	$(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/$(1)/$(2).tcl \
	  > build/$(1)/logs/$(2).log 2>&1 || { tail -n 30 build/$(1)/logs/$(2).log; exit 1; }; \
	echo "$(1),$(2),$$(date -u +%FT%TZ),$$(( $$(date +%s) - start )),$(THREADS)" >> build/stage_times.csv
endef

# wall time of a step whose shell set start, appended to build/stage_times.csv
define step_time
echo "$(1),$(2),$$(date -u +%FT%TZ),$$(( $$(date +%s) - start )),$(THREADS)" >> build/stage_times.csv
endef

define level_rules
build/$(1)/stamps/synth: $(RTL) $(LIB_TCL) flow/$(1)/setup.tcl \
    flow/$(1)/synth.tcl FORCE
	$$(stamp)

build/$(1)/synth/$(1).v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs build/$(1)/synth
	@echo "$(1): synth"
	@start=$$$$(date +%s); \
	$(YOSYS) -c flow/$(1)/synth.tcl > build/$(1)/logs/synth.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/synth.log; exit 1; }; \
	$$(call step_time,$(1),synth)

build/$(1)/stamps/scan: build/$(1)/synth/$(1).v $(LIB_TCL) flow/$(1)/setup.tcl \
    flow/$(1)/scan.tcl $$(BLOCK_VIEWS_$(1)) FORCE
	$$(stamp)

build/$(1)/scan.odb: build/$(1)/stamps/scan
	$$(call openroad_stage,$(1),scan)

build/$(1)/stamps/floorplan: build/$(1)/scan.odb $(LIB_TCL) constraints/$(1)/func.sdc \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(BLOCK_VIEWS_$(1)) FORCE
	$$(stamp)

build/$(1)/floorplan.odb: build/$(1)/stamps/floorplan
	$$(call openroad_stage,$(1),floorplan)

build/$(1)/stamps/pdn: build/$(1)/floorplan.odb $(LIB_TCL) constraints/$(1)/func.sdc \
    flow/$(1)/setup.tcl flow/$(1)/pdn.tcl $$(BLOCK_VIEWS_$(1)) FORCE
	$$(stamp)

build/$(1)/pdn.odb: build/$(1)/stamps/pdn
	$$(call openroad_stage,$(1),pdn)

build/$(1)/stamps/place: build/$(1)/pdn.odb $(LIB_TCL) constraints/$(1)/func.sdc \
    flow/$(1)/setup.tcl flow/$(1)/place.tcl $$(BLOCK_VIEWS_$(1)) FORCE
	$$(stamp)

build/$(1)/place.odb: build/$(1)/stamps/place
	$$(call openroad_stage,$(1),place)

.PHONY: synth-$(1) scan-$(1) floorplan-$(1) pdn-$(1) place-$(1) check-$(1) early-$(1)
synth-$(1): build/$(1)/synth/$(1).v
scan-$(1): build/$(1)/scan.odb
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
place-$(1): build/$(1)/place.odb

# floorplan and scan targets of the placed database
check-$(1): build/$(1)/place.odb
	LEVEL=$(1) ODB=build/$(1)/place.odb $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) \
	  flow/check_floorplan.tcl

# constraints and taps before routing
early-$(1): build/$(1)/place.odb
	$(SIGNOFF) run signoff/$(1).toml --early build/$(1)/place.odb
endef

# the top places the routed partition from its views
BLOCK_VIEWS_lpm_top := build/lpm_level/views/lpm_level.lef \
  $(foreach corner,slow typ fast,build/lpm_level/views/lpm_level_$(corner).lib)

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# partition abstract from placement, one session a corner, for trials of the top before the
# partition is routed
LEVEL_ABSTRACT := build/lpm_level/abstract/lpm_level.lef \
  $(foreach corner,slow typ fast,build/lpm_level/abstract/lpm_level_$(corner).lib)

build/lpm_level/stamps/abstract: build/lpm_level/place.odb $(LIB_TCL) flow/lpm_level/setup.tcl \
    flow/lpm_level/abstract.tcl constraints/lpm_level/func.sdc FORCE
	$(stamp)

$(LEVEL_ABSTRACT) &: build/lpm_level/stamps/abstract
	@mkdir -p build/lpm_level/logs
	@for corner in slow typ fast; do \
	  echo "lpm_level: abstract $$corner"; \
	  CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lpm_level/abstract.tcl \
	    > build/lpm_level/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 build/lpm_level/logs/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: abstract-lpm_level
abstract-lpm_level: $(LEVEL_ABSTRACT)

# partition clock tree, routing, GDS and hand-off views
PARTITION_TCL := $(LIB_TCL) flow/lpm_level/setup.tcl flow/lpm_level/chains.tcl flow/lpm_level/clocks.tcl
PYTHON ?= $(or $(PYTHON_EXE),python3)

build/lpm_level/stamps/cts: build/lpm_level/place.odb $(PARTITION_TCL) flow/lpm_level/cts.tcl \
    constraints/lpm_level/func.sdc FORCE
	$(stamp)

build/lpm_level/cts.odb: build/lpm_level/stamps/cts
	$(call openroad_stage,lpm_level,cts)

build/lpm_level/stamps/grt: build/lpm_level/cts.odb $(PARTITION_TCL) flow/lpm_level/grt.tcl \
    constraints/lpm_level/func.sdc FORCE
	$(stamp)

build/lpm_level/global_route.odb: build/lpm_level/stamps/grt
	$(call openroad_stage,lpm_level,grt)

build/lpm_level/stamps/route: build/lpm_level/global_route.odb $(PARTITION_TCL) flow/lpm_level/route.tcl \
    constraints/lpm_level/func.sdc FORCE
	$(stamp)

build/lpm_level/routed.odb: build/lpm_level/stamps/route
	$(call openroad_stage,lpm_level,route)

# repair on the extracted routed wires, the touched nets routed again, then extraction
build/lpm_level/stamps/eco: build/lpm_level/routed.odb $(PARTITION_TCL) flow/eco_route.tcl flow/extract_routed.tcl \
    flow/lpm_level/eco.tcl constraints/lpm_level/func.sdc FORCE
	$(stamp)

build/lpm_level/final.odb build/lpm_level/final.def build/lpm_level/final.v &: build/lpm_level/stamps/eco
	$(call openroad_stage,lpm_level,eco)

build/lpm_level/stamps/gds: build/lpm_level/final.def flow/lpm_level/gds.py FORCE
	$(stamp)

build/lpm_level/final.gds: build/lpm_level/stamps/gds
	@echo "lpm_level: gds"
	@start=$$(date +%s); \
	$(PYTHON) flow/lpm_level/gds.py build/lpm_level/final.def $@ > build/lpm_level/logs/gds.log 2>&1 \
	  || { tail -n 30 build/lpm_level/logs/gds.log; exit 1; }; \
	$(call step_time,lpm_level,gds)

# hand-off views of the routed partition, one session a corner
PARTITION_VIEWS := build/lpm_level/views/lpm_level.lef build/lpm_level/views/lpm_level.v \
  build/lpm_level/views/lpm_level.sdc \
  $(foreach corner,slow typ fast,build/lpm_level/views/lpm_level_$(corner).lib \
    build/lpm_level/views/lpm_level_$(corner).spef)

build/lpm_level/stamps/views: build/lpm_level/final.odb build/lpm_level/final.v $(PARTITION_TCL) \
    flow/lpm_level/views.tcl flow/lef_antenna.py constraints/lpm_level/func.sdc FORCE
	$(stamp)

# antenna figures of every signal pin, written into the abstract from the final database
LEF_ANTENNA = $(OPENROAD) -python -no_init -no_splash -exit -threads 1 flow/lef_antenna.py
define lef_antenna
	@echo "$(1): views antenna"
	@start=$$(date +%s); \
	$(LEF_ANTENNA) --odb build/$(1)/final.odb --lef build/$(1)/views/$(1).lef \
	  > build/$(1)/logs/views_antenna.log 2>&1 || { tail -n 30 build/$(1)/logs/views_antenna.log; exit 1; }; \
	echo "$(1),views_antenna,$$(date -u +%FT%TZ),$$(( $$(date +%s) - start )),1" >> build/stage_times.csv
endef

$(PARTITION_VIEWS) &: build/lpm_level/stamps/views
	@mkdir -p build/lpm_level/logs
	@for corner in slow typ fast; do \
	  echo "lpm_level: views $$corner"; \
	  start=$$(date +%s); \
	  CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lpm_level/views.tcl \
	    > build/lpm_level/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 build/lpm_level/logs/views_$$corner.log; exit 1; }; \
	  $(call step_time,lpm_level,views_$$corner); \
	done
	$(call lef_antenna,lpm_level)
	@# the netlist and SDC are copied with their sources' dates
	@touch $(PARTITION_VIEWS)

.PHONY: cts-lpm_level grt-lpm_level route-lpm_level eco-lpm_level gds-lpm_level views-lpm_level views
cts-lpm_level: build/lpm_level/cts.odb
grt-lpm_level: build/lpm_level/global_route.odb
route-lpm_level: build/lpm_level/routed.odb
eco-lpm_level: build/lpm_level/final.odb
gds-lpm_level: build/lpm_level/final.gds
views-lpm_level: $(PARTITION_VIEWS) build/lpm_level/final.gds
views: views-lpm_level

# continuous integration: the partition through global placement, then its floorplan and
# scan targets
.PHONY: ci-place
ci-place: place-lpm_level check-lpm_level

# protocol models, outside CI
.PHONY: model
model:
	sh model/murphi/run.sh

# the checks of every landing
.PHONY: ci
ci:
	bash .ci/steps.sh

include mk/lpm_top.mk
# Sign-off from the committed files: each level to GDS and views, the command on each, then the
# project's own checks. Every step runs, each verdict is printed, and the target fails if any
# step does.
.PHONY: signoff signoff-lpm_level signoff-lpm_top signoff-flows
LEVEL_SIGNOFF_JOBS ?= 6
# SIGNOFF_ARGS=--record renews runs/signoff.csv, whose figures the record check holds each run
# to within 2%, after a change that moves them; the file is then committed
SIGNOFF_ARGS ?=

define signoff_run
	@start=$$(date +%s); \
	$(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_ARGS) > build/signoff-$(1).log 2>&1; \
	status=$$?; tail -n 1 build/signoff-$(1).log; \
	echo "$(1),signoff,$$(date -u +%FT%TZ),$$(( $$(date +%s) - start )),$(2)" >> build/stage_times.csv; \
	exit $$status
endef

signoff-lpm_level: views-lpm_level
	$(call signoff_run,lpm_level,$(LEVEL_SIGNOFF_JOBS))

signoff-lpm_top: views-lpm_top
	$(call signoff_run,lpm_top,$(THREADS))

# The partition's sign-off runs beside the top's flow, both in one make so that the partition's
# stages are built once; with THREADS=8 the two take 14 cores.
signoff-flows:
	@$(MAKE) --no-print-directory -j 2 --keep-going signoff-lpm_level views-lpm_top

SIGNOFF_STEPS := signoff-flows signoff-lpm_top sim-checks phys-checks
signoff:
	@failed=""; \
	for target in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

include mk/sim_checks.mk
include mk/phys_checks.mk
include mk/handoff.mk
include mk/extra_drc.mk
