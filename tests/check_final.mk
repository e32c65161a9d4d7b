# FINAL CHECKS
BUILD ?= build
FINAL_STAGE ?= 6_final

final_check = DESIGN=$(1) BUILD_DIR=$(BUILD)/$(1) CHECK_DB=$(BUILD)/$(1)/$(FINAL_STAGE).odb \
  CHECK_SPEF=$(BUILD)/$(1)/$(FINAL_STAGE).spef $(LAYOUT_RUN) tests/check_final.tcl

.PHONY: check-final
check-final: $(foreach level,mau_slice mau,$(BUILD)/$(level)/$(FINAL_STAGE).odb $(BUILD)/$(level)/$(FINAL_STAGE).spef)
	$(call final_check,mau_slice)
	$(call final_check,mau)
