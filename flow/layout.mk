# Layout rules

LAYOUT_DIR ?= build/layout
KIT_DIR ?= build/kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_THREADS ?= 4

# Threads of each level's stages, pinned because the placer and router give other results at another count
LAYOUT_THREADS_ibw_bank ?= 6
LAYOUT_THREADS_ibw_top ?= 8

# The placer takes OpenROAD's command line; tools/ names the one in use.
PNR ?= openroad
PNR_FLAGS ?= -exit -no_init -no_splash
VIEWER ?= openroad
PYTHON_EXE ?= python3

BANK_NETLIST ?= build/synth/ibw_bank/ibw_bank.v
BANK_SDC ?= constraints/ibw_bank.func.sdc
TOP_NETLIST ?= build/synth/ibw_top/ibw_top.v
TOP_SDC ?= constraints/ibw_top.func.sdc

BANK_DIR := $(LAYOUT_DIR)/ibw_bank
TOP_DIR := $(LAYOUT_DIR)/ibw_top
BANK_SETUP := flow/ibw_bank/setup.tcl flow/common/setup.tcl
TOP_SETUP := flow/ibw_top/setup.tcl flow/common/setup.tcl
CORNERS := slow typical fast
BANK_VIEWS := $(BANK_DIR)/abstract.lef $(foreach corner,$(CORNERS),$(BANK_DIR)/ibw_bank_$(corner).lib)

# Files that every stage reads besides its own
KIT_FILES := $(KIT_DIR)/inputs.sha256 flow/common/rc.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl
BANK_COMMON := $(BANK_SETUP) $(BANK_SDC) constraints/ibw_bank.sdc /opt/signoff/sdc.tcl $(KIT_FILES) $(PNR_SETTINGS)
TOP_COMMON := $(TOP_SETUP) $(TOP_SDC) constraints/ibw_top.sdc /opt/signoff/sdc.tcl $(KIT_FILES) $(PNR_SETTINGS) $(BANK_VIEWS)
GDS_FILES := flow/common/merge_gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*.gds)

# Rewrite a stage's hash file only when the content of its inputs changes
# A stage is redone when its hash file is newer than its result, so a checkout laid anew, with new
# dates on every script, redoes nothing. $(1) input files, $(2) settings that also select the result
define stage_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@:.sha256=): inputs changed"; fi
endef

# Run one stage script of one level
# $(1) level, $(2) stage, $(3) netlist, $(4) SDC, $(5) further variables, $(6) script shared by the levels
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/$(1)/logs
	LEVEL=$(1) RESULTS_DIR=$(LAYOUT_DIR)/$(1) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS_$(1)) NETLIST=$(3) SDC_FILE=$(4) BANK_DIR=$(BANK_DIR) PNR_SETTINGS=$(PNR_SETTINGS) $(5) \
	$(PNR) $(PNR_FLAGS) -threads $(LAYOUT_THREADS_$(1)) -log $(LAYOUT_DIR)/$(1)/logs/$(2)$(if $(5),_$(lastword $(subst =, ,$(5)))).log \
	$(or $(6),flow/$(1)/$(2).tcl)
endef

# Partition
BANK_HASH := $(BANK_DIR)/hash

$(BANK_HASH)/floorplan.sha256: flow/ibw_bank/floorplan.tcl flow/scan_swap.tcl $(BANK_COMMON) $(BANK_NETLIST) FORCE | kit
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank floorplan)

$(BANK_DIR)/floorplan.odb: $(BANK_HASH)/floorplan.sha256
	$(call layout_stage,ibw_bank,floorplan,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_HASH)/pdn.sha256: flow/ibw_bank/pdn.tcl $(BANK_COMMON) $(BANK_DIR)/floorplan.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank pdn)

$(BANK_DIR)/pdn.odb: $(BANK_HASH)/pdn.sha256
	$(call layout_stage,ibw_bank,pdn,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_HASH)/place.sha256: flow/ibw_bank/place.tcl flow/common/spares.tcl flow/scan_stitch.tcl $(BANK_COMMON) $(BANK_DIR)/pdn.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank place)

$(BANK_DIR)/place.odb: $(BANK_HASH)/place.sha256
	$(call layout_stage,ibw_bank,place,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_HASH)/cts.sha256: flow/ibw_bank/cts.tcl flow/scan_stitch.tcl $(BANK_COMMON) $(BANK_DIR)/place.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank cts)

