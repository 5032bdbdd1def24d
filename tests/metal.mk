# Test change of the metal-only stage: minor revision 0x08 to 0x04

# The patch applies to a copy of the RTL, whose synthesis with the top's settings is the proof's reference. The
# edit file finds its loads and registers by query, since synthesized names change with every synthesis. The
# change moves two bits so that the bad case below keeps one edit, because the resolver refuses an empty file.
METAL_TEST_DIR := $(BUILD)/metal_test
METAL_TEST_PATCH := tests/cases/revision_04.patch
METAL_TEST_EDITS := tests/cases/revision_04_edits.txt
METAL_TEST_RTL := $(addprefix $(METAL_TEST_DIR)/,$(RTL_FILES))
METAL_TEST_NETLIST := $(METAL_TEST_DIR)/synth/ibw_top.v

# Patch a copy of the RTL, laid anew whenever the patch or a copied file changes
$(METAL_TEST_DIR)/sources.sha256: FORCE
	$(call hash_inputs,$(METAL_TEST_PATCH) $(RTL_FILES),metal test sources)

$(METAL_TEST_DIR)/sources.done: $(METAL_TEST_DIR)/sources.sha256
	rm -rf $(METAL_TEST_DIR)/rtl && mkdir -p $(METAL_TEST_DIR)/rtl
	cp $(RTL_FILES) $(METAL_TEST_DIR)/rtl/
	patch -d $(METAL_TEST_DIR) -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(METAL_TEST_PATCH) \
	  || { echo "metal test: $(METAL_TEST_PATCH) does not apply"; exit 1; }
	touch $@

# Synthesize the copy with the top's settings, the partition a black box
$(METAL_TEST_DIR)/synth/inputs.sha256: $(METAL_TEST_DIR)/sources.done FORCE | kit
	$(call hash_inputs,$(METAL_TEST_RTL) constraints/ibw_top.sdc constraints/ibw_top.func.sdc tools/synth.tcl $(KIT_STAMP) $(BANK_TIMING_LIB),ibw_top $(TOP_SYNTH_SETTINGS))

$(METAL_TEST_NETLIST): $(METAL_TEST_DIR)/synth/inputs.sha256 | $(BANK_NETLIST)
	$(call synthesize,ibw_top,$(@D),constraints/ibw_top.func.sdc,$(METAL_TEST_RTL),$(TOP_SYNTH_SETTINGS))

.PHONY: metal-test-synth metal-proof metal-proof-bad route-top metal-stop-bad

metal-test-synth: $(METAL_TEST_NETLIST)

# Edits proved on the placed top
# CI lays the top out only to placement. The edits are resolved in the placed netlist and made on a copy of it,
# which is proved equal to the test change's synthesis, with each partition a black box given by its slow view.
METAL_PROOF_DIR := $(CHECKS_DIR)/metal_proof
METAL_PROOF_INPUTS = $(TOP_DIR)/place.v $(TOP_DIR)/place.def $(METAL_TEST_NETLIST) $(BANK_DIR)/ibw_bank_slow.lib \
  $(BANK_DIR)/abstract.lef
METAL_PROOF_WALL_S := 600

# $(1) edit file, $(2) folder
define metal_proof
	@mkdir -p $(2)
	$(PYTHON_EXE) scripts/metal_edits.py --edits $(1) --netlist $(TOP_DIR)/place.v --def $(TOP_DIR)/place.def \
	  $(addprefix --lef ,$(METAL_LEFS)) --out $(2)/edits.txt --apply-to $(2)/place_edited.v > $(2)/edits.log 2>&1; \
	  status=$$?; grep "^metal edits" $(2)/edits.log; exit $$status
	$(call equivalence_netlists,ibw_top,$(2)/equiv,$(METAL_TEST_NETLIST),$(2)/place_edited.v,clk_core clk_rx,scan_en,scan_out,$(BANK_DIR)/ibw_bank_slow.lib)
endef

