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
