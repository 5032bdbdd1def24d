# Hand-off views

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LEVELS := ibw_bank ibw_top
TOP_WORK = $(HANDOFF_WORK)/ibw_top


# Write the commit of the checkout, marked dirty when any file differs from it or is new
commit_stamp = { git rev-parse HEAD | tr -d '\n'; if [ -n "$$(git status --porcelain)" ]; then echo -dirty; else echo; fi; } > $(1)

handoff_hash = $(patsubst $(HANDOFF_DIR)/%,$(HANDOFF_WORK)/hash/%.sha256,$(1))

# Copy one file into the hand-off when its content changes
# $(1) hand-off file, $(2) file that it is copied from
define handoff_copy
$(call handoff_hash,$(1)): $(2) FORCE
	$$(call stage_hash,$(2),handoff)

$(1): $(call handoff_hash,$(1))
	@mkdir -p $$(@D)
	cp $(2) $$@.new
	@mv $$@.new $$@
	@$$(call commit_stamp,$$<.commit)
endef

# Top views from the final database, written in a folder of their own
# $(1) script, $(2) log name, $(3) further variables, $(4) script shared by the levels
define handoff_stage
	@mkdir -p $(TOP_WORK)/logs
	LEVEL=ibw_top RESULTS_DIR=$(TOP_WORK) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK_DIR) \
	DATABASE=$(TOP_DIR)/$(TOP_FINAL_STAGE).odb SPEF_FILE=$(TOP_DIR)/$(TOP_FINAL_STAGE).spef $(3) \
	$(PNR) $(PNR_FLAGS) -threads $(LAYOUT_THREADS) -log $(TOP_WORK)/logs/$(2).log $(or $(4),flow/ibw_top/$(1).tcl)
endef

$(TOP_WORK)/hash/abstract.sha256: flow/ibw_top/abstract.tcl $(TOP_SETUP) $(TOP_DIR)/$(TOP_FINAL_STAGE).odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top abstract)

$(TOP_WORK)/abstract.lef: $(TOP_WORK)/hash/abstract.sha256
	$(call handoff_stage,abstract,abstract)

$(TOP_WORK)/hash/views_%.sha256: flow/common/views.tcl $(TOP_COMMON) $(TOP_DIR)/$(TOP_FINAL_STAGE).odb \
  $(TOP_DIR)/$(TOP_FINAL_STAGE).spef FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top views $*)

.PRECIOUS: $(TOP_WORK)/hash/views_%.sha256

$(TOP_WORK)/ibw_top_%.lib: $(TOP_WORK)/hash/views_%.sha256
	$(call handoff_stage,views,views_$*,CORNER=$*,flow/common/views.tcl)

# What each level hands off, and where it comes from
# The kit's extraction rules hold a single model, which the flow and sign-off read at every corner, so the
# slow corner's maximum and the fast corner's minimum RC are one extraction.
HANDOFF_SOURCES_ibw_bank := \
  ibw_bank.gds=$(BANK_DIR)/final.gds \
  ibw_bank.lef=$(BANK_DIR)/abstract.lef \
  $(foreach corner,$(CORNERS),ibw_bank_$(corner).lib=$(BANK_DIR)/ibw_bank_$(corner).lib) \
  ibw_bank.v=$(BANK_DIR)/eco.v \
  ibw_bank_slow_max.spef=$(BANK_DIR)/eco.spef \
  ibw_bank_fast_min.spef=$(BANK_DIR)/eco.spef \
  $(foreach file,ibw_bank.func.sdc ibw_bank.shift.sdc ibw_bank.sdc,sdc/$(file)=constraints/$(file))

HANDOFF_SOURCES_ibw_top := \
  ibw_top.gds=$(TOP_DIR)/$(TOP_FINAL_STAGE).gds \
  ibw_top.lef=$(TOP_WORK)/abstract.lef \
  $(foreach corner,$(CORNERS),ibw_top_$(corner).lib=$(TOP_WORK)/ibw_top_$(corner).lib) \
  ibw_top.v=$(TOP_DIR)/$(TOP_FINAL_STAGE).v \
  ibw_top_slow_max.spef=$(TOP_DIR)/$(TOP_FINAL_STAGE).spef \
  ibw_top_fast_min.spef=$(TOP_DIR)/$(TOP_FINAL_STAGE).spef \
  $(foreach file,ibw_top.func.sdc ibw_top.shift.sdc ibw_top.sdc,sdc/$(file)=constraints/$(file))

$(foreach level,$(HANDOFF_LEVELS),$(foreach pair,$(HANDOFF_SOURCES_$(level)), \
  $(eval $(call handoff_copy,$(HANDOFF_DIR)/$(level)/$(word 1,$(subst =, ,$(pair))),$(word 2,$(subst =, ,$(pair)))))))

