# Metal-only change on the routed top
# The stage runs only on request, with an edit file and the checksums of the layout that it changes:
#   make metal-layout METAL_EDITS=FILE METAL_BASE=FILE
# It reads the timing ECO's database, which the base's stages build from the source, and its files stay out of
# every base stage's hash, so that it rebuilds nothing of the base.

METAL_EDITS ?=
METAL_BASE ?=
METAL_RESOLVED := $(TOP_DIR)/metal_edits.txt
CELL_LEFS = $(foreach vt,L R SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
METAL_LEFS = $(CELL_LEFS) $(BANK_DIR)/abstract.lef

# Refuse the stage without both files
define metal_request
	@test -n "$(METAL_EDITS)" -a -n "$(METAL_BASE)" || { echo "metal: FAIL, the stage needs METAL_EDITS=FILE, the edits," \
	  "and METAL_BASE=FILE, the checksums of the layout that they change"; exit 1; }
	@test -f "$(METAL_EDITS)" || { echo "metal: FAIL, no edit file $(METAL_EDITS)"; exit 1; }
	@test -f "$(METAL_BASE)" || { echo "metal: FAIL, no checksum file $(METAL_BASE)"; exit 1; }
endef

# Resolve the edits in the routed and the placed netlists, and take each spare from its nearest group
$(TOP_HASH)/metal_edits.sha256: scripts/metal_edits.py $(TOP_DIR)/eco.odb $(TOP_DIR)/place.odb FORCE
	$(metal_request)
	$(call stage_hash,scripts/metal_edits.py $(METAL_EDITS) $(TOP_DIR)/eco.v $(TOP_DIR)/eco.def $(TOP_DIR)/place.v,ibw_top metal edits)

$(METAL_RESOLVED): $(TOP_HASH)/metal_edits.sha256
	$(PYTHON_EXE) scripts/metal_edits.py --edits $(METAL_EDITS) --netlist $(TOP_DIR)/eco.v --def $(TOP_DIR)/eco.def \
	  --also $(TOP_DIR)/place.v $(addprefix --lef ,$(METAL_LEFS)) --out $@

# Metal-only stage, on a base whose checksums equal the record
# The record is hashed with the stage's inputs, so that the check runs again for another record.
$(TOP_HASH)/metal.sha256: flow/ibw_top/metal.tcl flow/common/pin_access.tcl $(KIT_DIR)/cell_contacts.txt $(TOP_COMMON) \
  $(PLATFORM_DIR)/rcx_patterns.rules $(TOP_DIR)/eco.odb $(METAL_RESOLVED) FORCE
	$(call stage_hash,$(filter-out FORCE,$^) $(METAL_BASE),ibw_top metal)

$(TOP_DIR)/metal.odb: export METAL_RESOLVED := $(METAL_RESOLVED)
$(TOP_DIR)/metal.odb: $(TOP_HASH)/metal.sha256
	$(metal_request)
	$(call check_base,$(METAL_BASE))
	$(call layout_stage,ibw_top,metal,$(TOP_NETLIST),$(TOP_SDC))

$(TOP_DIR)/metal.def $(TOP_DIR)/metal.v $(TOP_DIR)/metal.spef: $(TOP_DIR)/metal.odb ;

# GDS of the changed top
$(TOP_HASH)/metal_gds.sha256: $(GDS_FILES) $(TOP_DIR)/metal.odb $(BANK_DIR)/final.gds FORCE
	$(call stage_hash,$(filter-out FORCE,$^) $(TOP_DIR)/metal.def,ibw_top metal gds)

$(TOP_DIR)/metal.gds: $(TOP_HASH)/metal_gds.sha256
	$(call merge_gds,ibw_top,$(BANK_DIR)/abstract.lef,fake.*,,$(BANK_DIR)/final.gds,metal,metal_gds)

# Picture of the changed top
$(TOP_HASH)/metal_png.sha256: $(TOP_DIR)/metal.odb flow/common/picture.tcl FORCE
	$(call stage_hash,flow/common/picture.tcl $(TOP_DIR)/metal.def,ibw_top metal picture)

$(TOP_DIR)/metal.png: $(TOP_HASH)/metal_png.sha256
	LEVEL=ibw_top RESULTS_DIR=$(TOP_DIR) KIT_DIR=$(KIT_DIR) BANK_DIR=$(BANK_DIR) PICTURE_STAGE=metal PICTURE_NAME=metal \
	QT_QPA_PLATFORM=offscreen $(VIEWER) -exit -no_init -no_splash flow/common/picture.tcl

.PHONY: metal-layout
metal-layout: $(TOP_DIR)/metal.gds $(TOP_DIR)/metal.png
