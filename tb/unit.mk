# Unit testbench of the control unit

UNIT_DIR := $(BUILD)/unit
UNIT_BAD_DIR := $(BUILD)/unit_bad
UNIT_TOP := ibw_ctrl_tb
UNIT_BENCH := tb/ibw_ctrl_tb.sv
UNIT_THREADS := 4
UNIT_RTL := rtl/ibw_pkg.sv rtl/ibw_clock_gate.sv rtl/ibw_revision.sv rtl/ibw_ctrl.sv

# Build the bench with one set of design files
# $(1) folder, $(2) design files
unit_build = mkdir -p $(1) && verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal --top-module $(UNIT_TOP) \
	-Mdir $(1)/obj $(CELL_MODELS) $(2) $(UNIT_BENCH) > $(1)/build.log 2>&1

# Run it: it passes only when its last line is UNIT PASS
# Drop the lines that the simulator's runtime adds at the finish, which begin with a dash, before taking the last one.
# $(1) folder
unit_run = $(1)/obj/V$(UNIT_TOP) | tee $(1)/run.log; test "$$(grep -v '^- ' $(1)/run.log | tail -n 1)" = "UNIT PASS"

.PHONY: unit unit-bad

unit:
	@echo "unit: building with $(UNIT_RTL)"
	@$(call unit_build,$(UNIT_DIR),$(UNIT_RTL)) \
	  || { tail -n 20 $(UNIT_DIR)/build.log; echo "unit: FAIL (build, see $(UNIT_DIR)/build.log)"; exit 1; }
	@$(call unit_run,$(UNIT_DIR)) || { echo "unit: FAIL (see $(UNIT_DIR)/run.log)"; exit 1; }
	@echo "unit: PASS"

# Refuse counter writes to CNT_DROPPED in a copy of the control unit, which the saturation test must catch
# The pattern matches one line only, because the failure check pipes every match into head and a long output
# ends that pipe with a broken-pipe status.
UNIT_FAULT := tests/faults/counter_write_refused.patch
UNIT_BAD_RTL := $(subst rtl/ibw_ctrl.sv,$(UNIT_BAD_DIR)/rtl/ibw_ctrl.sv,$(UNIT_RTL))
UNIT_BAD_PATTERN := saturation CNT_DROPPED: clear at the largest value: status BAD_ADDR

unit-bad:
	@rm -rf $(UNIT_BAD_DIR) && mkdir -p $(UNIT_BAD_DIR)/rtl
	cp rtl/ibw_ctrl.sv $(UNIT_BAD_DIR)/rtl/
	patch -d $(UNIT_BAD_DIR) -p1 --forward --batch --no-backup-if-mismatch < $(UNIT_FAULT)
	$(call expect_failure,{ $(call unit_build,$(UNIT_BAD_DIR),$(UNIT_BAD_RTL)) && $(call unit_run,$(UNIT_BAD_DIR)); },$(UNIT_BAD_DIR)/make.log,unit-bad,$(UNIT_BAD_PATTERN))
