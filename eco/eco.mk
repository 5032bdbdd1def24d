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

# Functional patch: the registers whose next state the patched RTL changes, by a comparison of the
# two syntheses' functions, and the patched netlist's cones of them
ECO_PATCH := $(TOP_DIR)/eco_function_patch.txt
ECO_PATCH_LIBS := $(KIT_DIR)/lib/asap7sc7p5t_*_SS_*.lib

$(TOP_HASH)/eco_function_patch.sha256: flow/ibw_top/eco_patch.py $(TOP_NETLIST) $(ECO_NETLIST) $(KIT_DIR)/inputs.sha256 FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top eco_function patch)

$(ECO_PATCH): $(TOP_HASH)/eco_function_patch.sha256
	@mkdir -p $(TOP_DIR)/logs
	$(PYTHON_EXE) flow/ibw_top/eco_patch.py --base $(TOP_NETLIST) --new $(ECO_NETLIST) --lib '$(ECO_PATCH_LIBS)' \
	  --jobs $(TOOL_THREADS) --out $@ > $(TOP_DIR)/logs/eco_function_patch.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/eco_function_patch.log; exit 1; }
	@grep "changed\|patch:\|old cones\|solver" $(TOP_DIR)/logs/eco_function_patch.log

# Functional ECO stage on the top's timing-ECO database
$(TOP_HASH)/eco_function.sha256: flow/ibw_top/eco_function.tcl flow/common/pin_access.tcl $(KIT_DIR)/cell_contacts.txt \
  $(TOP_COMMON) $(ECO_REPAIR_SETTINGS) $(PLATFORM_DIR)/rcx_patterns.rules $(TOP_DIR)/eco.odb $(TOP_DIR)/eco.spef $(ECO_PATCH) FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top eco_function)

$(TOP_DIR)/eco_function.odb: export ECO_REPAIR_SETTINGS := $(ECO_REPAIR_SETTINGS)
$(TOP_DIR)/eco_function.odb: $(TOP_HASH)/eco_function.sha256
	$(call layout_stage,ibw_top,eco_function,$(ECO_NETLIST),$(TOP_SDC))

$(TOP_DIR)/eco_function.def $(TOP_DIR)/eco_function.v $(TOP_DIR)/eco_function.spef \
  $(TOP_DIR)/eco_function_swept.txt $(TOP_DIR)/eco_function_frozen.toml: $(TOP_DIR)/eco_function.odb ;

# GDS of the ECO's database
$(TOP_HASH)/eco_function_gds.sha256: $(GDS_FILES) $(TOP_DIR)/eco_function.odb $(BANK_DIR)/final.gds FORCE
	$(call stage_hash,$(filter-out FORCE,$^) $(TOP_DIR)/eco_function.def,ibw_top eco_function gds)

$(TOP_DIR)/eco_function.gds: $(TOP_HASH)/eco_function_gds.sha256
	$(call merge_gds,ibw_top,$(BANK_DIR)/abstract.lef,fake.*,,$(BANK_DIR)/final.gds,eco_function)

.PHONY: eco-patch eco-layout
eco-patch: $(ECO_PATCH)
eco-layout: $(TOP_DIR)/eco_function.gds

# Picture of the ECO's database, which the README shows for the top
$(TOP_HASH)/eco_function_png.sha256: $(TOP_DIR)/eco_function.odb flow/common/picture.tcl FORCE
	$(call stage_hash,flow/common/picture.tcl $(TOP_DIR)/eco_function.def,ibw_top eco_function picture)

$(TOP_DIR)/eco_function.png: $(TOP_HASH)/eco_function_png.sha256
	LEVEL=ibw_top RESULTS_DIR=$(TOP_DIR) KIT_DIR=$(KIT_DIR) BANK_DIR=$(BANK_DIR) PICTURE_STAGE=eco_function \
	PICTURE_NAME=eco_function QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash flow/common/picture.tcl

runs/ibw_top.png: $(TOP_DIR)/eco_function.png
	convert $< -resize $(PICTURE_WIDTH_ibw_top)x -colors 64 $@

eco-layout: $(TOP_DIR)/eco_function.png
