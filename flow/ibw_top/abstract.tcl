# Top abstract for chip integration

source [file join [file dirname [info script]] setup.tcl]

# Read the ECO's database, the top's last
read_db $::env(DATABASE)

# Write the outline, pins and blocked layers
write_abstract_lef -bloat_occupied_layers [file join $results_dir abstract.lef]
puts "layout: wrote abstract.lef"
