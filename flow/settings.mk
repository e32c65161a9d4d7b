# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
RC_FILE := $(PLATFORM_DIR)/setRC.tcl

# THRESHOLD VOLTAGES
# LVT comes first and gives the flops and clock buffers. SLVT is for speed
# where repair needs it, and RVT for paths with slack to spare.
VT_FLAVOURS := LVT SLVT RVT
FLOP_VT := LVT

vt_tag = $(patsubst %VT,%,$(1))

# LIBRARIES BY CORNER
# $(call cell_libs,CORNER,FLAVOURS) gives the combinational and buffer
# libraries of those flavours at SS, FF or TT.
cell_libs = $(foreach vt,$(2),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz)
seq_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SS_LIBS := $(call cell_libs,SS,$(VT_FLAVOURS)) $(call seq_libs,SS,$(VT_FLAVOURS))
FF_LIBS := $(call cell_libs,FF,$(VT_FLAVOURS)) $(call seq_libs,FF,$(VT_FLAVOURS))
TT_LIBS := $(call cell_libs,TT,$(VT_FLAVOURS)) $(call seq_libs,TT,$(VT_FLAVOURS))

# The macros have one typical view, which serves every corner.
SLICE_MACROS := fakeram_256x128
TOP_MACROS := fakeram7_256x256 fakeregfile_64x64
SLICE_MACRO_LIBS := $(foreach macro,$(SLICE_MACROS),$(LIB_DIR)/$(macro).lib)
TOP_MACRO_LIBS := $(foreach macro,$(TOP_MACROS),$(LIB_DIR)/$(macro).lib)

# LEF
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SLICE_MACRO_LEFS := $(foreach macro,$(SLICE_MACROS),$(LEF_DIR)/$(macro).lef)
TOP_MACRO_LEFS := $(foreach macro,$(TOP_MACROS),$(LEF_DIR)/$(macro).lef)

# GDS
# A Python with the klayout module streams the GDS.
PYTHON_EXE ?= python3

# RUNS
THREADS := 8

# SYNTHESIS
# Synthesis mixes LVT and SLVT (about 16% SLVT in the slice), and RVT is
# left to leakage recovery in layout. The flops come from the LVT sequential
# library only.
SYNTH_VT := LVT SLVT
SYNTH_LIBS := $(call cell_libs,SS,$(SYNTH_VT)) $(call seq_libs,SS,$(FLOP_VT))

# CONSTRAINTS
# $(call sdc_sources,FILES) gives FILES and every file that they source, in
# turn. A file that cannot be read gives no sources, and the stage that
# lists it then stops on the missing prerequisite.
sdc_sources = $(if $(1),$(1) $(call sdc_sources,$(filter-out $(1),$(shell \
  sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:];]*\).*/\1/p' $(1) 2> /dev/null))))
