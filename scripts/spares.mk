# Spare cell checks

SPARES_DIR = $(CHECKS_DIR)/spares
SPARE_LEFS = $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28,$(KIT_DIR)/lef/$(name).lef)
SPARE_LEFS_ibw_bank = $(SPARE_LEFS)
SPARE_LEFS_ibw_top = $(SPARE_LEFS) $(BANK_DIR)/abstract.lef

# Share of spares, group mix, regions, used spares and the farthest cell from a group
# $(1) level, $(2) stage
define check_spares
	@mkdir -p $(SPARES_DIR)
	$(PYTHON_EXE) scripts/check_spares.py $(LAYOUT_DIR)/$(1)/$(2).def --lef $(SPARE_LEFS_$(1)) \
	  > $(SPARES_DIR)/$(1)_$(2).log 2>&1; grep -v ": group " $(SPARES_DIR)/$(1)_$(2).log
	$(call expect_pass,$(SPARES_DIR)/$(1)_$(2).log,check spares $(1))
endef

.PHONY: check-spares check-spares-placed check-spares-bad

check-spares-placed: $(BANK_DIR)/place.odb $(TOP_DIR)/place.odb | kit
	$(call check_spares,ibw_bank,place)
	$(call check_spares,ibw_top,place)

check-spares: | kit
	$(call check_spares,ibw_bank,$(call final_stage,ibw_bank))
	$(call check_spares,ibw_top,$(call final_stage,ibw_top))

# The partition without its groups in the south third must fail on the distance, and so must the partition with
# the XOR2 of those groups in use, whose groups then hold no free XOR2
SPARES_BAD_BELOW := 45

check-spares-bad: $(BANK_DIR)/place.odb | kit
	@mkdir -p $(SPARES_DIR)
	awk -v below=$(SPARES_BAD_BELOW) -f tests/cases/spares_south_removed.awk \
	  $(BANK_DIR)/place.def $(BANK_DIR)/place.def > $(SPARES_DIR)/south_removed.def
	$(call expect_failure,$(PYTHON_EXE) scripts/check_spares.py $(SPARES_DIR)/south_removed.def --lef $(SPARE_LEFS_ibw_bank),$(SPARES_DIR)/bad.log,check-spares-bad,FAIL distance)
	$(PYTHON_EXE) tests/cases/spares_use.py $(BANK_DIR)/place.def $(SPARES_DIR)/south_xor_used.def \
	  --spares '_xor_0$$' --below $(SPARES_BAD_BELOW) --load 'INVx1_ASAP7_75t_R:A' > $(SPARES_DIR)/south_xor_used.log
	$(call expect_failure,$(PYTHON_EXE) scripts/check_spares.py $(SPARES_DIR)/south_xor_used.def --lef $(SPARE_LEFS_ibw_bank),$(SPARES_DIR)/bad_used.log,check-spares-bad used,FAIL distance xor2)
	@grep -q "PASS mix" $(SPARES_DIR)/bad_used.log || { echo "check-spares-bad used: FAIL, the used spares were not counted in the mix"; exit 1; }
	@echo "check-spares-bad used: $$(grep -c ': used spare_' $(SPARES_DIR)/bad_used.log) used spares reported apart"
