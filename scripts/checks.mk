# Project checks beyond sign-off

CHECKS_DIR := $(BUILD)/checks
CHECK_LEVELS := ibw_bank ibw_top
PARTITIONS := u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7
CHECK_PNR_FLAGS := -exit -no_init -no_splash -threads $(TOOL_THREADS)

# Layout stage that the checks read: latest takes the furthest stage present
# Both levels' final database is their timing ECO's.
TOP_FINAL_STAGE := eco
TOP_FINAL_GDS = $(TOP_DIR)/final.gds
TOP_SIGNOFF_NAME := ibw_top
CHECK_STAGE ?= latest
CHECK_STAGES := eco final route groute cts place
final_stage = $(if $(filter ibw_top,$(1)),$(TOP_FINAL_STAGE),eco)
signoff_name = $(if $(filter ibw_top,$(1)),$(TOP_SIGNOFF_NAME),$(1))
check_file = $(if $(filter latest,$(CHECK_STAGE)),$(firstword $(wildcard $(addprefix $(LAYOUT_DIR)/$(1)/,$(addsuffix .$(2),$(CHECK_STAGES)))) $(LAYOUT_DIR)/$(1)/$(call final_stage,$(1)).$(2)),$(LAYOUT_DIR)/$(1)/$(CHECK_STAGE).$(2))

# $(1) log, $(2) name of the check: the log must hold the check's PASS line and no FAIL line
define expect_pass
	@grep -q "^$(2)[^:]*: PASS" $(1) && ! grep -q "^$(2)[^:]*: FAIL" $(1) || { echo "$(2): FAIL (see $(1))"; exit 1; }
endef

# $(1) command, $(2) log, $(3) name, $(4) pattern that the failure must show
define expect_failure
	@echo "$(3): expecting a failure"
	@if $(1) > $(2) 2>&1; then echo "$(3): FAIL, the bad case passed (see $(2))"; exit 1; fi
	@grep -q -- "$(4)" $(2) || { echo "$(3): FAIL, the bad case failed for another reason (see $(2))"; exit 1; }
	@grep -m 1 -- "$(4)" $(2)
	@echo "$(3): PASS, the bad case failed as expected"
endef

.PHONY: checks checks-bad final-stages vt-share vt-share-bad flat-timing flat-timing-slow flat-timing-fast flat-timing-bad \
	xcheck xcheck-netlist xcheck-bad xcheck-refusal-bad boundary-arrival boundary-arrival-bad scan-shift scan-shift-bank scan-shift-top scan-shift-bad hold-kinds hold-kinds-bad repaired-wires macro-count

checks: final-stages vt-share flat-timing xcheck scan-shift check-handoff check-spares
checks-bad: vt-share-bad flat-timing-bad xcheck-bad xcheck-refusal-bad scan-shift-bad check-handoff-bad hold-kinds-bad boundary-arrival-bad \
  check-spares-bad check-base-bad

# Stop when a level's final stage is missing, since the checks would then read an earlier one
final-stages:
	@for file in $(foreach level,$(CHECK_LEVELS),$(addprefix $(LAYOUT_DIR)/$(level)/$(call final_stage,$(level)).,def v spef)); do \
	  test -f $$file || { echo "final stages: FAIL, $$file is missing"; exit 1; }; \
	done
	@echo "final stages: PASS ($(foreach level,$(CHECK_LEVELS),$(level) $(call final_stage,$(level))))"

# Cell models for gate-level runs, one copy for each threshold voltage
# Drop the kit's models of the clock gate and tie cells, because the project's own models of those cells are read
# beside them.
CHECK_CELL_DIR := /opt/orfs/flow/platforms/asap7/verilog/stdcell
CHECK_CELL_MODELS := $(CHECKS_DIR)/models/asap7_cells.v

$(CHECK_CELL_MODELS): $(wildcard $(CHECK_CELL_DIR)/asap7sc7p5t_*.v)
	@mkdir -p $(@D)
	for vt in L R SL; do \
	  for file in $^; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; done; \
	done | sed '/^module \(ICGx1\|TIEHIx1\|TIELOx1\)_ASAP7_75t_R /,/^endmodule/d' > $@.new
	@mv $@.new $@

NETLIST_MODELS = $(CHECK_CELL_MODELS) $(CELL_MODELS) $(MODEL_FILES)

