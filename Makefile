include flow/settings.mk
include tools/tools.mk
-include flow/layout.mk
include flow/handoff.mk
include tests/check_final.mk
include tests/flat_timing.mk

BUILD := build
SIGNOFF_DIR := /opt/signoff
BENCH_CHECKS := lock,design,bench,coverage,mutants
SHELL := /bin/bash

RTL_FILES := rtl/mau_pkg.sv $(filter-out rtl/mau_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_DIR := $(BUILD)/mau_slice
TOP_DIR := $(BUILD)/mau

.PHONY: synth synth-slice synth-top FORCE
FORCE:

# STAMPS
# A stage reruns when the hash of its input files and settings changes,
# whatever the files' dates. $(call stamp,FILES,SETTINGS) rewrites the
# target only when that hash differs from the one it holds.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; printf '%s\n' '$(TOOL_VERSIONS)' '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
SYNTH_FILES := $(RTL_FILES) tools/synth.tcl tools/tools.mk flow/settings.mk \
  $(SYNTH_LIBS)

synth: synth-slice synth-top
synth-slice: $(SLICE_DIR)/1_synth.v
synth-top: $(TOP_DIR)/1_synth.v

SLICE_SDC := $(sort $(call sdc_sources,constraints/mau_slice_flow.sdc))

$(SLICE_DIR)/synth.hash: FORCE
	$(call stamp,$(SYNTH_FILES) $(SLICE_SDC) $(SLICE_MACRO_LIBS),$(CELL_LEFS) $(SLICE_MACRO_LEFS))

$(SLICE_DIR)/1_synth.v: $(SLICE_DIR)/synth.hash
	$(call synthesize,mau_slice,$(SLICE_DIR),constraints/mau_slice_flow.sdc,$(SLICE_MACRO_LIBS),$(SLICE_MACRO_LEFS),)

# The top takes the slices as black boxes.
TOP_SDC := $(sort $(call sdc_sources,constraints/mau_flow.sdc))

$(TOP_DIR)/synth.hash: FORCE
	$(call stamp,$(SYNTH_FILES) $(TOP_SDC) $(TOP_MACRO_LIBS),$(CELL_LEFS) $(TOP_MACRO_LEFS))

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.hash
	$(call synthesize,mau,$(TOP_DIR),constraints/mau_flow.sdc,$(TOP_MACRO_LIBS),$(TOP_MACRO_LEFS),mau_slice)

# TEST
# The checks of every landing, in order. tests/run.sh runs each and
# counts them.
SIGNOFF_OUT := $(BUILD)/signoff-ci
TEST_STEPS := check-tools bench-top bench-slice reset-x flow flow-check early equivalence check-scan scan-shift

.PHONY: test test-steps check-tools bench-top bench-slice flow flow-check early
test:
	tests/run.sh

test-steps:
	@echo $(TEST_STEPS)

check-tools:
	@for command in $(SYNTHESIS) $(LAYOUT) $(EQUIVALENCE) signoff verilator openroad; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

bench-top:
	signoff run signoff/mau.toml --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)/mau

bench-slice:
	signoff run signoff/mau_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/mau_slice

flow: synth layout abstract-slice check-floorplan route final abstract-top

flow-check: $(SLICE_DIR)/4_place.odb $(TOP_DIR)/4_place.odb $(SLICE_DIR)/6_route.odb $(TOP_DIR)/6_route.odb \
    $(SLICE_DIR)/6_final.odb $(TOP_DIR)/6_final.odb
	@status=0; \
	for level in mau_slice mau; do \
	  DESIGN=$$level $(LAYOUT_RUN) tests/check_flow.tcl || status=1; \
	  for stage in route final; do \
	    for corner in SS FF; do \
	      DESIGN=$$level STAGE=$$stage CORNER=$$corner $(LAYOUT_RUN) tests/check_flow.tcl || status=1; \
	    done; \
	  done; \
	done; \
	exit $$status

early: $(SLICE_DIR)/4_place.def $(TOP_DIR)/4_place.def
	signoff run signoff/mau_slice.toml --early $(SLICE_DIR)/4_place.def --out $(SIGNOFF_OUT)/mau_slice.early
	signoff run signoff/mau.toml --early $(TOP_DIR)/4_place.def --out $(SIGNOFF_OUT)/mau.early

# SIGN-OFF
# Every level rebuilt to GDS, the sign-off command on the slice and then on
# the top, and the project's own checks. Each runs even when another fails,
# and the target fails if any did. The top's run reads the slice's finished
# run: its power counts each slice with the power of the slice's own run,
# and its levels check needs that run's verdict. Run side by side from an
# empty build (release 1.1), the top's power check found no slice run and
# gave 92.2 mW instead of 307.3 mW, and its levels check failed. So the
# two runs go one after the other; with make -j2 the own checks run beside
# them.
SIGNOFF_RUNS := $(BUILD)/signoff
OWN_CHECKS := check-floorplan flow-check check-final flat-timing flat-timing-shift check-scan scan-shift reset-x

# Cores for a sign-off run, when others share the machine
# (JOBS_mau_slice=N, JOBS_mau=N)
signoff_cores = $(if $(JOBS_$(1)),-j $(JOBS_$(1)))

.PHONY: signoff signoff-levels signoff-mau_slice signoff-mau own-checks bumps
signoff: final abstract-top
	$(MAKE) --no-print-directory -k signoff-levels own-checks

signoff-levels:
	@status=0; \
	$(MAKE) --no-print-directory signoff-mau_slice || status=1; \
	$(MAKE) --no-print-directory signoff-mau || status=1; \
	exit $$status

signoff-mau_slice signoff-mau: signoff-%:
	signoff run signoff/$*.toml $(call signoff_cores,$*) --out $(SIGNOFF_RUNS)/$*

own-checks:
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The IR analysis feeds the top from its bumps, which stand on the M9
# straps. The points are written from the final DEF into the top's
# configuration.
bumps: $(TOP_DIR)/6_final.def
	$(PYTHON_EXE) signoff/bumps.py $< signoff/mau_bumps.toml

