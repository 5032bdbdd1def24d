# Eldorado-IBW build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.SECONDARY:
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
-include flow/layout.mk
include flow/metal.mk
include flow/start.mk
include model/model.mk

BUILD := build
LAYOUT_DIR ?= $(BUILD)/layout
KIT_DIR := $(BUILD)/kit
KIT_STAMP := $(KIT_DIR)/inputs.sha256
MACROS := fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28
KIT_SS_LIBS = $(sort $(wildcard $(KIT_DIR)/lib/asap7sc7p5t_*_SS_*.lib))
KIT_MACRO_LIBS = $(addprefix $(KIT_DIR)/lib/,$(addsuffix .lib,$(MACROS)))

# Design files, as the design descriptions list them
json = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print($(2))')
RTL_FILES := $(call json,design.json," ".join(d["files"]))
BANK_FILES := $(call json,designs/ibw_bank.json," ".join(d["files"]))
BENCH_TOP := $(call json,design.json,d["bench"]["top"])
BENCH_FILES := $(call json,design.json," ".join(d["bench"]["files"]))
PERIOD_NS := $(call json,design.json,d["clocks"][0]["period_ns"])
MODEL_FILES := $(call json,design.json," ".join(m for m in d["macros"] if m.endswith(".v")))

# Models of the cells that the RTL instantiates: the clock gate and the revision's tie cells
CELL_MODELS := kit/models/ICGx1_ASAP7_75t_R.v kit/models/TIEHIx1_ASAP7_75t_R.v kit/models/TIELOx1_ASAP7_75t_R.v

# Rewrite a hash file only when the content of its inputs changes
# $(1) input files, $(2) settings that also select the result
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef

FORCE:
.PHONY: FORCE all kit test-kit synth synth-bank synth-top cell-count lint bench sim test \
	place-bank place-top equiv-bank signoff-ci-bank signoff-ci-top early-bank early-top signoff corner-reports ci

all: synth

# Kit views
kit:
	tclsh kit/setup_kit.tcl

test-kit: kit
	sta -no_splash -exit tests/test_kit.tcl 2>&1 | grep -v "^Warning 1212"; exit $${PIPESTATUS[0]}

# Synthesis
SYNTH_DIR := $(BUILD)/synth
BANK_NETLIST := $(SYNTH_DIR)/ibw_bank/ibw_bank.v
TOP_NETLIST := $(SYNTH_DIR)/ibw_top/ibw_top.v
BANK_TIMING_LIB ?=
TOP_SYNTH_SETTINGS = "resets=rst_core_n rst_rx_n" blackboxes=ibw_bank $(if $(BANK_TIMING_LIB),block_libs=$(BANK_TIMING_LIB))

synth: synth-bank synth-top
synth-bank: $(BANK_NETLIST)
synth-top: $(TOP_NETLIST)

BANK_SYNTH_INPUTS = $(BANK_FILES) constraints/ibw_bank.sdc constraints/ibw_bank.func.sdc tools/synth.tcl $(KIT_STAMP)
TOP_SYNTH_INPUTS = $(RTL_FILES) constraints/ibw_top.sdc constraints/ibw_top.func.sdc tools/synth.tcl $(KIT_STAMP) $(BANK_TIMING_LIB)

$(SYNTH_DIR)/ibw_bank/inputs.sha256: FORCE | kit
	$(call hash_inputs,$(BANK_SYNTH_INPUTS),ibw_bank)

$(SYNTH_DIR)/ibw_top/inputs.sha256: FORCE | kit
	$(call hash_inputs,$(TOP_SYNTH_INPUTS),ibw_top $(TOP_SYNTH_SETTINGS))

$(SYNTH_DIR)/%/ibw_bank/inputs.sha256: FORCE | kit
	$(call hash_inputs,$(BANK_SYNTH_INPUTS),ibw_bank $(STRIPES_SETTING)=$*)

$(SYNTH_DIR)/%/ibw_top/inputs.sha256: FORCE | kit
	$(call hash_inputs,$(TOP_SYNTH_INPUTS),ibw_top $(STRIPES_SETTING)=$* $(TOP_SYNTH_SETTINGS))