# SLVT share at each level
VT_LIMIT_PCT := 32
VT_DIR := $(CHECKS_DIR)/vt_share

vt-share:
	@mkdir -p $(VT_DIR)
	tclsh scripts/vt_share.tcl $(VT_LIMIT_PCT) $(foreach level,$(CHECK_LEVELS),$(level)=$(call check_file,$(level),v)) \
	  2>&1 | tee $(VT_DIR)/vt_share.log
	$(call expect_pass,$(VT_DIR)/vt_share.log,vt share)

vt-share-bad:
	@mkdir -p $(VT_DIR)
	$(call expect_failure,tclsh scripts/vt_share.tcl $(VT_LIMIT_PCT) case=tests/cases/vt_share_slvt.v,$(VT_DIR)/bad.log,vt-share-bad,over the limit)

# Flat timing across the hierarchy, one session a corner
# The parasitics come from the layout flow's extraction, or from a sign-off run with FLAT_SPEF_FROM=signoff.
# The top's SPEF is taken only beside its final netlist or an ECO's; before that the script estimates the top's wires.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_CORNERS := slow fast
FLAT_SPEF_FROM ?= layout
SIGNOFF_DIR ?= $(BUILD)/signoff
FLAT_SDC ?= constraints/ibw_top.func.sdc
FLAT_TOP_NETLIST ?= $(call check_file,ibw_top,v)
FLAT_TOP_DEF ?= $(call check_file,ibw_top,def)
FLAT_BANK_NETLIST ?= $(call check_file,ibw_bank,v)
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
flat_spef = $(if $(filter signoff,$(FLAT_SPEF_FROM)),$(SIGNOFF_DIR)/$(call signoff_name,$(1))/parasitics/$(call corner_tag,$(2)).spef,$(LAYOUT_DIR)/$(1)/$(call final_stage,$(1)).spef)
FLAT_TOP_SPEF ?= $(if $(filter %/$(TOP_FINAL_STAGE).v %/eco.v %/final.v,$(FLAT_TOP_NETLIST)),$(if $(filter signoff,$(FLAT_SPEF_FROM)),$(call flat_spef,ibw_top,$(1)),$(FLAT_TOP_NETLIST:.v=.spef)))
FLAT_BANK_SPEF ?= $(call flat_spef,ibw_bank,$(1))

# $(1) corner, $(2) output folder, $(3) SDC
flat_timing = mkdir -p $(2) && CORNER=$(1) KIT_DIR=$(KIT_DIR) OUT_DIR=$(2) SDC_FILE=$(3) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	TOP_SPEF=$(call FLAT_TOP_SPEF,$(1)) BANK_SPEF=$(call FLAT_BANK_SPEF,$(1)) \
	TOP_DEF=$(FLAT_TOP_DEF) BANK_DIR=$(BANK_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PARTITIONS="$(PARTITIONS)" \
	$(PNR) $(CHECK_PNR_FLAGS) -log $(2)/flat_timing.log scripts/flat_timing.tcl

flat-timing:
	@failed=0; for corner in $(FLAT_CORNERS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) flat-timing-$$corner || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -eq 0 ]; then echo "flat timing: PASS (every corner)"; else echo "flat timing: FAIL ($$failed corners)"; exit 1; fi

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%: | kit
	@echo "flat timing $*: $(FLAT_TOP_NETLIST) with $(FLAT_BANK_NETLIST) in $(PARTITIONS)"
	@$(call flat_timing,$*,$(FLAT_DIR)/$*,$(FLAT_SDC)) > /dev/null 2>&1; \
	  grep "^flat timing" $(FLAT_DIR)/$*/flat_timing.log
	$(call expect_pass,$(FLAT_DIR)/$*/flat_timing.log,flat timing $*)

# Earliest arrival at every partition input at the fast corner, against the copy's own registers
boundary-arrival: | kit
	@export FLAT_STEP=boundary; $(call flat_timing,fast,$(CHECKS_DIR)/boundary,$(FLAT_SDC)) > /dev/null 2>&1; \
	  grep "^flat timing" $(CHECKS_DIR)/boundary/flat_timing.log
	@test -s $(CHECKS_DIR)/boundary/boundary.csv || { echo "boundary arrival: FAIL (no table)"; exit 1; }
	$(PYTHON_EXE) scripts/boundary_budget.py $(CHECKS_DIR)/boundary/boundary.csv

