# SCAN SHIFT
# Every chain of the final netlists, which go into the GDS and the
# hand-off, is shifted in the simulator from an unknown start, with the
# kit's cell models. The chains are traced in the netlist first, which
# gives each one's length and inversion.
SCAN_SHIFT_NETLIST ?= 6_final.v
SCAN_SHIFT_SLICE_NETLIST ?= $(BUILD)/mau_slice/$(SCAN_SHIFT_NETLIST)
SCAN_SHIFT_TOP_NETLIST ?= $(BUILD)/mau/$(SCAN_SHIFT_NETLIST)
SCAN_SHIFT_WORK ?= $(BUILD)/scan_shift
SCAN_SHIFT_THREADS := 4

# $(call scan_shift,LEVEL,BENCH,NETLISTS,MACROS)
scan_shift = \
  work=$(SCAN_SHIFT_WORK)/$(1); \
  models='$(foreach macro,$(4),models/macros/$(macro).sv)'; \
  mkdir -p $$work && \
  python3 tests/scan_shift/cell_models.py --kit $(PLATFORM_DIR)/verilog/stdcell \
    --out $$work/cells.v $(3) && \
  python3 tests/scan_shift/chains.py --top $(1) --library $$work/cells.v \
    $$(printf -- '--library %s ' $$models) \
    --include $$work/scan_chains.svh $(3) && \
  { $(SIMULATOR) sim -nospecify --threads $(SCAN_SHIFT_THREADS) --seed 1 --top $(2) \
      +incdir+$$work tests/scan_shift/scan_shift_check.sv tests/scan_shift/$(2).sv \
      $$work/cells.v $$models $(3) > $$work/sim.log 2>&1; \
    status=$$?; \
    grep -q '^SCAN SHIFT PASS' $$work/sim.log || status=1; \
    grep -E '^(ERROR|FATAL|SCAN SHIFT|[a-z_]+ chain [0-9]+: length)' $$work/sim.log | head -n 40; \
    [ $$status -eq 0 ] || grep -q "^FATAL" $$work/sim.log || tail -n 20 $$work/sim.log; \
    exit $$status; }

.PHONY: scan-shift scan-shift-slice scan-shift-top

.NOTPARALLEL: scan-shift
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	@$(call scan_shift,mau_slice,scan_shift_slice_tb,$(SCAN_SHIFT_SLICE_NETLIST),$(SLICE_MACROS))

scan-shift-top:
	@$(call scan_shift,mau,scan_shift_top_tb,$(SCAN_SHIFT_TOP_NETLIST) $(SCAN_SHIFT_SLICE_NETLIST),$(TOP_MACROS) $(SLICE_MACROS))