$(BANK_DIR)/cts.odb: $(BANK_HASH)/cts.sha256
	$(call layout_stage,ibw_bank,cts,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_HASH)/groute.sha256: flow/ibw_bank/groute.tcl $(BANK_COMMON) $(BANK_DIR)/cts.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank groute)

$(BANK_DIR)/groute.odb: $(BANK_HASH)/groute.sha256
	$(call layout_stage,ibw_bank,groute,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_HASH)/route.sha256: flow/ibw_bank/route.tcl $(BANK_COMMON) $(BANK_DIR)/groute.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank route)

$(BANK_DIR)/route.odb: $(BANK_HASH)/route.sha256
	$(call layout_stage,ibw_bank,route,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_HASH)/finish.sha256: flow/ibw_bank/finish.tcl $(BANK_COMMON) $(PLATFORM_DIR)/rcx_patterns.rules $(BANK_DIR)/route.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank finish)

$(BANK_DIR)/final.odb: $(BANK_HASH)/finish.sha256
	$(call layout_stage,ibw_bank,finish,$(BANK_NETLIST),$(BANK_SDC))

# Contacts of the standard cells, which the ECO stages keep the router's M1 from enclosing
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KIT_DIR)/cell_contacts.sha256: flow/common/cell_contacts.py $(CELL_GDS) FORCE | kit
	$(call stage_hash,$(filter-out FORCE,$^),cell contacts)

$(KIT_DIR)/cell_contacts.txt: $(KIT_DIR)/cell_contacts.sha256
	$(PYTHON_EXE) flow/common/cell_contacts.py --gds $(CELL_GDS) --out $@

# ECO on the final database; the GDS, views and sign-off take its result
$(BANK_HASH)/eco.sha256: flow/ibw_bank/eco.tcl flow/common/eco.tcl flow/common/pin_access.tcl $(KIT_DIR)/cell_contacts.txt $(BANK_COMMON) \
  $(PLATFORM_DIR)/rcx_patterns.rules $(BANK_DIR)/final.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank eco)

$(BANK_DIR)/eco.odb: $(BANK_HASH)/eco.sha256
	$(call layout_stage,ibw_bank,eco,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_HASH)/gds.sha256: $(GDS_FILES) $(BANK_DIR)/eco.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^) $(BANK_DIR)/eco.def,ibw_bank gds)

$(BANK_DIR)/final.gds: $(BANK_HASH)/gds.sha256
	$(call merge_gds,ibw_bank,$(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef \
	  $(KIT_DIR)/lef/fakeregfile_64x64.lef $(KIT_DIR)/lef/fakeram7_64x28.lef,fake.*,pins,,eco)

# Views for the top: the outline and pins, and one timing view for each corner
$(BANK_HASH)/abstract.sha256: flow/ibw_bank/abstract.tcl $(BANK_COMMON) $(BANK_DIR)/eco.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank abstract)

$(BANK_DIR)/abstract.lef: $(BANK_HASH)/abstract.sha256
	$(call layout_stage,ibw_bank,abstract,$(BANK_NETLIST),$(BANK_SDC))

$(BANK_HASH)/views_%.sha256: flow/common/views.tcl $(BANK_COMMON) $(BANK_DIR)/eco.odb $(BANK_DIR)/eco.spef FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_bank views $*)

.PRECIOUS: $(BANK_HASH)/views_%.sha256

$(BANK_DIR)/ibw_bank_%.lib: $(BANK_HASH)/views_%.sha256
	$(call layout_stage,ibw_bank,views,$(BANK_NETLIST),$(BANK_SDC),DATABASE=$(BANK_DIR)/eco.odb SPEF_FILE=$(BANK_DIR)/eco.spef CORNER=$*,flow/common/views.tcl)

# Side products of the stages
$(BANK_DIR)/place.def $(BANK_DIR)/place.v: $(BANK_DIR)/place.odb ;
$(BANK_DIR)/final.def $(BANK_DIR)/final.v: $(BANK_DIR)/final.odb ;
$(BANK_DIR)/eco.def $(BANK_DIR)/eco.v $(BANK_DIR)/eco.spef: $(BANK_DIR)/eco.odb ;

