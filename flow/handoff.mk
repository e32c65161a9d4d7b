# HAND-OFF
# Each level's views and constraints are copied into build/handoff/LEVEL
# with a SHA-256 manifest and manifest.txt, which names the commit, the
# run (HANDOFF_RUN) and the stage that the views came from. The views are
# prerequisites by name only. The recipes copy them, read the level's
# function and scan shift SDCs in sessions started in its folder
# (tests/check_handoff.tcl), and write the manifest only when both load.
BUILD ?= build
FINAL_STAGE ?= 6_final
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LEVELS := mau_slice mau
# The run that built the final databases, as the run table names it.
HANDOFF_RUN ?= unnamed
HANDOFF_COMMIT = $(shell git rev-parse HEAD)$(shell git diff --quiet HEAD -- || echo ' with uncommitted changes')

handoff_views = $(addprefix $(BUILD)/$(1)/,$(FINAL_STAGE).gds $(FINAL_STAGE).v $(FINAL_STAGE).spef \
  $(1).lef $(1)_ss.lib $(1)_ff.lib $(1)_tt.lib)

# Only the checkout's constraints are copied, and they keep their paths, so
# their source lines resolve from the level's folder.
handoff_constraints = $(sort $(filter constraints/%,$(call sdc_sources,constraints/$(1).sdc constraints/$(1)_shift.sdc)))

# PLAIN BUDGETS
# The budget files, and the top's view SDC for cfg_clk, take the port
# budgets' reference register from the sign-off command's SDC procs. Their
# hand-off copies name the register's clock pin instead, as found on the
# final layout at SS, FF and TT together (flow/handoff_sdc.tcl).
handoff_sdc = $(BUILD)/$(1)/$(1)_budgets.sdc $(if $(filter mau,$(1)),$(BUILD)/mau/mau_view.sdc)

$(BUILD)/mau_slice/mau_slice_budgets.sdc.hash: FORCE | $(BUILD)/mau_slice/6_final.odb $(BUILD)/mau_slice/6_final.spef \
  flow/handoff_sdc.tcl flow/setup.tcl flow/mau_slice.tcl tools/tools.mk $(call sdc_sources,constraints/mau_slice_view.sdc)
	$(stage_stamp)

$(BUILD)/mau_slice/mau_slice_budgets.sdc: $(BUILD)/mau_slice/mau_slice_budgets.sdc.hash
	$(call layout,mau_slice,flow/handoff_sdc.tcl,$(BUILD)/mau_slice/handoff_sdc.log)

$(BUILD)/mau/mau_budgets.sdc.hash: FORCE | $(BUILD)/mau/6_final.odb $(BUILD)/mau/6_final.spef $(call views,mau_slice) \
  flow/handoff_sdc.tcl flow/setup.tcl flow/mau.tcl tools/tools.mk $(call sdc_sources,constraints/mau_view.sdc)
	$(stage_stamp)

$(BUILD)/mau/mau_budgets.sdc: $(BUILD)/mau/mau_budgets.sdc.hash
	$(call layout,mau,flow/handoff_sdc.tcl,$(BUILD)/mau/handoff_sdc.log)

$(BUILD)/mau/mau_view.sdc: $(BUILD)/mau/mau_budgets.sdc ;

# CHECK
# Cells at SS from the kit, and for the top the slice's view from the
# slice's folder, so the top's folder is made after the slice's.
handoff_liberty = $(SS_LIBS) $(if $(filter mau,$(1)),$(TOP_MACRO_LIBS) $(abspath $(HANDOFF_DIR))/mau_slice/mau_slice_ss.lib,$(SLICE_MACRO_LIBS))

# $(call handoff_check,LEVEL,SDC)
handoff_check = cd $(HANDOFF_DIR)/$(1) && DESIGN=$(1) SDC=$(2) SIGNOFF_DIR=$(SIGNOFF_DIR) \
  LIBERTY_FILES='$(call handoff_liberty,$(1))' $(LAYOUT_RUN) $(CURDIR)/tests/check_handoff.tcl

# Every level's files come first, so a missing one stops the target before
# anything is copied.
.PHONY: handoff $(HANDOFF_LEVELS:%=handoff-%)
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)) $(call handoff_constraints,$(level)) $(call handoff_sdc,$(level))) \
  $(HANDOFF_LEVELS:%=handoff-%)

handoff-mau_slice: $(call handoff_views,mau_slice) $(call handoff_constraints,mau_slice) $(call handoff_sdc,mau_slice)
handoff-mau: $(call handoff_views,mau) $(call handoff_constraints,mau) $(call handoff_sdc,mau) handoff-mau_slice

# The views take the level's name, and the generated SDCs replace the
# constraints of the same name.
$(HANDOFF_LEVELS:%=handoff-%): handoff-%:
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*
	cp $(BUILD)/$*/$(FINAL_STAGE).gds $(HANDOFF_DIR)/$*/$*.gds
	cp $(BUILD)/$*/$(FINAL_STAGE).v $(HANDOFF_DIR)/$*/$*.v
	cp $(BUILD)/$*/$(FINAL_STAGE).spef $(HANDOFF_DIR)/$*/$*.spef
	cp $(BUILD)/$*/$*.lef $(BUILD)/$*/$*_ss.lib $(BUILD)/$*/$*_ff.lib $(BUILD)/$*/$*_tt.lib $(HANDOFF_DIR)/$*/
	cp --parents $(call handoff_constraints,$*) $(HANDOFF_DIR)/$*/
	cp $(call handoff_sdc,$*) $(HANDOFF_DIR)/$*/constraints/
	$(call handoff_check,$*,constraints/$*.sdc)
	$(call handoff_check,$*,constraints/$*_shift.sdc)
	printf 'level %s\ncommit %s\nrun %s\nstage %s\n' '$*' '$(HANDOFF_COMMIT)' '$(HANDOFF_RUN)' '$(FINAL_STAGE)' > $(HANDOFF_DIR)/$*/manifest.txt
	cd $(HANDOFF_DIR)/$* && find . -type f ! -name manifest.sha256 | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum > manifest.sha256