# A table without arrivals must fail
boundary-arrival-bad:
	@mkdir -p $(CHECKS_DIR)/boundary_bad
	$(call expect_failure,$(PYTHON_EXE) scripts/boundary_budget.py tests/cases/boundary_empty.csv,$(CHECKS_DIR)/boundary_bad/run.log,boundary-arrival-bad,FAIL (empty table))

# A 500 ps core clock must fail setup by far more than the design misses it
FLAT_BAD_LINE := flat timing slow: FAIL (setup -

flat-timing-bad: | kit
	$(call expect_failure,$(call flat_timing,slow,$(FLAT_DIR)/bad,tests/cases/flat_timing_tight.sdc),$(FLAT_DIR)/bad/run.log,flat-timing-bad,$(FLAT_BAD_LINE))
	@awk '$$1 == "setup_slack_ps" { found = 1; exit !($$2 < -300) } END { if (!found) exit 1 }' $(FLAT_DIR)/bad/summary.txt \
	  || { echo "flat-timing-bad: FAIL, setup did not fall below -300 ps"; exit 1; }

# Four-state run from reset: no control output unknown once the resets have risen
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_BENCH := tests/xcheck/ibw_xcheck_tb.sv
XCHECK_TOP := ibw_xcheck_tb
XCHECK_TOP_NETLIST ?= $(TOP_NETLIST)
XCHECK_BANK_NETLIST ?= $(BANK_NETLIST)

# $(1) folder, $(2) files, $(3) further options
define xcheck_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) > $(1)/files.f
	$(call simulator,$(XCHECK_TOP),$(1)/files.f) $(3) > $(1)/sim.log 2>&1; status=$$?; \
	  grep "^xcheck" $(1)/sim.log; [ $$status -eq 0 ] || { echo "xcheck: FAIL (simulator exit $$status, see $(1)/sim.log)"; exit 1; }
	$(call expect_pass,$(1)/sim.log,xcheck)
endef

xcheck:
	$(call xcheck_run,$(XCHECK_DIR)/rtl,$(CELL_MODELS) $(MODEL_FILES) $(RTL_FILES) $(XCHECK_BENCH))

xcheck-netlist: $(CHECK_CELL_MODELS)
	$(call xcheck_run,$(XCHECK_DIR)/netlist,$(NETLIST_MODELS) $(XCHECK_BANK_NETLIST) $(XCHECK_TOP_NETLIST) $(XCHECK_BENCH),$(SIM_NETLIST_FLAGS))

# A reset synchronizer that never asserts leaves the registers unknown
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)/bad
	@printf '%s\n' $(CELL_MODELS) $(MODEL_FILES) $(subst rtl/ibw_reset_sync.sv,tests/cases/xcheck_reset_stuck.sv,$(RTL_FILES)) \
	  $(XCHECK_BENCH) > $(XCHECK_DIR)/bad/files.f
	$(call expect_failure,$(call simulator,$(XCHECK_TOP),$(XCHECK_DIR)/bad/files.f),$(XCHECK_DIR)/bad/sim.log,xcheck-bad,xcheck: FAIL)

# The control unit without the FAILED_BANK refusal must fail on the missing refusal
XCHECK_REFUSAL_DIR := $(XCHECK_DIR)/refusal_bad

xcheck-refusal-bad:
	@rm -rf $(XCHECK_REFUSAL_DIR) && mkdir -p $(XCHECK_REFUSAL_DIR)/rtl
	cp rtl/ibw_ctrl.sv $(XCHECK_REFUSAL_DIR)/rtl/
	patch -d $(XCHECK_REFUSAL_DIR) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < tests/faults/refusal_left_out.patch
	@printf '%s\n' $(CELL_MODELS) $(MODEL_FILES) $(subst rtl/ibw_ctrl.sv,$(XCHECK_REFUSAL_DIR)/rtl/ibw_ctrl.sv,$(RTL_FILES)) \
	  $(XCHECK_BENCH) > $(XCHECK_REFUSAL_DIR)/files.f
	$(call expect_failure,$(call simulator,$(XCHECK_TOP),$(XCHECK_REFUSAL_DIR)/files.f),$(XCHECK_REFUSAL_DIR)/sim.log,xcheck-refusal-bad,xcheck: FAIL .0 refusals)

