# TOOLS
SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# A layout stage: the script runs in batch and exits. The routed repair
# of the ECO stage uses the router's own command, from a hook here.
LAYOUT_RUN = ECO_REPAIR=tools/hooks/eco_repair.tcl CLOCK_TREE_OPTIONS=tools/hooks/clock_tree_options.tcl $(LAYOUT) -exit -no_splash -threads $(THREADS)
LAYOUT_HOOKS := tools/hooks/eco_repair.tcl tools/hooks/clock_tree_options.tcl

# Versions go into every stage's hash, so a new tool reruns the stage.
TOOL_VERSIONS = $(shell gatesyn --version 2>&1 | head -1; laypnr -version 2>&1 | head -1)

# SYNTHESIS
# $(call synthesize,TOP,OUT_DIR,SDC,MACRO_LIBS,MACRO_LEFS,BLACKBOXES)
synthesize = \
  DESIGN='$(1)' OUT_DIR='$(2)' SDC_FILE='$(3)' \
  LIB_FILES='$(SYNTH_LIBS)' MACRO_LIB_FILES='$(4)' \
  TECH_LEF='$(TECH_LEF)' LEF_FILES='$(CELL_LEFS) $(5)' RC_FILE='$(RC_FILE)' \
  RTL_FILES='$(RTL_FILES)' BLACKBOXES='$(6)' SIGNOFF_DIR='$(SIGNOFF_DIR)' \
  THREADS='$(THREADS)' \
  $(SYNTHESIS) tools/synth.tcl > $(2)/synth.log 2>&1 \
  || { tail -n 30 $(2)/synth.log; exit 1; }

# EQUIVALENCE
include tools/equivalence.mk

# SIMULATION
include tools/scan_shift.mk
include tools/reset_x.mk
