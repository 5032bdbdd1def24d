# Metal edits proved on the placed top

# CI lays the top out only to placement. The placed netlist holds the synthesized gates, the spares and the
# revision ties that the edit file names, so the edits are made on it and the result is proved equal to the
# patched synthesis, with each partition a black box given by its slow timing view.
METAL_PROOF_DIR := $(CHECKS_DIR)/metal_proof
METAL_PROOF_INPUTS = $(TOP_DIR)/place.v $(TOP_DIR)/place.def $(ECO_NETLIST) $(BANK_DIR)/ibw_bank_slow.lib
METAL_PROOF_WALL_S := 600

# $(1) edit file, $(2) folder
define metal_proof
	@mkdir -p $(2)
	$(PYTHON_EXE) scripts/metal_edits.py --edits $(1) --netlist $(TOP_DIR)/place.v --def $(TOP_DIR)/place.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --out $(2)/edits.txt --apply-to $(2)/place_edited.v > $(2)/edits.log 2>&1; \
	  status=$$?; grep "^metal edits" $(2)/edits.log; exit $$status
	$(call equivalence_netlists,ibw_top,$(2)/equiv,$(ECO_NETLIST),$(2)/place_edited.v,clk_core clk_rx,scan_en,scan_out,$(BANK_DIR)/ibw_bank_slow.lib)
endef

.PHONY: metal-proof metal-proof-bad

metal-proof: EQUIV_WALL_S := $(METAL_PROOF_WALL_S)
metal-proof: $(METAL_PROOF_INPUTS) | kit
	$(call metal_proof,$(METAL_EDITS),$(METAL_PROOF_DIR))

# The same proof with the line that joins the spare NAND2 to its load left out must fail
# The copy drops exactly one line. The equivalence tool ends such a run without an answer and without a trace,
# because the difference needs a marked bank and a control frame, so the check also asks that the points named as
# differing begin with the acknowledgement registers of u_ctrl, which a run that cannot answer at all would not name.
METAL_PROOF_BAD_DIR := $(CHECKS_DIR)/metal_proof_bad
METAL_PROOF_BAD_LOAD := _49231_
METAL_PROOF_BAD_EDITS := $(METAL_PROOF_BAD_DIR)/edits_short.txt
METAL_PROOF_BAD_POINT := $(EQUIV_DIFFERING_POINTS) u_ctrl\.ack_

metal-proof-bad: $(METAL_PROOF_INPUTS) | kit
	@rm -rf $(METAL_PROOF_BAD_DIR) && mkdir -p $(METAL_PROOF_BAD_DIR)
	awk -v load=$(METAL_PROOF_BAD_LOAD) '$$1 == load && !dropped { dropped = 1; next } { print }' $(METAL_EDITS) \
	  > $(METAL_PROOF_BAD_EDITS)
	@test $$(diff $(METAL_EDITS) $(METAL_PROOF_BAD_EDITS) | grep -c '^<') -eq 1 \
	  || { echo "metal-proof-bad: FAIL, the copy does not leave out exactly one line"; exit 1; }
	@echo "metal-proof-bad: left out: $$(grep -m 1 '^$(METAL_PROOF_BAD_LOAD) ' $(METAL_EDITS))"
	$(call expect_failure,$(MAKE) --no-print-directory metal-proof METAL_EDITS=$(METAL_PROOF_BAD_EDITS) \
	  METAL_PROOF_DIR=$(METAL_PROOF_BAD_DIR)/proof,$(METAL_PROOF_BAD_DIR)/run.log,metal-proof-bad,$(METAL_PROOF_BAD_POINT))
	@grep -m 1 "^equivalence: FAIL" $(METAL_PROOF_BAD_DIR)/run.log
