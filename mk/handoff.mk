# hand-off views of both levels, one folder a level with its manifest

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist

handoff_views = $(1).gds $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) $(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef) $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)

# The folder is emptied first, so that a view the level no longer makes cannot stay behind. The
# views stage times the Liberty against its own copy of the func constraints, which must still
# match the committed file that is handed over.
define handoff_rules
.PHONY: handoff-$(1)
handoff-$(1): views-$(1)
	@echo "$(1): handoff"
	@cmp -s build/$(1)/views/$(1).sdc constraints/$(1)/func.sdc \
	  || { echo "$(1): build/$(1)/views/$(1).sdc is missing or differs from constraints/$(1)/func.sdc"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@cp build/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	@cp build/$(1)/views/$(1).lef build/$(1)/views/$(1).v $(HANDOFF_DIR)/$(1)/
	@cp $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/views/$(1)_$(corner).lib build/$(1)/views/$(1)_$(corner).spef) \
	  $(HANDOFF_DIR)/$(1)/
	@$(foreach mode,$(HANDOFF_MODES),cp constraints/$(1)/$(mode).sdc $(HANDOFF_DIR)/$(1)/$(1)_$(mode).sdc &&) true
	@$(PYTHON) flow/handoff_manifest.py $(1) $(HANDOFF_DIR)/$(1) $(call handoff_views,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff handoff-self-test
handoff: $(foreach level,$(LEVELS),handoff-$(level))

# the manifest writer on a complete set of small views, and on sets that it must reject
handoff-self-test:
	@$(PYTHON) flow/handoff_manifest.py --self-test