# Scan shift through every chain of the latest netlists
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_BANK_NETLIST ?= $(call check_file,ibw_bank,v)
SCAN_TOP_NETLIST ?= $(call check_file,ibw_top,v)
SCAN_BANK_CHAINS ?= $(LAYOUT_DIR)/ibw_bank/scan_chains.txt
SCAN_TOP_CHAINS ?= $(LAYOUT_DIR)/ibw_top/scan_chains.txt

# $(1) folder, $(2) level, $(3) netlists, $(4) chain lists and partitions for scripts/scan_shift.tcl
define scan_run
	@mkdir -p $(1)
	@echo "scan shift $(2): $(3)"
	tclsh scripts/scan_shift.tcl $(2) $(lastword $(3)) $(4)
	@printf '%s\n' $(NETLIST_MODELS) $(3) $(1)/scan_tb.sv > $(1)/files.f
	$(call simulator,scan_tb,$(1)/files.f) $(SIM_NETLIST_FLAGS) > $(1)/sim.log 2>&1; status=$$?; \
	  grep "^scan shift" $(1)/sim.log | grep -v " edges$$"; \
	  [ $$status -eq 0 ] || { echo "scan shift $(2): FAIL (simulator exit $$status, see $(1)/sim.log)"; exit 1; }
	$(call expect_pass,$(1)/sim.log,scan shift $(2))
endef

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank: $(CHECK_CELL_MODELS)
	$(call scan_run,$(SCAN_DIR)/ibw_bank,ibw_bank,$(SCAN_BANK_NETLIST),$(SCAN_BANK_CHAINS) $(SCAN_DIR)/ibw_bank)

scan-shift-top: $(CHECK_CELL_MODELS)
	$(call scan_run,$(SCAN_DIR)/ibw_top,ibw_top,$(SCAN_BANK_NETLIST) $(SCAN_TOP_NETLIST),$(SCAN_TOP_CHAINS) $(SCAN_DIR)/ibw_top $(SCAN_BANK_CHAINS) "$(PARTITIONS)")

# A chain list one flop short on chain 2 must fail there
scan-shift-bad: $(CHECK_CELL_MODELS)
	@mkdir -p $(SCAN_DIR)/bad
	tclsh scripts/scan_shift.tcl ibw_bank $(SCAN_BANK_NETLIST) tests/cases/scan_chains_short.txt $(SCAN_DIR)/bad
	@printf '%s\n' $(NETLIST_MODELS) $(SCAN_BANK_NETLIST) $(SCAN_DIR)/bad/scan_tb.sv > $(SCAN_DIR)/bad/files.f
	$(call expect_failure,$(call simulator,scan_tb,$(SCAN_DIR)/bad/files.f) $(SIM_NETLIST_FLAGS),$(SCAN_DIR)/bad/sim.log,scan-shift-bad,ibw_bank chain 2 .* [1-9][0-9]* of 64 bits wrong)

# Layout reports: hold buffers by path kind, source and sink, and the longest repaired wires of the top
HOLD_STAGE ?= eco
HOLD_DIR := $(CHECKS_DIR)/hold_kinds

# $(1) level, $(2) stage
hold_kinds = LEVEL=$(1) RESULTS_DIR=$(LAYOUT_DIR)/$(1) STAGE=$(2) $(PNR) $(CHECK_PNR_FLAGS) scripts/hold_kinds.tcl

hold-kinds:
	@mkdir -p $(HOLD_DIR)
	@for level in $(CHECK_LEVELS); do \
	  $(call hold_kinds,$$level,$(HOLD_STAGE)) > $(HOLD_DIR)/$$level.log 2>&1; status=$$?; \
	  grep "^hold kinds" $(HOLD_DIR)/$$level.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^hold kinds $$level [^:]*: PASS" $(HOLD_DIR)/$$level.log; then \
	    echo "hold kinds $$level: FAIL (see $(HOLD_DIR)/$$level.log)"; exit 1; \
	  fi; \
	done

hold-kinds-bad:
	@mkdir -p $(HOLD_DIR)
	$(call expect_failure,$(call hold_kinds,ibw_bank,no_such_stage),$(HOLD_DIR)/bad.log,hold-kinds-bad,: FAIL .no database)