# Top
TOP_HASH := $(TOP_DIR)/hash

$(TOP_HASH)/floorplan.sha256: flow/ibw_top/floorplan.tcl flow/scan_swap.tcl $(TOP_COMMON) $(TOP_NETLIST) FORCE | kit
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top floorplan)

$(TOP_DIR)/floorplan.odb: $(TOP_HASH)/floorplan.sha256
	$(call layout_stage,ibw_top,floorplan,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_HASH)/pdn.sha256: flow/ibw_top/pdn.tcl $(TOP_COMMON) $(TOP_DIR)/floorplan.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top pdn)

$(TOP_DIR)/pdn.odb: $(TOP_HASH)/pdn.sha256
	$(call layout_stage,ibw_top,pdn,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_HASH)/place.sha256: flow/ibw_top/place.tcl flow/common/spares.tcl flow/scan_stitch.tcl $(TOP_COMMON) $(TOP_DIR)/pdn.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top place)

$(TOP_DIR)/place.odb: $(TOP_HASH)/place.sha256
	$(call layout_stage,ibw_top,place,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_HASH)/cts.sha256: flow/ibw_top/cts.tcl flow/scan_stitch.tcl $(TOP_COMMON) $(TOP_DIR)/place.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top cts)

$(TOP_DIR)/cts.odb: $(TOP_HASH)/cts.sha256
	$(call layout_stage,ibw_top,cts,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_HASH)/groute.sha256: flow/ibw_top/groute.tcl $(TOP_COMMON) $(TOP_DIR)/cts.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top groute)

$(TOP_DIR)/groute.odb: $(TOP_HASH)/groute.sha256
	$(call layout_stage,ibw_top,groute,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_HASH)/route.sha256: flow/ibw_top/route.tcl $(TOP_COMMON) $(TOP_DIR)/groute.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top route)

$(TOP_DIR)/route.odb: $(TOP_HASH)/route.sha256
	$(call layout_stage,ibw_top,route,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_HASH)/finish.sha256: flow/ibw_top/finish.tcl $(TOP_COMMON) $(PLATFORM_DIR)/rcx_patterns.rules $(TOP_DIR)/route.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top finish)

$(TOP_DIR)/final.odb: $(TOP_HASH)/finish.sha256
	$(call layout_stage,ibw_top,finish,$(TOP_NETLIST),$(TOP_SDC))

# Timing ECO on the final database; the GDS and sign-off take its result
$(TOP_HASH)/eco.sha256: flow/ibw_top/eco.tcl flow/common/eco.tcl flow/common/pin_access.tcl $(KIT_DIR)/cell_contacts.txt $(TOP_COMMON) $(PLATFORM_DIR)/rcx_patterns.rules $(TOP_DIR)/final.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top eco)

$(TOP_DIR)/eco.odb: $(TOP_HASH)/eco.sha256
	$(call layout_stage,ibw_top,eco,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_HASH)/gds.sha256: $(GDS_FILES) $(TOP_DIR)/eco.odb $(BANK_DIR)/final.gds FORCE
	$(call stage_hash,$(filter-out FORCE,$^) $(TOP_DIR)/eco.def,ibw_top gds)

$(TOP_DIR)/final.gds: $(TOP_HASH)/gds.sha256
	$(call merge_gds,ibw_top,$(BANK_DIR)/abstract.lef,fake.*,,$(BANK_DIR)/final.gds,eco)

$(TOP_DIR)/place.def $(TOP_DIR)/place.v: $(TOP_DIR)/place.odb ;
$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;
$(TOP_DIR)/eco.def $(TOP_DIR)/eco.v $(TOP_DIR)/eco.spef: $(TOP_DIR)/eco.odb ;

# GDS: the final DEF streamed with the cells' own layouts
# $(1) level, $(2) macro LEFs, $(3) macros that have no layout, $(4) pins copied to drawing, $(5) block layouts,
# $(6) stage whose DEF is streamed (default final), $(7) log name (default gds)
define merge_gds
	$(PYTHON_EXE) flow/common/merge_gds.py --def $(LAYOUT_DIR)/$(1)/$(or $(6),final).def --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(2) \
	  --gds $(CELL_GDS) $(5) \
	  $(if $(3),--allow-empty '$(3)') $(if $(4),--pins-to-drawing) > $(LAYOUT_DIR)/$(1)/logs/$(or $(7),gds).log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/$(1)/logs/$(or $(7),gds).log; exit 1; }
	@tail -3 $(LAYOUT_DIR)/$(1)/logs/$(or $(7),gds).log
