# RESET X
# A four-state run of the RTL from power-up through both resets, with idle
# inputs. RESET_X_RTL can name a copy of the RTL.
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_WORK ?= $(BUILD)/reset_x

.PHONY: reset-x

reset-x:
	@mkdir -p $(RESET_X_WORK)
	@$(SIMULATOR) sim --threads 4 --seed 1 --top reset_x_tb $(RESET_X_RTL) \
	  $(sort $(wildcard models/cells/*.sv)) $(sort $(wildcard models/macros/*.sv)) \
	  tests/reset_x/reset_x_tb.sv > $(RESET_X_WORK)/sim.log 2>&1; \
	status=$$?; \
	grep -q '^RESET X PASS' $(RESET_X_WORK)/sim.log || status=1; \
	grep -E '^(ERROR|FATAL|RESET X|[a-z_]+: unknown)' $(RESET_X_WORK)/sim.log | head -n 20; \
	[ $$status -eq 0 ] || grep -q "^FATAL" $(RESET_X_WORK)/sim.log || tail -n 20 $(RESET_X_WORK)/sim.log; \
	exit $$status