repaired-wires:
	@mkdir -p $(CHECKS_DIR)
	LAYOUT_DB=$(LAYOUT_DIR)/ibw_top/groute.odb KIT_DIR=$(KIT_DIR) REPORT_FILE=$(CHECKS_DIR)/repaired_wires.csv \
	$(PNR) $(CHECK_PNR_FLAGS) scripts/repaired_wires.tcl > $(CHECKS_DIR)/repaired_wires.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/repaired_wires.log; exit 1; }
	@sed -n '/the 20 longest/,$$p' $(CHECKS_DIR)/repaired_wires.log

# Macro instances of each level's final netlist, the withdrawn one included
macro-count:
	@$(foreach level,$(CHECK_LEVELS),for macro in $(MACROS) fakeram_256x128 ibw_bank; do \
	  count=$$(grep -c "^ *$$macro " $(LAYOUT_DIR)/$(level)/$(call final_stage,$(level)).v); \
	  echo "macro count: $(level) $$macro $$count"; \
	done;)

# Checksums of a release's layout, which a metal-only change holds its base to
# RELEASE_CHECKSUMS is written from the build in LAYOUT_DIR and committed with the release. The GDS files carry
# their write time, so each is summed over its records with the write times set to zero.
COMPARE_DIR := $(CHECKS_DIR)/compare_base
RELEASE_NAME := 1.8
RELEASE_CHECKSUMS ?= runs/release$(subst .,,$(RELEASE_NAME))_checksums.txt
build_commit = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain),-dirty)
RELEASE_TITLE = sha256 of release $(RELEASE_NAME)'s final layout files, both levels, from the build of commit \
  $(build_commit), written by make release-checksums (scripts/compare_builds.py)

# Copy a GDS with one box added on layer 19, for the bad cases; $(1) GDS, $(2) copy
add_gds_box = $(PYTHON_EXE) -c 'import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
  layout.top_cell().shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000)); layout.write(sys.argv[2])' $(1) $(2)

# Refuse a base whose files differ from a record; $(1) record, $(2) layout folder, this build's by default
check_base = $(PYTHON_EXE) scripts/compare_builds.py --check $(1) --base $(or $(2),$(LAYOUT_DIR))

.PHONY: release-checksums compare-base compare-base-bad check-base check-base-bad

release-checksums: final-stages $(BANK_DIR)/final.gds $(TOP_DIR)/final.gds $(BANK_VIEWS)
	$(PYTHON_EXE) scripts/compare_builds.py --record $(RELEASE_CHECKSUMS) --base $(LAYOUT_DIR) --title "$(RELEASE_TITLE)"

check-base:
	@test -n "$(METAL_BASE)" || { echo "check base: FAIL, give METAL_BASE=FILE, the checksums of the base"; exit 1; }
	$(call check_base,$(METAL_BASE))

