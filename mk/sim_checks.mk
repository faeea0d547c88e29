# scan shift, four-state reset and memory BIST simulations of the final netlists

SIM_PYTHON ?= python3
FINAL_lpm_level ?= build/lpm_level/final.v
FINAL_lpm_top ?= build/lpm_top/final.v
BLOCKS_lpm_level :=
BLOCKS_lpm_top = $(FINAL_lpm_level)

# The targets read the netlists that are there and build none, so a missing netlist fails the
# check. Each writes its log under build/check and prints its summary line.
define sim_check
	@mkdir -p build/check
	@echo "$(1):"
	@$(SIM_PYTHON) $(2) > build/check/$(1).log 2>&1 || { tail -n 12 build/check/$(1).log; exit 1; }
	@tail -n 1 build/check/$(1).log
endef

define sim_check_rules
.PHONY: check-scan-$(1) check-reset-$(1)
check-scan-$(1):
	$$(call sim_check,scan-$(1),check/scan_shift.py --top $(1) --netlist $$(FINAL_$(1)) \
	  $$(addprefix --block ,$$(BLOCKS_$(1))) --out build/check/scan-$(1))

check-reset-$(1):
	$$(call sim_check,reset-$(1),check/reset_x.py --level $(1) --netlist $$(FINAL_$(1)) \
	  $$(addprefix --block ,$$(BLOCKS_$(1))) --out build/check/reset-$(1))
endef

$(foreach level,lpm_level lpm_top,$(eval $(call sim_check_rules,$(level))))

.PHONY: check-bist-netlist
check-bist-netlist:
	$(call sim_check,bist-netlist,check/bist_netlist.py --netlist $(FINAL_lpm_top) \
	  $(addprefix --block ,$(BLOCKS_lpm_top)) --invert --out build/check/bist-netlist)

# counter saturation on the register file alone, and its self-test on a wrapping copy
.PHONY: check-counters
check-counters:
	@mkdir -p build/check
	@echo "counters:"
	@sh tb/lpm_regs_tb.sh > build/check/counters.log 2>&1 && sh tb/lpm_regs_tb.sh --self-test >> build/check/counters.log 2>&1 \
	  || { tail -n 12 build/check/counters.log; exit 1; }
	@grep 'as expected' build/check/counters.log

# the macros' mode-change rule in the three modules that check it: a change next to an access
# must stop the run, a core reset in mid-cycle must not
.PHONY: check-sram-guard
check-sram-guard:
	@mkdir -p build/check
	@echo "sram guard:"
	@sh tb/sram_guard_tb.sh > build/check/sram-guard.log 2>&1 || { cat build/check/sram-guard.log; exit 1; }
	@tail -n 1 build/check/sram-guard.log

# the bench's SRAM model against the kit's models, then its planted copies, which must fail
.PHONY: check-sram-model
check-sram-model:
	$(call sim_check,sram-model,check/sram_model.py --out build/check/sram-model)

.PHONY: check-reset-rtl
check-reset-rtl:
	$(call sim_check,reset-rtl-lpm_level,check/reset_x.py --level lpm_level --rtl --out build/check/reset-rtl-lpm_level)
	$(call sim_check,reset-rtl-lpm_top,check/reset_x.py --level lpm_top --rtl --out build/check/reset-rtl-lpm_top)

# Every bad partition netlist must fail. The small top case then walks chains through two
# partitions, lockup latches and inverting links, and must pass. The BIST self-test crosses two
# fail bits at a partition's edge, so its fault case must fail.
.PHONY: check-selftest-sim
check-selftest-sim:
	$(call sim_check,selftest-scan,check/scan_shift.py --self-test --top lpm_level \
	  --netlist $(FINAL_lpm_level) --out build/check/selftest-scan)
	$(call sim_check,selftest-reset,check/reset_x.py --self-test --level lpm_level \
	  --netlist $(FINAL_lpm_level) --out build/check/selftest-reset)
	$(call sim_check,selftest-scan-hierarchy,check/scan_shift.py --top scan_top_case \
	  --netlist tests/cases/scan_top_case.v --block $(FINAL_lpm_level) --out build/check/selftest-scan-hierarchy)
	$(call sim_check,selftest-bist-netlist,check/bist_netlist.py --self-test --netlist $(FINAL_lpm_top) \
	  $(addprefix --block ,$(BLOCKS_lpm_top)) --out build/check/selftest-bist-netlist)

# every check runs, and the target fails if one does
SIM_CHECKS := check-counters check-sram-guard check-sram-model check-reset-rtl check-scan-lpm_level check-reset-lpm_level check-scan-lpm_top check-reset-lpm_top \
  check-bist-netlist
.PHONY: sim-checks
sim-checks:
	@failed=""; \
	for target in $(SIM_CHECKS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  $(call step_time,check,$$target); \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
