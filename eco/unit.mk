# Unit testbench of the control unit on the patched copy

ECO_UNIT_DIR := $(ECO_DIR)/unit
ECO_UNIT_BAD_DIR := $(ECO_DIR)/unit_bad
ECO_UNIT_BASE_DIR := $(ECO_DIR)/unit_base
ECO_UNIT_BENCH := $(ECO_DIR)/tb/ibw_ctrl_tb.sv
ECO_UNIT_RTL := $(addprefix $(ECO_DIR)/,$(UNIT_RTL))

# Build the patched bench with one set of design files
# $(1) folder, $(2) design files
eco_unit_build = mkdir -p $(1) && verilator --binary --timing -j $(UNIT_THREADS) -Wno-fatal --top-module $(UNIT_TOP) \
	-Mdir $(1)/obj $(CELL_MODELS) $(2) $(ECO_UNIT_BENCH) > $(1)/build.log 2>&1

eco-unit: $(ECO_DIR)/sources.done
	@echo "eco unit: building with $(ECO_UNIT_RTL)"
	@$(call eco_unit_build,$(ECO_UNIT_DIR),$(ECO_UNIT_RTL)) \
	  || { tail -n 20 $(ECO_UNIT_DIR)/build.log; echo "eco unit: FAIL (build, see $(ECO_UNIT_DIR)/build.log)"; exit 1; }
	@$(call unit_run,$(ECO_UNIT_DIR)) || { echo "eco unit: FAIL (see $(ECO_UNIT_DIR)/run.log)"; exit 1; }
	@echo "eco unit: PASS"

# Refuse counter writes to CNT_DROPPED in a copy of the patched unit, which the saturation test must catch
ECO_UNIT_BAD_RTL := $(subst $(ECO_DIR)/rtl/ibw_ctrl.sv,$(ECO_UNIT_BAD_DIR)/rtl/ibw_ctrl.sv,$(ECO_UNIT_RTL))

eco-unit-bad: $(ECO_DIR)/sources.done
	@rm -rf $(ECO_UNIT_BAD_DIR) && mkdir -p $(ECO_UNIT_BAD_DIR)/rtl
	cp $(ECO_DIR)/rtl/ibw_ctrl.sv $(ECO_UNIT_BAD_DIR)/rtl/
	patch -d $(ECO_UNIT_BAD_DIR) -p1 --forward --batch --no-backup-if-mismatch < $(UNIT_FAULT)
	$(call expect_failure,{ $(call eco_unit_build,$(ECO_UNIT_BAD_DIR),$(ECO_UNIT_BAD_RTL)) && $(call unit_run,$(ECO_UNIT_BAD_DIR)); },$(ECO_UNIT_BAD_DIR)/make.log,eco-unit-bad,$(UNIT_BAD_PATTERN))

# The patched bench on release 1.3's unit, where the new tests must fail
ECO_UNIT_BASE_PATTERNS := "0x00 read value: 0x1b570103, expected 0x1b570104" \
  "FAILED_BANK write 0x00000003: status OK, expected REFUSED"

eco-unit-base: $(ECO_DIR)/sources.done
	@rm -rf $(ECO_UNIT_BASE_DIR) && mkdir -p $(ECO_UNIT_BASE_DIR)
	$(call expect_failures,{ $(call eco_unit_build,$(ECO_UNIT_BASE_DIR),$(UNIT_RTL)) && $(call unit_run,$(ECO_UNIT_BASE_DIR)); },$(ECO_UNIT_BASE_DIR)/make.log,eco-unit-base,$(ECO_UNIT_BASE_PATTERNS))