endef

# Pictures
.PRECIOUS: $(LAYOUT_DIR)/%/hash/place_png.sha256 $(LAYOUT_DIR)/%/hash/final_png.sha256

$(LAYOUT_DIR)/%/hash/place_png.sha256: $(LAYOUT_DIR)/%/place.odb flow/common/picture.tcl FORCE
	$(call stage_hash,flow/common/picture.tcl $(LAYOUT_DIR)/$*/place.def,$* place picture)

$(LAYOUT_DIR)/%/place.png: $(LAYOUT_DIR)/%/hash/place_png.sha256
	LEVEL=$* RESULTS_DIR=$(LAYOUT_DIR)/$* KIT_DIR=$(KIT_DIR) BANK_DIR=$(BANK_DIR) QT_QPA_PLATFORM=offscreen \
	$(VIEWER) -exit -no_init -no_splash flow/common/picture.tcl

# The final picture of each level shows its ECO database
$(LAYOUT_DIR)/%/hash/final_png.sha256: $(LAYOUT_DIR)/%/eco.odb flow/common/picture.tcl FORCE
	$(call stage_hash,flow/common/picture.tcl $(LAYOUT_DIR)/$*/eco.def,$* final picture)

$(LAYOUT_DIR)/%/final.png: $(LAYOUT_DIR)/%/hash/final_png.sha256
	LEVEL=$* RESULTS_DIR=$(LAYOUT_DIR)/$* KIT_DIR=$(KIT_DIR) BANK_DIR=$(BANK_DIR) PICTURE_STAGE=eco PICTURE_NAME=final \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash flow/common/picture.tcl

# Floorplan and scan check
CHECK_FLOORPLAN = LEVEL=$(1) RESULTS_DIR=$(LAYOUT_DIR)/$(1) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) BANK_DIR=$(BANK_DIR) CHECK_CASE=$(2) \
	$(VIEWER) -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: layout layout-bank layout-top layout-floorplan-bank layout-place-bank layout-place-top \
	layout-groute-bank layout-groute-top layout-views-bank layout-pictures layout-bumps \
	check-floorplan check-floorplan-bank check-floorplan-top check-floorplan-bad

layout-floorplan-bank: $(BANK_DIR)/floorplan.odb
layout-place-bank: $(BANK_DIR)/place.odb $(BANK_DIR)/place.png
layout-groute-bank: $(BANK_DIR)/groute.odb
layout-views-bank: $(BANK_VIEWS)
layout-bank: $(BANK_DIR)/final.gds $(BANK_VIEWS) $(BANK_DIR)/final.png
layout-place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/place.png
layout-groute-top: $(TOP_DIR)/groute.odb
layout-top: $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
layout: layout-bank layout-top
layout-pictures: $(BANK_DIR)/final.png $(TOP_DIR)/final.png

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
$(TOP_HASH)/bumps.sha256: flow/ibw_top/bumps.tcl $(TOP_COMMON) $(TOP_DIR)/pdn.odb FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top bumps)

$(TOP_DIR)/power_sources.toml: $(TOP_HASH)/bumps.sha256
	$(call layout_stage,ibw_top,bumps,$(TOP_NETLIST),$(TOP_SDC))

layout-bumps: $(TOP_DIR)/power_sources.toml

# The sign-off configuration includes a committed copy of the sources, since it reads no build file
POWER_SOURCES ?= signoff/ibw_top.power.toml

.PHONY: power-sources check-power-sources

power-sources: $(TOP_DIR)/power_sources.toml
	cp $< $(POWER_SOURCES)

check-power-sources: $(TOP_DIR)/power_sources.toml
	@if cmp -s $< $(POWER_SOURCES); then echo "check-power-sources: PASS, $(POWER_SOURCES) is current"; \
	else echo "check-power-sources: FAIL, $(POWER_SOURCES) differs from $<, run make power-sources"; exit 1; fi
