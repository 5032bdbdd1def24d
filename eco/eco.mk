# Release 1.4: patched copy of the source

ECO_DIR := $(BUILD)/eco
ECO_DESIGN := designs/ibw_top_eco.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_RTL_FILES := $(call json,$(ECO_DESIGN)," ".join(d["files"]))
ECO_BENCH_FILES := $(call json,$(ECO_DESIGN)," ".join(d["bench"]["files"]))
ECO_BENCH_TOP := $(call json,$(ECO_DESIGN),d["bench"]["top"])

# Source files that the copy holds: the top's RTL and bench, and the unit bench of the control unit
ECO_UNIT_SOURCE := tb/ibw_ctrl_tb.sv
ECO_SOURCES := $(patsubst $(ECO_DIR)/%,%,$(ECO_RTL_FILES) $(ECO_BENCH_FILES)) $(ECO_UNIT_SOURCE)

# Patch a copy of the RTL and testbenches
# The copy is laid anew whenever a patch or a copied file changes, and a patch that does not apply stops make.
$(ECO_DIR)/sources.sha256: FORCE
	$(call hash_inputs,$(ECO_PATCHES) $(ECO_SOURCES),eco sources)

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp $(filter rtl/%,$(ECO_SOURCES)) $(ECO_DIR)/rtl/
	cp $(filter tb/%,$(ECO_SOURCES)) $(ECO_DIR)/tb/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	touch $@

.PHONY: eco-sources eco-lint eco-synth eco-faults eco-unit eco-unit-bad eco-bench eco-bench-base eco-unit-base

eco-sources: $(ECO_DIR)/sources.done eco-faults

eco-lint: $(ECO_DIR)/sources.done
	verilator --lint-only -Wall --top-module ibw_top $(CELL_MODELS) $(MODEL_FILES) $(ECO_RTL_FILES)
	@echo "eco lint: PASS"

# Synthesis of the patched copy with the top's settings, so that unchanged registers keep their names
# Its netlist is the equivalence reference of the ECO'd top.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/ibw_top.v

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_DIR)/sources.done FORCE | kit
	$(call hash_inputs,$(ECO_RTL_FILES) constraints/ibw_top.sdc constraints/ibw_top.func.sdc tools/synth.tcl $(KIT_STAMP) $(BANK_TIMING_LIB),ibw_top $(TOP_SYNTH_SETTINGS))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256 | $(BANK_NETLIST)
	$(call synthesize,ibw_top,$(@D),constraints/ibw_top.func.sdc,$(ECO_RTL_FILES),$(TOP_SYNTH_SETTINGS))

# The ECO'd top's sign-off reads the copy's faults beside this netlist, so they are written with it
eco-synth: $(ECO_NETLIST) eco-faults

# Faults of the ECO'd top
# The five counter faults patch rtl/ibw_ctrl.sv. Each is applied to a copy of the patched unit and written
# again against build/eco/rtl/ibw_ctrl.sv, keeping its first lines. The refusal fault is written against the
# patched copy already.
ECO_FAULT_SOURCES := tests/faults/clear_ignored.patch tests/faults/clear_loses_events.patch \
  tests/faults/clear_counts_twice.patch tests/faults/ctrl_clear_twice.patch tests/faults/counter_write_refused.patch
ECO_FAULT_DIR := $(ECO_DIR)/faults
ECO_FAULTS := $(addprefix $(ECO_FAULT_DIR)/,$(notdir $(ECO_FAULT_SOURCES))) eco/faults/refusal_left_out.patch
ECO_CTRL := $(ECO_DIR)/rtl/ibw_ctrl.sv

$(ECO_FAULT_DIR)/%.patch: tests/faults/%.patch $(ECO_DIR)/sources.done
	@rm -rf $(ECO_FAULT_DIR)/$* && mkdir -p $(ECO_FAULT_DIR)/$*/rtl
	@cp $(ECO_CTRL) $(ECO_FAULT_DIR)/$*/rtl/
	@patch -d $(ECO_FAULT_DIR)/$* -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch --silent < $< \
	  || { echo "eco: $< does not apply to the patched copy"; exit 1; }
	@sed -n '1,/^--- /p' $< | sed '$$d' > $@.new
	@diff -u --label a/$(ECO_CTRL) --label b/$(ECO_CTRL) $(ECO_CTRL) $(ECO_FAULT_DIR)/$*/rtl/ibw_ctrl.sv >> $@.new; \
	  test $$? -eq 1 || { echo "eco: $< changes nothing in the patched copy"; exit 1; }
	@rm -rf $(ECO_FAULT_DIR)/$*
	@mv $@.new $@
	@echo "eco: $@ written from $<"

# Check that every fault applies to the patched copy
# Patch refuses a path through a symbolic link, which the build folder may be, so the check strips build/ from
# the paths and runs in the folder's real place.
eco-faults: $(ECO_FAULTS)
	@for fault in $(ECO_FAULTS); do \
	  patch -d $$(realpath $(BUILD)) -p2 --dry-run --forward --batch --fuzz=0 --silent < $$fault \
	    || { echo "eco faults: $$fault does not apply"; exit 1; }; \
	done
	@echo "eco faults: all $(words $(ECO_FAULTS)) apply to the patched copy"

# $(1) command, $(2) log, $(3) name, $(4) lines that the failure must all show, each in double quotes
define expect_failures
	@echo "$(3): expecting a failure"
	@if $(1) > $(2) 2>&1; then echo "$(3): FAIL, the bad case passed (see $(2))"; exit 1; fi
	@for line in $(4); do \
	  grep -m 1 -F -- "$$line" $(2) || { echo "$(3): FAIL, no line shows: $$line (see $(2))"; exit 1; }; \
	done
	@echo "$(3): PASS, the bad case failed as expected"
endef

include eco/unit.mk
include eco/bench.mk
