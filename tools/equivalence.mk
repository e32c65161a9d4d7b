# EQUIVALENCE
# The last netlist of each level against the RTL. Later stages replace
# EQUIVALENCE_NETLIST, or a whole path is given per level.
EQUIVALENCE_NETLIST ?= 6_final.v
EQUIVALENCE_SLICE_NETLIST ?= $(BUILD)/mau_slice/$(EQUIVALENCE_NETLIST)
EQUIVALENCE_TOP_NETLIST ?= $(BUILD)/mau/$(EQUIVALENCE_NETLIST)
EQUIVALENCE_WORK ?= $(BUILD)
EQUIVALENCE_THREADS := 8
EQUIVALENCE_BUDGET := 900

# $(call equivalence_check,TOP,NETLIST,MACRO_LIBS,BLACKBOXES,COPY_OPTIONS)
equivalence_check = \
  DESIGN='$(1)' NETLIST='$(2)' WORK='$(EQUIVALENCE_WORK)/$(1)/equivalence' \
  LIB_FILES='$(SS_LIBS)' MACRO_LIB_FILES='$(3)' RTL_FILES='$(RTL_FILES)' \
  BLACKBOXES='$(4)' COPY_OPTIONS='$(5)' HINTS='$(BUILD)/$(1)/synth_stages' \
  THREADS='$(EQUIVALENCE_THREADS)' BUDGET='$(EQUIVALENCE_BUDGET)' \
  bash tools/equivalence/check.sh

.PHONY: equivalence equivalence-slice equivalence-top

# One check at a time, to keep within the thread count
.NOTPARALLEL: equivalence
equivalence: equivalence-slice equivalence-top

equivalence-slice:
	@$(call equivalence_check,mau_slice,$(EQUIVALENCE_SLICE_NETLIST),$(SLICE_MACRO_LIBS),,)

equivalence-top:
	@$(call equivalence_check,mau,$(EQUIVALENCE_TOP_NETLIST),$(TOP_MACRO_LIBS),mau_slice,--merge-clock-gate-copies)
