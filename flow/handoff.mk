# HAND-OFF
# Each level's views and constraints are copied into build/handoff/LEVEL
# with a SHA-256 manifest and manifest.txt, which names the commit, the
# run (HANDOFF_RUN) and the stage that the views came from. They are
# prerequisites by name only, and the recipes do nothing but copy.
BUILD ?= build
FINAL_STAGE ?= 6_final
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := mau_slice mau
# The run that built the final databases, as the run table names it.
HANDOFF_RUN ?= unnamed
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo ' with uncommitted changes')

handoff_views = $(addprefix $(BUILD)/$(1)/,$(FINAL_STAGE).gds $(FINAL_STAGE).v $(FINAL_STAGE).spef \
  $(1).lef $(1)_ss.lib $(1)_ff.lib $(1)_tt.lib)

# $(call sdc_sources,FILES) gives FILES and every file that they source, in turn.
sdc_sources = $(if $(1),$(1) $(call sdc_sources,$(filter-out $(1),$(shell \
  sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]*\).*/\1/p' $(1) 2> /dev/null))))
handoff_constraints = $(sort $(call sdc_sources,constraints/$(1).sdc constraints/$(1)_shift.sdc))

# Every level's files come first, so a missing one stops the target before
# anything is copied.
.PHONY: handoff $(HANDOFF_LEVELS:%=handoff-%)
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)) $(call handoff_constraints,$(level))) \
  $(HANDOFF_LEVELS:%=handoff-%)

handoff-mau_slice: $(call handoff_views,mau_slice) $(call handoff_constraints,mau_slice)
handoff-mau: $(call handoff_views,mau) $(call handoff_constraints,mau)

# The views take the level's name. The constraints keep their paths, so
# their source lines still resolve from the level's folder, and a file from
# outside the checkout lands under its own path without the leading slash.
$(HANDOFF_LEVELS:%=handoff-%): handoff-%:
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	cp $(BUILD)/$*/$(FINAL_STAGE).gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(BUILD)/$*/$(FINAL_STAGE).v $(HANDOFF_DIR)/$*/$*.v
	cp $(BUILD)/$*/$(FINAL_STAGE).spef $(HANDOFF_DIR)/$*/$*.spef
	cp $(BUILD)/$*/$*.lef $(BUILD)/$*/$*_ss.lib $(BUILD)/$*/$*_ff.lib $(BUILD)/$*/$*_tt.lib $(HANDOFF_DIR)/$*/
	cp --parents $(call handoff_constraints,$*) $(HANDOFF_DIR)/$*/
	printf 'level %s\ncommit %s\nrun %s\nstage %s\n' '$*' '$(HANDOFF_COMMIT)' '$(HANDOFF_RUN)' '$(FINAL_STAGE)' > $(HANDOFF_DIR)/$*/manifest.txt
	cd $(HANDOFF_DIR)/$* && find . -type f ! -name manifest.sha256 | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > manifest.sha256
