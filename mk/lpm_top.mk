# top level after placement: clock tree, routing, GDS and hand-off views

# The top's flow reads the partition from the folder of the views that make gives it, so the
# one setting is BLOCK_VIEWS_lpm_top.
export BLOCK_VIEW_DIR := $(patsubst %/,%,$(dir $(firstword $(BLOCK_VIEWS_lpm_top))))

TOP_TCL := $(LIB_TCL) flow/lpm_top/setup.tcl flow/lpm_top/chains.tcl flow/lpm_top/clocks.tcl \
  flow/lpm_level/chains.tcl \
  flow/lpm_level/clocks.tcl $(BLOCK_VIEWS_lpm_top)
TOP_SDC := $(sort $(wildcard constraints/lpm_top/*.sdc))

# clock tree, after the chains and lockup latches
build/lpm_top/stamps/cts: build/lpm_top/place.odb $(TOP_TCL) $(TOP_SDC) flow/lpm_top/cts.tcl FORCE
	$(stamp)

build/lpm_top/cts.odb: build/lpm_top/stamps/cts
	$(call openroad_stage,lpm_top,cts)

# global route with its repair
build/lpm_top/stamps/grt: build/lpm_top/cts.odb $(TOP_TCL) $(TOP_SDC) flow/lpm_top/grt.tcl FORCE
	$(stamp)

build/lpm_top/global_route.odb: build/lpm_top/stamps/grt
	$(call openroad_stage,lpm_top,grt)

# antennas, fill and detailed route
build/lpm_top/stamps/route: build/lpm_top/global_route.odb $(TOP_TCL) $(TOP_SDC) flow/lpm_top/route.tcl FORCE
	$(stamp)

build/lpm_top/routed.odb: build/lpm_top/stamps/route
	$(call openroad_stage,lpm_top,route)

# repair on the extracted routed wires, the touched nets routed again, then extraction
build/lpm_top/stamps/eco: build/lpm_top/routed.odb $(TOP_TCL) $(TOP_SDC) flow/eco_route.tcl flow/extract_routed.tcl \
    flow/lpm_top/eco.tcl FORCE
	$(stamp)

build/lpm_top/final.odb build/lpm_top/final.def build/lpm_top/final.v &: build/lpm_top/stamps/eco
	$(call openroad_stage,lpm_top,eco)

# layout of the top with the partition's and the SRAMs' own
build/lpm_top/stamps/gds: build/lpm_top/final.def build/lpm_level/final.gds $(BLOCK_VIEWS_lpm_top) \
    flow/lib/gds.py FORCE
	$(stamp)

build/lpm_top/final.gds: build/lpm_top/stamps/gds
	@echo "lpm_top: gds"
	@start=$$(date +%s); \
	$(PYTHON) flow/lib/gds.py lpm_top build/lpm_top/final.def $@ \
	  --macro RM_IHPSG13_1P_256x64_c2_bm_bist --macro RM_IHPSG13_1P_512x32_c2_bm_bist \
	  --block lpm_level $(BLOCK_VIEW_DIR)/lpm_level.lef build/lpm_level/final.gds \
	  > build/lpm_top/logs/gds.log 2>&1 || { tail -n 30 build/lpm_top/logs/gds.log; exit 1; }; \
	$(call step_time,lpm_top,gds)

# hand-off views, one session a corner
TOP_VIEWS := build/lpm_top/views/lpm_top.lef build/lpm_top/views/lpm_top.v \
  build/lpm_top/views/lpm_top.sdc \
  $(foreach corner,slow typ fast,build/lpm_top/views/lpm_top_$(corner).lib \
    build/lpm_top/views/lpm_top_$(corner).spef)

build/lpm_top/stamps/views: build/lpm_top/final.odb build/lpm_top/final.v $(TOP_TCL) $(TOP_SDC) \
    flow/lpm_top/views.tcl flow/lpm_top/tap_openings.tcl flow/lef_antenna.py FORCE
	$(stamp)

$(TOP_VIEWS) &: build/lpm_top/stamps/views
	@mkdir -p build/lpm_top/logs
	@for corner in slow typ fast; do \
	  echo "lpm_top: views $$corner"; \
	  start=$$(date +%s); \
	  CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) flow/lpm_top/views.tcl \
	    > build/lpm_top/logs/views_$$corner.log 2>&1 \
	    || { tail -n 30 build/lpm_top/logs/views_$$corner.log; exit 1; }; \
	  $(call step_time,lpm_top,views_$$corner); \
	done
	$(call lef_antenna,lpm_top)
	@# the netlist and SDC are copied with their sources' dates
	@touch $(TOP_VIEWS)

.PHONY: cts-lpm_top grt-lpm_top route-lpm_top eco-lpm_top gds-lpm_top views-lpm_top
cts-lpm_top: build/lpm_top/cts.odb
grt-lpm_top: build/lpm_top/global_route.odb
route-lpm_top: build/lpm_top/routed.odb
eco-lpm_top: build/lpm_top/final.odb
gds-lpm_top: build/lpm_top/final.gds
views-lpm_top: $(TOP_VIEWS) build/lpm_top/final.gds
views: views-lpm_top

# picture of the whole top from its GDS, with the partitions' and macros' own layout, for the README
.PHONY: picture-lpm_top
build/lpm_top/lpm_top.png: build/lpm_top/final.gds build/lpm_top/final.def flow/layout_picture.py
	$(PYTHON) flow/layout_picture.py build/lpm_top/final.gds build/lpm_top/final.def $@ --width 1024
picture-lpm_top: build/lpm_top/lpm_top.png
