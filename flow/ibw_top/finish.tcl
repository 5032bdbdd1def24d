# Top fill, final database and timing

source [file join [file dirname [info script]] setup.tcl]

set timing_corners {slow fast}
set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]

# Fill every row and connect the fill's supply pins
# Fill goes in after routing, since its cells have no metal beyond the rails that taps and cells share.
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check the routing and fill with the router's rules
detailed_route -check_only -output_drc [file join $reports_dir final_drc.rpt]
set markers [count_markers [file join $reports_dir final_drc.rpt]]
puts "layout: router check finds $markers markers after fill"
set faults [check_wiring]
puts "layout: $faults wiring faults"

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db [file join $results_dir final.odb]
write_def [file join $results_dir final.def]
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] [file join $results_dir final.v]

# Extract and time each corner with its own reading of the parasitics
set_extraction_rules_file [file join $platform_dir rcx_patterns.rules]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results_dir final.spef]
foreach corner $timing_corners {
  read_spef -corner $corner [file join $results_dir final.spef]
}

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read and moves once the wires are extracted.
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_stage final
write_sdc [file join $results_dir final.sdc]
puts "layout: saved final"