metal-proof: EQUIV_WALL_S := $(METAL_PROOF_WALL_S)
metal-proof: $(METAL_PROOF_INPUTS) | kit
	$(call metal_proof,$(METAL_TEST_EDITS),$(METAL_PROOF_DIR))

# The same proof with bit 3's edits left out must fail
# The copy drops exactly the line of bit 3's tie. The run must end in the checker's verdict of a difference, not in
# a refusal or a spent budget, and every point that it names as differing must be the register that captures
# bit 3 of the read value, found by its RTL name.
METAL_PROOF_BAD_DIR := $(CHECKS_DIR)/metal_proof_bad
METAL_PROOF_BAD_LINE := u_ctrl.u_revision.tie_high_3 H to
METAL_PROOF_BAD_EDITS := $(METAL_PROOF_BAD_DIR)/edits_short.txt
METAL_PROOF_BAD_LOG := $(METAL_PROOF_BAD_DIR)/run.log
METAL_PROOF_BAD_POINT := u_ctrl.ack_value[3]

metal-proof-bad: $(METAL_PROOF_INPUTS) | kit
	@rm -rf $(METAL_PROOF_BAD_DIR) && mkdir -p $(METAL_PROOF_BAD_DIR)
	grep -v -F "$(METAL_PROOF_BAD_LINE)" $(METAL_TEST_EDITS) > $(METAL_PROOF_BAD_EDITS); test $$? -le 1
	@test $$(diff $(METAL_TEST_EDITS) $(METAL_PROOF_BAD_EDITS) | grep -c '^<') -eq 1 \
	  || { echo "metal-proof-bad: FAIL, the copy does not leave out exactly one line"; exit 1; }
	@echo "metal-proof-bad: left out: $$(diff $(METAL_TEST_EDITS) $(METAL_PROOF_BAD_EDITS) | sed -n 's/^< //p')"
	$(call expect_failure,$(MAKE) --no-print-directory metal-proof METAL_TEST_EDITS=$(METAL_PROOF_BAD_EDITS) \
	  METAL_PROOF_DIR=$(METAL_PROOF_BAD_DIR)/proof,$(METAL_PROOF_BAD_LOG),metal-proof-bad,$(EQUIV_DIFFERENCE_VERDICT))
	@$(call equivalence_points,$(METAL_PROOF_BAD_DIR)/proof/equiv,$(METAL_PROOF_BAD_POINT))

# An edit that cuts a pin off a net with wire above M4 must stop the stage before any change
# The stage runs in a scratch folder that links the routed top's database, which route-top builds through the top's
# timing ECO.
route-top: $(TOP_DIR)/eco.odb

METAL_BAD_DIR := $(BUILD)/checks/metal_stop_bad
METAL_BAD_EDITS := tests/cases/metal_edit_above_m4.txt

metal-stop-bad: $(TOP_DIR)/eco.odb $(BANK_DIR)/abstract.lef
	@rm -rf $(METAL_BAD_DIR) && mkdir -p $(METAL_BAD_DIR)/logs
	ln -s $(abspath $(TOP_DIR))/eco.odb $(METAL_BAD_DIR)/eco.odb
	$(PYTHON_EXE) scripts/metal_edits.py --edits $(METAL_BAD_EDITS) --netlist $(TOP_DIR)/eco.v --def $(TOP_DIR)/eco.def \
	  $(addprefix --lef ,$(METAL_LEFS)) --out $(METAL_BAD_DIR)/edits.txt
	$(call expect_failure,$(METAL_BAD_RUN),$(METAL_BAD_DIR)/run.log,metal-stop-bad,metal stops before the edits)
	@if [ -e $(METAL_BAD_DIR)/metal.odb ]; then echo "metal-stop-bad: FAIL, the stage wrote a database"; exit 1; fi

METAL_BAD_RUN = LEVEL=ibw_top RESULTS_DIR=$(METAL_BAD_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS_ibw_top) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
	METAL_RESOLVED=$(METAL_BAD_DIR)/edits.txt $(PNR) $(PNR_FLAGS) -threads $(LAYOUT_THREADS_ibw_top) flow/ibw_top/metal.tcl
