# Top global route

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

# Read the constraints again on the routed wires
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read. Read with the tree's wires unestimated, it put hold buffers on port paths
# that the routed wires don't need.
read_constraints
set_propagated_clock [all_clocks]
report_stage groute_before_repair

# Repair on the routed wires, then route the changed nets again
# The scan_en tree is freed from its case analysis and its mark for the design repair, so that it is
# sized again on these wires, and kept again before timing repair.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
release_buffer_tree scan_en
repair_design -slew_margin $groute_slew_margin
set_case_analysis 0 [get_ports scan_en]
keep_buffer_tree scan_en
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file [file join $reports_dir congestion.rpt]

estimate_parasitics -global_routing
report_clock_skew -digits 1
report_stage groute
save_stage groute