$(BANK_NETLIST): $(SYNTH_DIR)/ibw_bank/inputs.sha256
	$(call synthesize,ibw_bank,$(@D),constraints/ibw_bank.func.sdc,$(BANK_FILES),resets=rst_core_n)

# The partition is synthesized first, and stands as a black box at the top
$(TOP_NETLIST): $(SYNTH_DIR)/ibw_top/inputs.sha256 | $(BANK_NETLIST)
	$(call synthesize,ibw_top,$(@D),constraints/ibw_top.func.sdc,$(RTL_FILES),$(TOP_SYNTH_SETTINGS))

# Cell count against OPEN_STRIPES, set by the IBW_OPEN_STRIPES define at both levels
STRIPE_COUNTS := 8 16 32
STRIPES_SETTING ?= defines=IBW_OPEN_STRIPES

cell-count: runs/cell_count.rst

$(SYNTH_DIR)/open_stripes_%/ibw_bank/ibw_bank.v: $(SYNTH_DIR)/open_stripes_%/ibw_bank/inputs.sha256
	$(call synthesize,ibw_bank,$(@D),constraints/ibw_bank.func.sdc,$(BANK_FILES),resets=rst_core_n $(STRIPES_SETTING)=$*)

$(SYNTH_DIR)/open_stripes_%/ibw_top/ibw_top.v: $(SYNTH_DIR)/open_stripes_%/ibw_top/inputs.sha256
	$(call synthesize,ibw_top,$(@D),constraints/ibw_top.func.sdc,$(RTL_FILES),$(TOP_SYNTH_SETTINGS) $(STRIPES_SETTING)=$*)

runs/cell_count.rst: scripts/cell_count.tcl $(foreach count,$(STRIPE_COUNTS),$(SYNTH_DIR)/open_stripes_$(count)/ibw_bank/ibw_bank.v $(SYNTH_DIR)/open_stripes_$(count)/ibw_top/ibw_top.v)
	tclsh scripts/cell_count.tcl $(SYNTH_DIR) $(STRIPE_COUNTS) > $@.new && mv $@.new $@
	@cat $@

# Lint
lint:
	verilator --lint-only -Wall --top-module ibw_top $(CELL_MODELS) $(MODEL_FILES) $(RTL_FILES)
	@echo "lint: PASS"

# Testbench in Verilator, one run for each plusargs entry of design.json
BENCH_DIR := $(BUILD)/bench

$(BENCH_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,design.json $(CELL_MODELS) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES),$(BENCH_TOP))

$(BENCH_DIR)/obj/V$(BENCH_TOP): $(BENCH_DIR)/inputs.sha256
	verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	  $(CELL_MODELS) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || { tail -20 $(BENCH_DIR)/build.log; exit 1; }

# $(1) command that runs one entry, with the plusargs appended; $(2) log folder
define bench_runs
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(2)/runs.txt
	@passed=0; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  $(1) $$args +period_ns=$(PERIOD_NS) > "$(2)/$$name.log" 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(grep "^BENCH" "$(2)/$$name.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$(2)/$$name.log"; then \
	    echo "PASS $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name (see $(2)/$$name.log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(2)/runs.txt; \
	echo "$$passed runs passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -gt 0 ]
endef

bench: $(BENCH_DIR)/obj/V$(BENCH_TOP)
	$(call bench_runs,$(BENCH_DIR)/obj/V$(BENCH_TOP),$(BENCH_DIR))

# Testbench in the simulator, as a second opinion in four states
SIM_DIR := $(BUILD)/sim

$(SIM_DIR)/inputs.sha256: FORCE
	$(call hash_inputs,design.json tools/tools.mk $(CELL_MODELS) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES),$(BENCH_TOP))

$(SIM_DIR)/results.txt: $(SIM_DIR)/inputs.sha256
	@printf '%s\n' $(CELL_MODELS) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/files.f
	$(call bench_runs,$(call simulator,$(BENCH_TOP),$(SIM_DIR)/files.f),$(SIM_DIR)) | tee $@.new
	@mv $@.new $@

