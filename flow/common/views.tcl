# Timing view of one corner

source [file join [file dirname [info script]] .. $::env(LEVEL) setup.tcl]

# Load one corner alone
# With several corners in the session, every view would take the slow clock-to-output.
set corner $::env(CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
read_timing_views
read_db $::env(DATABASE)

# Read the constraints without the port drivers
# The view counts a driving cell into every arc, which would make the level above read hold 25 ps too well.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Write the view
report_stage views_$corner
write_timing_model -library_name ${design}_$corner [file join $results_dir ${design}_$corner.lib]
puts "layout: wrote ${design}_$corner.lib"
