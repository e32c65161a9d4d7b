# FLAT TIMING
# Both levels timed as one netlist with their extracted parasitics, one
# corner to a session and one session at a time. The netlists and
# parasitics are not prerequisites, so that a report never starts a layout
# run. The script fails on a missing one instead.
ifndef SS_LIBS
include flow/settings.mk
endif

BUILD ?= build
FLAT_STAGE ?= 6_final
FLAT_TIMING_DIR ?= $(BUILD)/flat_timing
FLAT_TIMING_THREADS ?= 4
FLAT_SDC ?= constraints/mau.sdc
FLAT_INSERTION_LIMITS ?= clk 650 cfg_clk 765
FLAT_FREE_PORTS ?=
STA ?= sta

FLAT_MACRO_LIBS = $(SLICE_MACRO_LIBS) $(TOP_MACRO_LIBS)

# $(call flat_timing,CORNER,LIBRARIES)
flat_timing = mkdir -p $(FLAT_TIMING_DIR)/$(1) && rm -f $(FLAT_TIMING_DIR)/$(1)/summary.txt && \
  CORNER=$(1) STAGE=$(FLAT_STAGE) BUILD=$(BUILD) REPORT_DIR=$(FLAT_TIMING_DIR)/$(1) \
  SDC=$(FLAT_SDC) LIBERTY_FILES='$(2)' INSERTION_LIMITS='$(FLAT_INSERTION_LIMITS)' FREE_PORTS='$(FLAT_FREE_PORTS)' \
  $(STA) -no_init -no_splash -exit -threads $(FLAT_TIMING_THREADS) tests/flat_timing.tcl \
  > $(FLAT_TIMING_DIR)/$(1)/sta.log 2>&1; \
  result=$$?; \
  cat $(FLAT_TIMING_DIR)/$(1)/summary.txt 2> /dev/null || tail -n 20 $(FLAT_TIMING_DIR)/$(1)/sta.log; \
  exit $$result

.PHONY: flat-timing flat-timing-ss flat-timing-ff

# Both corners run even when the first fails.
flat-timing:
	@status=0; \
	( $(call flat_timing,ss,$(SS_LIBS) $(FLAT_MACRO_LIBS)) ) || status=1; \
	( $(call flat_timing,ff,$(FF_LIBS) $(FLAT_MACRO_LIBS)) ) || status=1; \
	exit $$status

flat-timing-ss:
	@$(call flat_timing,ss,$(SS_LIBS) $(FLAT_MACRO_LIBS))

flat-timing-ff:
	@$(call flat_timing,ff,$(FF_LIBS) $(FLAT_MACRO_LIBS))

# Scan shift, the same checks with the shift constraints, into a folder of
# its own. Its clock is 4,000 ps, so hold at FF is what it adds. scan_en and
# test_mode are freed, since OpenSTA stops the clock at a clock gate whose
# test enable is held at 1 (the first run lost 71,009 of 72,542 clock pins).
.PHONY: flat-timing-shift
flat-timing-shift:
	@$(MAKE) --no-print-directory flat-timing FLAT_SDC=constraints/mau_shift.sdc \
	  FLAT_TIMING_DIR=$(FLAT_TIMING_DIR)/shift FLAT_INSERTION_LIMITS='clk 650' \
	  FLAT_FREE_PORTS='scan_en test_mode'