sim: $(SIM_DIR)/results.txt

test: lint test-kit bench

# Equivalence of the placed partition with its RTL
# The layout flow stitches scan after global placement, so scan is held off and its outputs are compared by the flow's
# own chain test instead.
BANK_PLACED_NETLIST ?= $(LAYOUT_DIR)/ibw_bank/place.v
BANK_PLACED_DEF ?= $(LAYOUT_DIR)/ibw_bank/place.def
EQUIV_BANK_NETLIST ?= $(BANK_PLACED_NETLIST)

equiv-bank: $(EQUIV_BANK_NETLIST) | kit
	$(call equivalence,ibw_bank,$(BUILD)/equiv/ibw_bank,$(EQUIV_BANK_NETLIST),$(BANK_FILES),clk_core,scan_en,scan_out)

# Partition flow through global placement, with the DEF and netlist that the later steps read
place-bank: $(BANK_PLACED_DEF) $(BANK_PLACED_NETLIST)

# Top flow through placement, which needs the partition's views and so its whole layout
place-top: $(TOP_DIR)/place.def $(TOP_DIR)/place.v

# Sign-off runs of CI
SIGNOFF_CI_CHECKS := lock,design,bench,coverage,mutants
SIGNOFF_CI_CORES ?= 8

signoff-ci-bank:
	signoff run signoff/ibw_bank.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CI_CORES) --out $(BUILD)/signoff_ci/ibw_bank

signoff-ci-top:
	signoff run signoff/ibw_top.toml --only $(SIGNOFF_CI_CHECKS) -j $(SIGNOFF_CI_CORES) --out $(BUILD)/signoff_ci/ibw_top

early-bank: $(BANK_PLACED_DEF)
	signoff run signoff/ibw_bank.toml --early $(BANK_PLACED_DEF)

early-top: $(TOP_NETLIST)
	signoff run signoff/ibw_top.toml --early $(TOP_NETLIST)

# Whole sign-off, one level at a time, the partition first, then the top and the own checks
SIGNOFF_CORES ?= 8

signoff: synth layout
	@status=0; \
	signoff run signoff/ibw_bank.toml -j $(SIGNOFF_CORES) --record || status=1; \
	signoff run signoff/ibw_top.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Power and IR drop at the slow and fast corners, for the hand-off reports
CORNER_CONFIGS := ibw_bank_ss ibw_bank_ff ibw_top_ss ibw_top_ff

corner-reports:
	@for config in $(CORNER_CONFIGS); do \
	  signoff run signoff/$$config.toml --only power,ir -j $(SIGNOFF_CORES) --out $(BUILD)/signoff_corners/$$config || exit 1; \
	done

CI_STEPS := lint test-kit unit unit-bad xcheck signoff-ci-bank signoff-ci-top place-bank equiv-bank place-top \
  metal-test-synth metal-proof metal-proof-bad early-bank early-top check-floorplan check-floorplan-bad \
  check-spares-placed check-spares-bad vt-share-bad xcheck-bad xcheck-refusal-bad scan-shift-bad route-top metal-stop-bad

# Each step prints a line "ci time: STEP RESULT SECONDS s", and the run ends with the total
ci:
	@passed=0; failed=0; failures=""; times=""; begin=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=PASS; passed=$$((passed + 1)); \
	  else result=FAIL; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  line="ci time: $$step $$result $$(($$(date +%s) - start)) s"; echo "$$line"; times="$$times$$line\n"; \
	done; \
	echo "=== times"; printf "$$times"; echo "ci time: total $$(($$(date +%s) - begin)) s"; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

include scripts/checks.mk
include scripts/spares.mk
include tb/unit.mk
include tests/metal.mk
include flow/handoff.mk

# Small layout pictures for the README, made from the final layout's picture
PICTURE_WIDTH_ibw_bank := 300
PICTURE_WIDTH_ibw_top := 640
runs/%.png: $(LAYOUT_DIR)/%/final.png
	convert $< -resize $(PICTURE_WIDTH_$*)x -colors 64 $@

.PHONY: pictures
pictures: runs/ibw_bank.png runs/ibw_top.png
