# Partition global route

source [file join [file dirname [info script]] setup.tcl]

set timing_corners {slow fast}
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route on the gcell grid, with room kept for the detailed router
dict for {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [file join $reports_dir congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage groute_before_repair

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $reports_dir congestion.rpt]

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_stage groute
save_stage groute
