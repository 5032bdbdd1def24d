# Top detailed route

source [file join [file dirname [info script]] setup.tcl]

set timing_corners {slow fast}
set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the global route's guides
detailed_route -bottom_routing_layer M1 -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc [file join $reports_dir route_drc.rpt]

# Repair antennas with metal bridges
# The kit has no antenna diode, so bridges are the only cure.
set antennas [check_antennas -report_file [file join $reports_dir antenna.rpt]]
puts "layout: $antennas antenna violations after routing"
if {$antennas > 0} {
  repair_antennas $diode_cell -jumper_only
  detailed_route -bottom_routing_layer M1 -top_routing_layer [lindex [split $signal_layers -] 1] \
    -output_drc [file join $reports_dir route_drc.rpt]
  set antennas [check_antennas -report_file [file join $reports_dir antenna.rpt]]
  if {$antennas > 0} {
    error "layout: $antennas antenna violations after repair"
  }
}

# Count what the router's own check finds
detailed_route -check_only -output_drc [file join $reports_dir route_check.rpt]
puts "layout: router check finds [count_markers [file join $reports_dir route_check.rpt]] markers"

save_stage route
