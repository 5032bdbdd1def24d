# Metal-only ECO on the routed top (release 1.4)
# The stage reads the timing ECO's database, which the base's stages build from the source, and its
# files stay out of every base stage's hash, so that it rebuilds nothing of the base.

METAL_EDITS ?= eco/edits.txt
METAL_RESOLVED := $(TOP_DIR)/metal_edits.txt
CELL_LEFS = $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Resolve the edits in the routed and the placed netlists, and take each spare from its nearest group
$(TOP_HASH)/metal_edits.sha256: scripts/metal_edits.py $(METAL_EDITS) $(TOP_DIR)/eco.odb $(TOP_DIR)/place.odb FORCE
	$(call stage_hash,scripts/metal_edits.py $(METAL_EDITS) $(TOP_DIR)/eco.v $(TOP_DIR)/eco.def $(TOP_DIR)/place.v,ibw_top metal edits)

$(METAL_RESOLVED): $(TOP_HASH)/metal_edits.sha256
	$(PYTHON_EXE) scripts/metal_edits.py --edits $(METAL_EDITS) --netlist $(TOP_DIR)/eco.v --def $(TOP_DIR)/eco.def \
	  --also $(TOP_DIR)/place.v $(addprefix --lef ,$(CELL_LEFS)) --out $@

# Metal-only stage, on a base whose checksums equal release 1.3's
$(TOP_HASH)/metal.sha256: flow/ibw_top/metal.tcl flow/common/pin_access.tcl $(KIT_DIR)/cell_contacts.txt $(TOP_COMMON) \
  $(PLATFORM_DIR)/rcx_patterns.rules $(TOP_DIR)/eco.odb $(METAL_RESOLVED) FORCE
	$(call stage_hash,$(filter-out FORCE,$^),ibw_top metal)

$(TOP_DIR)/metal.odb: export METAL_RESOLVED := $(METAL_RESOLVED)
$(TOP_DIR)/metal.odb: $(TOP_HASH)/metal.sha256
	$(call check_base)
	$(call layout_stage,ibw_top,metal,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/metal.def $(TOP_DIR)/metal.v $(TOP_DIR)/metal.spef: $(TOP_DIR)/metal.odb ;

# GDS of the ECO'd top
$(TOP_HASH)/metal_gds.sha256: $(GDS_FILES) $(TOP_DIR)/metal.odb $(BANK_DIR)/final.gds FORCE
	$(call stage_hash,$(filter-out FORCE,$^) $(TOP_DIR)/metal.def,ibw_top metal gds)

$(TOP_DIR)/metal.gds: $(TOP_HASH)/metal_gds.sha256
	$(call merge_gds,ibw_top,$(BANK_DIR)/abstract.lef,fake.*,,$(BANK_DIR)/final.gds,metal,metal_gds)

# Picture of the ECO'd top, which the README shows
$(TOP_HASH)/metal_png.sha256: $(TOP_DIR)/metal.odb flow/common/picture.tcl FORCE
	$(call stage_hash,flow/common/picture.tcl $(TOP_DIR)/metal.def,ibw_top metal picture)

$(TOP_DIR)/metal.png: $(TOP_HASH)/metal_png.sha256
	LEVEL=ibw_top RESULTS_DIR=$(TOP_DIR) KIT_DIR=$(KIT_DIR) BANK_DIR=$(BANK_DIR) PICTURE_STAGE=metal PICTURE_NAME=metal \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash flow/common/picture.tcl

.PHONY: metal-layout metal-stop-bad
metal-layout: $(TOP_DIR)/metal.gds $(TOP_DIR)/metal.png

# An edit that cuts a pin off a net with wire above M4 must stop the stage before any change
# The stage runs on a scratch folder that links the base database.
METAL_BAD_DIR := $(BUILD)/checks/metal_stop_bad
METAL_BAD_EDITS := tests/cases/metal_edit_above_m4.txt

metal-stop-bad: $(TOP_DIR)/eco.odb
	@rm -rf $(METAL_BAD_DIR) && mkdir -p $(METAL_BAD_DIR)/logs
	ln -s $(abspath $(TOP_DIR))/eco.odb $(METAL_BAD_DIR)/eco.odb
	$(PYTHON_EXE) scripts/metal_edits.py --edits $(METAL_BAD_EDITS) --netlist $(TOP_DIR)/eco.v --def $(TOP_DIR)/eco.def \
	  $(addprefix --lef ,$(CELL_LEFS)) --out $(METAL_BAD_DIR)/edits.txt
	$(call expect_failure,$(METAL_BAD_RUN),$(METAL_BAD_DIR)/run.log,metal-stop-bad,metal stops before the edits)
	@if [ -e $(METAL_BAD_DIR)/metal.odb ]; then echo "metal-stop-bad: FAIL, the stage wrote a database"; exit 1; fi

METAL_BAD_RUN = LEVEL=ibw_top RESULTS_DIR=$(METAL_BAD_DIR) KIT_DIR=$(KIT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	LAYOUT_THREADS=$(LAYOUT_THREADS_ibw_top) SDC_FILE=$(TOP_SDC) BANK_DIR=$(BANK_DIR) PNR_SETTINGS=$(PNR_SETTINGS) \
	METAL_RESOLVED=$(METAL_BAD_DIR)/edits.txt $(PNR) $(PNR_FLAGS) -threads $(LAYOUT_THREADS_ibw_top) flow/ibw_top/metal.tcl
