# Partition abstract for the top

source [file join [file dirname [info script]] setup.tcl]

# Read the placed partition without the port drivers
# A driving cell would be counted into every arc of the timing view.
read_timing_views
read_db [file join $results_dir place.odb]
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_constraints
estimate_parasitics -placement

# Write the outline, pins and blocked layers
write_abstract_lef -bloat_occupied_layers [file join $results_dir abstract.lef]

# Write the slow timing view
write_timing_model -library_name ibw_bank_slow [file join $results_dir ibw_bank_slow.lib]
puts "layout: wrote abstract.lef and ibw_bank_slow.lib"