handoff_files = $(foreach pair,$(HANDOFF_SOURCES_$(1)),$(word 1,$(subst =, ,$(pair))))

# Manifest: each file with its size, checksum and the commit that wrote it
# $(1) level
define handoff_manifest
$(HANDOFF_DIR)/$(1)/MANIFEST: $(addprefix $(HANDOFF_DIR)/$(1)/,$(call handoff_files,$(1)))
	@echo "handoff: $(1) manifest"
	@{ echo "# file bytes sha256 commit"; \
	  for file in $(call handoff_files,$(1)); do \
	    echo "$$$$file $$$$(stat -c %s $$(@D)/$$$$file) $$$$(sha256sum < $$(@D)/$$$$file | cut -d' ' -f1) $$$$(cat $(HANDOFF_WORK)/hash/$(1)/$$$$file.sha256.commit)"; \
	  done; } > $$@.new
	@mv $$@.new $$@
	@cat $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(level))))

.PHONY: handoff handoff-bank handoff-top check-handoff check-handoff-bad

handoff: handoff-bank handoff-top
handoff-bank: $(HANDOFF_DIR)/ibw_bank/MANIFEST
handoff-top: $(HANDOFF_DIR)/ibw_top/MANIFEST

# Consistency of the views with each other and with the layout
# The reference timing is the flow's own, of the same database at each corner.
VIEWS_TOLERANCE_PS := 3
VIEWS_CHECK_DIR = $(HANDOFF_WORK)/check

# $(1) level, $(2) layout stage, $(3) further options
check_views = LEVEL=$(1) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_THREADS=$(LAYOUT_THREADS) \
	BANK_DIR=$(BANK_DIR) SDC_FILE=constraints/$(1).func.sdc \
	$(PYTHON_EXE) scripts/check_views.py --level $(1) --views $(HANDOFF_DIR)/$(1) \
	  --def $(LAYOUT_DIR)/$(1)/$(2).def --database $(LAYOUT_DIR)/$(1)/$(2).odb --spef $(LAYOUT_DIR)/$(1)/$(2).spef \
	  --tech-lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --timer "$(PNR) $(PNR_FLAGS) -threads $(LAYOUT_THREADS)" --setup flow/$(1)/setup.tcl --tolerance $(VIEWS_TOLERANCE_PS) \
	  --work $(VIEWS_CHECK_DIR)/$(1) $(3)

check-handoff: handoff
	@status=0; \
	$(call check_views,ibw_bank,eco,--manifest) || status=1; \
	$(call check_views,ibw_top,$(TOP_FINAL_STAGE),--manifest) || status=1; \
	if [ $$status -eq 0 ]; then echo "check-handoff: PASS"; else echo "check-handoff: FAIL"; exit 1; fi

# Bad views, each made from the partition's real ones, must fail on the item that they break
VIEWS_BAD_DIR = $(VIEWS_CHECK_DIR)/bad
BANK_HANDOFF = $(HANDOFF_DIR)/ibw_bank

check-handoff-bad: handoff-bank
	@mkdir -p $(VIEWS_BAD_DIR)
	awk -f tests/cases/views_pin_missing.awk $(BANK_HANDOFF)/ibw_bank.lef > $(VIEWS_BAD_DIR)/pin_missing.lef
	$(call expect_failure,$(call check_views,ibw_bank,eco,--lef $(VIEWS_BAD_DIR)/pin_missing.lef),$(VIEWS_BAD_DIR)/pin_missing.log,check-handoff-bad pin missing,FAIL pins lef-def: cmd_fl_valid)
	awk -f tests/cases/views_outline_shifted.awk $(BANK_HANDOFF)/ibw_bank.lef > $(VIEWS_BAD_DIR)/outline_shifted.lef
	$(call expect_failure,$(call check_views,ibw_bank,eco,--lef $(VIEWS_BAD_DIR)/outline_shifted.lef),$(VIEWS_BAD_DIR)/outline_shifted.log,check-handoff-bad outline shifted,FAIL pins lef-def: .* shapes differ)
	awk -f tests/cases/views_wrong_corner.awk $(BANK_HANDOFF)/ibw_bank_slow.lib > $(VIEWS_BAD_DIR)/ibw_bank_fast.lib
	$(call expect_failure,$(call check_views,ibw_bank,eco,--lib fast=$(VIEWS_BAD_DIR)/ibw_bank_fast.lib),$(VIEWS_BAD_DIR)/wrong_corner.log,check-handoff-bad wrong corner,FAIL timing fast)
