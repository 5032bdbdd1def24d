# Layout rules

LAYOUT_DIR ?= build/layout
KIT_DIR ?= build/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 4

# The placer takes OpenROAD's command line; tools/ names the one in use.
PNR ?= openroad
PNR_FLAGS ?= -exit -no_init -no_splash -threads $(LAYOUT_THREADS)
VIEWER ?= openroad

BANK_NETLIST ?= build/synth/ibw_bank/ibw_bank.v
BANK_SDC ?= constraints/ibw_bank.func.sdc
TOP_NETLIST ?= build/synth/ibw_top/ibw_top.v
TOP_SDC ?= constraints/ibw_top.func.sdc

BANK_DIR := $(LAYOUT_DIR)/ibw_bank
TOP_DIR := $(LAYOUT_DIR)/ibw_top
BANK_SETUP := flow/ibw_bank/setup.tcl flow/common/setup.tcl
TOP_SETUP := flow/ibw_top/setup.tcl flow/common/setup.tcl

# Run one stage script of one level
# $(1) level, $(2) stage, $(3) netlist, $(4) SDC
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)/logs
	LEVEL=$(1) RESULTS_DIR=$(LAYOUT_DIR)/$(1) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS) NETLIST=$(3) SDC_FILE=$(4) BANK_DIR=$(BANK_DIR) \
	$(PNR) $(PNR_FLAGS) -log $(LAYOUT_DIR)/$(1)/logs/$(2).log flow/$(1)/$(2).tcl
endef

# Partition
$(BANK_DIR)/floorplan.odb: flow/ibw_bank/floorplan.tcl flow/scan_swap.tcl $(BANK_SETUP) $(BANK_NETLIST) $(BANK_SDC)
	$(call layout_stage,ibw_bank,floorplan,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_DIR)/pdn.odb: flow/ibw_bank/pdn.tcl $(BANK_SETUP) $(BANK_DIR)/floorplan.odb
	$(call layout_stage,ibw_bank,pdn,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_DIR)/place.odb: flow/ibw_bank/place.tcl flow/scan_stitch.tcl $(BANK_SETUP) $(BANK_DIR)/pdn.odb
	$(call layout_stage,ibw_bank,place,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_DIR)/abstract.lef: flow/ibw_bank/abstract.tcl $(BANK_SETUP) $(BANK_DIR)/place.odb
	$(call layout_stage,ibw_bank,abstract,$(BANK_NETLIST),$(BANK_SDC))

# Top
$(TOP_DIR)/floorplan.odb: flow/ibw_top/floorplan.tcl flow/scan_swap.tcl $(TOP_SETUP) $(TOP_NETLIST) $(TOP_SDC) $(BANK_DIR)/abstract.lef
	$(call layout_stage,ibw_top,floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/pdn.odb: flow/ibw_top/pdn.tcl $(TOP_SETUP) $(TOP_DIR)/floorplan.odb
	$(call layout_stage,ibw_top,pdn,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/place.odb: flow/ibw_top/place.tcl flow/scan_stitch.tcl $(TOP_SETUP) $(TOP_DIR)/pdn.odb
	$(call layout_stage,ibw_top,place,$(TOP_NETLIST),$(TOP_SDC))

# Pictures
$(LAYOUT_DIR)/%/place.png: $(LAYOUT_DIR)/%/place.odb flow/common/picture.tcl
	LEVEL=$* RESULTS_DIR=$(LAYOUT_DIR)/$* KIT_DIR=$(KIT_DIR) BANK_DIR=$(BANK_DIR) QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -exit -no_init -no_splash flow/common/picture.tcl

# Floorplan and scan check
CHECK_FLOORPLAN = LEVEL=$(1) RESULTS_DIR=$(LAYOUT_DIR)/$(1) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BANK_DIR=$(BANK_DIR) CHECK_CASE=$(2) \
	$(VIEWER) -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: layout layout-bank layout-top layout-floorplan-bank layout-pictures layout-bumps \
	check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-bad

layout-floorplan-bank: $(BANK_DIR)/floorplan.odb
layout-bank: $(BANK_DIR)/place.odb $(BANK_DIR)/place.png
layout-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
layout: layout-bank layout-top
layout-pictures: $(BANK_DIR)/place.png $(TOP_DIR)/place.png

check-floorplan: check-floorplan-bank check-floorplan-top

check-floorplan-bank: $(BANK_DIR)/place.odb
	$(call CHECK_FLOORPLAN,ibw_bank,)

check-floorplan-top: $(TOP_DIR)/place.odb
	$(call CHECK_FLOORPLAN,ibw_top,)

# The bad case must fail, and on the items that it breaks
check-floorplan-bad: $(BANK_DIR)/place.odb
	@echo "check-floorplan-bad: expecting failures"
	@if $(call CHECK_FLOORPLAN,ibw_bank,tests/cases/floorplan_bad_bank.tcl) > $(BANK_DIR)/reports/check_bad.log 2>&1; then \
	  echo "check-floorplan-bad: FAIL, the bad case passed"; exit 1; fi
	@for item in orientation pin_side keepout chain_length; do \
	  grep -q "FAIL $$item" $(BANK_DIR)/reports/check_bad.log || { echo "check-floorplan-bad: FAIL, $$item not caught"; exit 1; }; \
	done
	@echo "check-floorplan-bad: PASS, the bad case failed as expected"

# Bump source points of the top
$(TOP_DIR)/power_sources.toml: flow/ibw_top/bumps.tcl $(TOP_DIR)/pdn.odb
	$(call layout_stage,ibw_top,bumps,$(TOP_NETLIST),$(TOP_SDC))

layout-bumps: $(TOP_DIR)/power_sources.toml
