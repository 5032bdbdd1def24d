# Release 1.2: functional ECO on the routed top

ECO_DIR := $(BUILD)/eco

# Stage whose database release 1.2 ships at the top; the own checks and the hand-off read it
TOP_FINAL_STAGE := eco_function
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL_FILES := $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_BENCH_FILES := $(addprefix $(ECO_DIR)/,$(BENCH_FILES))

# Patch a copy of the RTL and testbench
# The copy is laid anew whenever a patch or a patched file changes, and a patch that does not apply stops make.
$(ECO_DIR)/sources.sha256: FORCE
	$(call hash_inputs,$(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES),eco sources)

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	cp $(BENCH_FILES) $(ECO_DIR)/tb/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --forward --batch --no-backup-if-mismatch < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: eco-sources eco-synth eco-lint
eco-sources: $(ECO_DIR)/sources.done

eco-lint: eco-sources
	verilator --lint-only -Wall --top-module ibw_top $(CELL_MODELS) $(MODEL_FILES) $(ECO_RTL_FILES)
	@echo "eco lint: PASS"

# Synthesis of the patched RTL with the base's settings, so that unchanged registers keep their names
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/ibw_top.v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/sources.done FORCE | kit
	$(call hash_inputs,$(ECO_RTL_FILES) constraints/ibw_top.sdc constraints/ibw_top.func.sdc tools/synth.tcl $(KIT_STAMP) $(BANK_TIMING_LIB),ibw_top $(TOP_SYNTH_SETTINGS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256 | $(BANK_NETLIST)
	$(call synthesize,ibw_top,$(@D),constraints/ibw_top.func.sdc,$(ECO_RTL_FILES),$(TOP_SYNTH_SETTINGS))

eco-synth: $(ECO_NETLIST)

include eco/unit.mk
