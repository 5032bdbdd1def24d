# Unit testbench of the control unit

UNIT_DIR = $(ECO_DIR)/unit
UNIT_BAD_DIR = $(ECO_DIR)/unit_bad
UNIT_TOP := ibw_ctrl_tb
UNIT_BENCH := eco/ibw_ctrl_tb.sv
UNIT_THREADS := 4
UNIT_RTL := ibw_pkg.sv ibw_clock_gate.sv ibw_ctrl.sv

# Build the bench with one set of design files
# $(1) folder, $(2) design files
unit_build = mkdir -p $(1) && verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal --top-module $(UNIT_TOP) \
	-Mdir $(1)/obj $(CELL_MODELS) $(2) $(UNIT_BENCH) > $(1)/build.log 2>&1

# Run it: it passes only when its last line is UNIT PASS
# Drop the lines that the simulator's runtime adds at the finish, which begin with a dash, before taking the last one.
# $(1) folder
unit_run = $(1)/obj/V$(UNIT_TOP) | tee $(1)/run.log; test "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "UNIT PASS"

.PHONY: eco-unit eco-unit-bad

eco-unit: $(ECO_DIR)/sources.done
	@echo "eco unit: building with $(addprefix $(ECO_DIR)/rtl/,$(UNIT_RTL))"
	@$(call unit_build,$(UNIT_DIR),$(addprefix $(ECO_DIR)/rtl/,$(UNIT_RTL))) \
	  || { tail -n 20 $(UNIT_DIR)/build.log; echo "eco unit: FAIL (build, see $(UNIT_DIR)/build.log)"; exit 1; }
	@$(call unit_run,$(UNIT_DIR)) || { echo "eco unit: FAIL (see $(UNIT_DIR)/run.log)"; exit 1; }
	@echo "eco unit: PASS"

# Release 1.1 refuses a counter write with BAD_ADDR, so the clear at the largest value must fail
# The pattern matches one line only, because the failure check pipes every match into head and a long output
# ends that pipe with a broken-pipe status.
UNIT_BAD_PATTERN := saturation CNT_CORRECTED: clear at the largest value: status BAD_ADDR

eco-unit-bad:
	@mkdir -p $(UNIT_BAD_DIR)
	$(call expect_failure,{ $(call unit_build,$(UNIT_BAD_DIR),$(addprefix rtl/,$(UNIT_RTL))) && $(call unit_run,$(UNIT_BAD_DIR)); },$(UNIT_BAD_DIR)/make.log,eco-unit-bad,$(UNIT_BAD_PATTERN))
