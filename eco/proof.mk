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
# The copy drops exactly one line. The run must end in a difference or in no relation between the registers, not in a
# refusal or a spent budget, and where it names the points that differ they must be u_ctrl's acknowledgement
# registers. The difference needs a marked bank and a control frame, so no trace is expected.
METAL_PROOF_BAD_DIR := $(CHECKS_DIR)/metal_proof_bad
METAL_PROOF_BAD_LOAD := _49231_
METAL_PROOF_BAD_EDITS := $(METAL_PROOF_BAD_DIR)/edits_short.txt
METAL_PROOF_BAD_LOG := $(METAL_PROOF_BAD_DIR)/run.log

metal-proof-bad: $(METAL_PROOF_INPUTS) | kit
	@rm -rf $(METAL_PROOF_BAD_DIR) && mkdir -p $(METAL_PROOF_BAD_DIR)
	awk -v load=$(METAL_PROOF_BAD_LOAD) '$$1 == load && !dropped { dropped = 1; next } { print }' $(METAL_EDITS) \
	  > $(METAL_PROOF_BAD_EDITS)
	@test $$(diff $(METAL_EDITS) $(METAL_PROOF_BAD_EDITS) | grep -c '^<') -eq 1 \
	  || { echo "metal-proof-bad: FAIL, the copy does not leave out exactly one line"; exit 1; }
	@echo "metal-proof-bad: left out: $$(grep -m 1 '^$(METAL_PROOF_BAD_LOAD) ' $(METAL_EDITS))"
	$(call expect_failure,$(MAKE) --no-print-directory metal-proof METAL_EDITS=$(METAL_PROOF_BAD_EDITS) \
	  METAL_PROOF_DIR=$(METAL_PROOF_BAD_DIR)/proof,$(METAL_PROOF_BAD_LOG),metal-proof-bad,$(EQUIV_DIFFERENCE_VERDICT))
	@points=$$(grep -m 1 "$(EQUIV_DIFFERING_POINTS)" $(METAL_PROOF_BAD_LOG)); \
	if [ -z "$$points" ]; then echo "metal-proof-bad: no differing point was named in this run"; \
	elif echo "$$points" | grep -q "$(EQUIV_DIFFERING_POINTS) u_ctrl\.ack_"; then echo "$$points"; \
	else echo "$$points"; echo "metal-proof-bad: FAIL, the points named are not u_ctrl's acknowledgement registers"; exit 1; fi
