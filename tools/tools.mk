# Team tools

TOOL_THREADS ?= 4

# Synthesis (gatesyn)
# $(1) top, $(2) output folder, $(3) SDC, $(4) RTL files, $(5) further settings of tools/synth.tcl
SYNTH_TOOL := gatesyn
define synthesize
	$(SYNTH_TOOL) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) "files=$(4)" threads=$(TOOL_THREADS) $(5) \
	  > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "^synthesis:\|FLOW-040" $(2)/synth.log
endef

# Simulator (poppy); the plusargs follow the command
# $(1) top, $(2) file list
SIM_TOOL := poppy
simulator = $(SIM_TOOL) sim -f $(2) --top $(1) --seed 1 --threads $(TOOL_THREADS)

# Router (laypnr, with OpenROAD's command line)
PNR := laypnr
OPENROAD_EXE := $(shell command -v laypnr)
PNR_SETTINGS := tools/router_settings.tcl

# Equivalence (eqcheck, against gatesyn's word-level reference)
# $(1) top, $(2) folder, $(3) netlist, $(4) RTL files, $(5) clocks, $(6) inputs held, $(7) scan outputs
EQUIV_TOOL := eqcheck
EQUIV_WALL_S ?= 1800
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(1) $(addprefix --lib ,$(KIT_SS_LIBS) $(KIT_MACRO_LIBS)) \
	  $(addprefix --remove-port ,$(7)) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1
	tclsh tools/strip_ports.tcl $(3) $(2)/in/net.v $(7)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(abspath $(KIT_SS_LIBS) $(KIT_MACRO_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  $(call equivalence_settings,$(5),$(6)) > $(2)/job.yaml
	$(call equivalence_run,$(1),$(2))
endef

# Equivalence of two netlists (eqcheck), with hardened partitions as black boxes given by their timing views
# Mode settled is used because, on a netlist that differs, mode replace names thousands of points that the change
# does not reach, and with the resets named it took 14 minutes to name the right registers. Settled names them in
# about 3 minutes. Both modes proved the metal edits in under 20 s. The diagnosis pairs registers that act alike in
# its runs by their order in the files, so both copies list their cells in name order (order_cells.tcl).
# $(1) top, $(2) folder, $(3) reference netlist, $(4) netlist, $(5) clocks, $(6) inputs held, $(7) scan outputs,
# $(8) timing views of the black boxes
define equivalence_netlists
	rm -rf $(2) && mkdir -p $(2)/in
	tclsh tools/strip_ports.tcl $(3) $(2)/in/ref.v $(7)
	tclsh tools/strip_ports.tcl $(4) $(2)/in/net.v $(7)
	tclsh tools/order_cells.tcl $(2)/in/ref.v $(2)/in/ref.v
	tclsh tools/order_cells.tcl $(2)/in/net.v $(2)/in/net.v
	printf '%s\n' \
	  "input_paths: ['in/ref.v', 'in/net.v']" \
	  "verilog_design1_top: $(1)" \
	  "verilog_design2_top: $(1)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(abspath $(KIT_SS_LIBS) $(KIT_MACRO_LIBS) $(8)))]" \
	  "mode: settled" \
	  "golden_x: free" \
	  $(call equivalence_settings,$(5),$(6)) > $(2)/job.yaml
	$(call equivalence_run,$(1),$(2))
endef

# Job lines that both kinds share: $(1) clocks, $(2) inputs held
equivalence_settings = "clock: [$(subst $(space),$(comma) ,$(1))]" \
	"constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(foreach input,$(2),$(input)=0)))}" \
	$(if $(word 2,$(1)),"control_rule: off") "threads: $(TOOL_THREADS)" "budget_wall_s: $(EQUIV_WALL_S)" \
	"report_json: report.json" "log_file: eqcheck.log"

# Run a job in the real folder behind $(2), and show its verdict and what it names as differing
# $(1) top, $(2) folder
define equivalence_run
	cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep "diagnosis: \|Verdict: " run.log; [ $$status -eq 0 ] || { echo "equivalence: FAIL ($(1), exit $$status)"; exit 1; }
	@echo "equivalence: PASS ($(1))"
endef

# Lines of a run on a netlist that differs, for bad cases
# A difference that needs a long sequence of inputs ends as no answer (exit 2) with no relation between the
# registers; a verdict of exit 1 is a difference shown by a trace. The differing points are named when the run
# reaches them, which it did not in one of five runs on a loaded machine.
EQUIV_DIFFERENCE_VERDICT := Verdict: [A-Z -]* (exit \(1)\|2): no-proof\)

# Hold every point that a run names as differing to the given registers, by RTL name with any synthesis suffix
# $(1) folder of the run, $(2) RTL names of the registers
equivalence_points = python3 tools/differing_points.py --report $(1)/report.json $(addprefix --register ,$(2))

comma := ,
space := $(empty) $(empty)

# Installed tools that the flow calls
TEAM_TOOLS := $(SYNTH_TOOL) $(PNR) $(SIM_TOOL) $(EQUIV_TOOL) signoff sta verilator
.PHONY: check-tools
check-tools:
	@for tool in $(TEAM_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "check-tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "check-tools: all present"

# Simulator options for netlists: cell models run without their timing checks and path delays
SIM_NETLIST_FLAGS := -nospecify