# This build against a record of itself must pass, and must be refused with one byte of the top's DEF changed or
# with a box added to the partition's GDS
check-base-bad: final-stages $(BANK_DIR)/final.gds $(TOP_DIR)/final.gds $(BANK_VIEWS)
	@rm -rf $(COMPARE_DIR)/changed && mkdir -p $(COMPARE_DIR)/changed/ibw_top
	$(PYTHON_EXE) scripts/compare_builds.py --record $(COMPARE_DIR)/record.txt --base $(LAYOUT_DIR) \
	  --title "sha256 of the build in $(LAYOUT_DIR), for check-base-bad" > $(COMPARE_DIR)/record.log
	$(call check_base,$(COMPARE_DIR)/record.txt) > $(COMPARE_DIR)/unchanged.log 2>&1 \
	  || { cat $(COMPARE_DIR)/unchanged.log; echo "check-base-bad: FAIL, the build is refused against its own record"; exit 1; }
	@tail -n 1 $(COMPARE_DIR)/unchanged.log
	ln -s $(abspath $(BANK_DIR)) $(COMPARE_DIR)/changed/ibw_bank
	for file in $(abspath $(TOP_DIR))/eco.* $(abspath $(TOP_DIR))/final.gds; do ln -s $$file $(COMPARE_DIR)/changed/ibw_top/; done
	rm $(COMPARE_DIR)/changed/ibw_top/eco.def && cp $(TOP_DIR)/eco.def $(COMPARE_DIR)/changed/ibw_top/eco.def
	printf '7' | dd of=$(COMPARE_DIR)/changed/ibw_top/eco.def bs=1 seek=$$(($$(stat -c %s $(TOP_DIR)/eco.def) / 2)) conv=notrunc status=none
	@test "$$(cmp -l $(TOP_DIR)/eco.def $(COMPARE_DIR)/changed/ibw_top/eco.def | wc -l)" -eq 1 \
	  || { echo "check-base-bad: FAIL, the copy does not differ in exactly one byte"; exit 1; }
	$(call expect_failure,$(call check_base,$(COMPARE_DIR)/record.txt,$(COMPARE_DIR)/changed),$(COMPARE_DIR)/changed.log,check-base-bad,check base: FAIL ibw_top/eco.def: sha256)
	@rm -rf $(COMPARE_DIR)/changed_gds && mkdir -p $(COMPARE_DIR)/changed_gds/ibw_bank
	ln -s $(abspath $(TOP_DIR)) $(COMPARE_DIR)/changed_gds/ibw_top
	for file in $(abspath $(BANK_DIR))/*; do ln -s $$file $(COMPARE_DIR)/changed_gds/ibw_bank/; done
	rm $(COMPARE_DIR)/changed_gds/ibw_bank/final.gds
	$(call add_gds_box,$(BANK_DIR)/final.gds,$(COMPARE_DIR)/changed_gds/ibw_bank/final.gds)
	$(call expect_failure,$(call check_base,$(COMPARE_DIR)/record.txt,$(COMPARE_DIR)/changed_gds),$(COMPARE_DIR)/changed_gds.log,check-base-bad,check base: FAIL ibw_bank/final.gds: sha256)

# Equality of this build with another build of the same release, in its own checkout and build folder
# The other checkout is given as BASE_CHECKOUT, with its build folder inside it, or its layout folder as
# BASE_LAYOUT_DIR. The GDS files are compared by a layout XOR.
BASE_LAYOUT_DIR ?= $(if $(BASE_CHECKOUT),$(BASE_CHECKOUT)/build/layout)
BASE_TITLE = sha256 of the build of commit $(build_commit), then of the build in $(BASE_LAYOUT_DIR)$(if $(BASE_CHECKOUT), \
  at commit $(shell git -C $(BASE_CHECKOUT) rev-parse --short HEAD)), written by make compare-base (scripts/compare_builds.py)

compare-base:
	@test -n "$(BASE_LAYOUT_DIR)" || { echo "compare-base: FAIL, neither BASE_CHECKOUT nor BASE_LAYOUT_DIR is set"; exit 1; }
	@if [ -n "$(BASE_CHECKOUT)" ]; then \
	  [ -z "$$(git -C $(BASE_CHECKOUT) status --porcelain)" ] || { echo "compare-base: FAIL, $(BASE_CHECKOUT) has changes"; exit 1; }; \
	fi
	@mkdir -p $(COMPARE_DIR)
	$(PYTHON_EXE) scripts/compare_builds.py --base $(LAYOUT_DIR) --other $(BASE_LAYOUT_DIR) --out $(COMPARE_DIR)/checksums.txt \
	  --title "$(BASE_TITLE)"

# A partition with one DEF line and one GDS box added must fail on both
compare-base-bad: $(BANK_DIR)/final.gds $(BANK_VIEWS)
	@rm -rf $(COMPARE_DIR)/bad && mkdir -p $(COMPARE_DIR)/bad/ibw_bank
	cp $(addprefix $(BANK_DIR)/,eco.odb eco.def eco.v eco.spef abstract.lef $(notdir $(filter %.lib,$(BANK_VIEWS)))) $(COMPARE_DIR)/bad/ibw_bank/
	sed -i '0,/^COMPONENTS/s//# changed\nCOMPONENTS/' $(COMPARE_DIR)/bad/ibw_bank/eco.def
	$(call add_gds_box,$(BANK_DIR)/final.gds,$(COMPARE_DIR)/bad/ibw_bank/final.gds)
	$(call expect_failure,$(PYTHON_EXE) scripts/compare_builds.py --base $(LAYOUT_DIR) --other $(COMPARE_DIR)/bad --levels ibw_bank,$(COMPARE_DIR)/bad/run.log,compare-base-bad,FAIL ibw_bank/final.gds: XOR)
	@grep -q "FAIL ibw_bank/eco.def: DIFFERENT" $(COMPARE_DIR)/bad/run.log || { echo "compare-base-bad: FAIL, the DEF change was not caught"; exit 1; }
