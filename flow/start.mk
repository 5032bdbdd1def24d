# Start DEFs of release 1.2

START_DIR := flow/start
START_RELEASE := 1.2
START_COMMIT := e0706b4
START_SOURCE_ibw_bank := ibw_bank/eco.def
START_SOURCE_ibw_top := ibw_top/eco_function.def
START_MACROS_ibw_bank = $(MACROS)
START_MACROS_ibw_top := ibw_bank

# Redo each floorplan when its start changes
# These rules extend flow/layout.mk's stage hashes, so that file is included first.
$(BANK_HASH)/floorplan.sha256: $(START_DIR)/ibw_bank.def flow/common/start.tcl
$(TOP_HASH)/floorplan.sha256: $(START_DIR)/ibw_top.def flow/common/start.tcl

# Write the start DEFs
# They are written once and committed. START_LAYOUT names the layout folder of a clean build of
# release 1.2's commit, which stays outside the project. The sign-off check reads a start only if it
# places a cell, so each start keeps its level's macros.
.PHONY: start-defs
start-defs:
	@test -n "$(START_LAYOUT)" || { echo "start-defs: set START_LAYOUT to the layout folder of a build of $(START_COMMIT)"; exit 1; }
	$(foreach level,ibw_bank ibw_top,python3 scripts/start_def.py --release $(START_RELEASE) --commit $(START_COMMIT) \
	  --source $(START_LAYOUT)/$(START_SOURCE_$(level)) --name layout/$(START_SOURCE_$(level)) \
	  --macros $(START_MACROS_$(level)) --out $(START_DIR)/$(level).def &&) true
