# Partition abstract for the top

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $results_dir eco.odb]

# Write the outline, pins and blocked layers
write_abstract_lef -bloat_occupied_layers [file join $results_dir abstract.lef]
puts "layout: wrote abstract.lef"
