# Partition placement

source [file join [file dirname [info script]] setup.tcl]

open_stage pdn
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Keep the port registers in a band along the north edge
set registers {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(cmd_|wr_|ret_)} [$bterm getName]]} {
    lappend registers {*}[port_registers $bterm]
  }
}
set core [$block getCoreArea]
keep_in_box north_ports [lsort -unique $registers] [list \
  [expr {[$core xMin] / $dbu}] [expr {[$core yMax] / $dbu - $io_band}] \
  [expr {[$core xMax] / $dbu}] [expr {[$core yMax] / $dbu}]]

# Place for the spares and the stitch
global_placement -timing_driven -density $place_density

# Fix the spare groups in place
# The constraint check waits for the stitch, since the scan inputs are open until then.
source [file join $flow_dir common spares.tcl]

# Stitch the chains, then place again with them
source [file join $flow_dir scan_stitch.tcl]
global_placement -incremental -timing_driven -density $place_density
check_constraints

# Buffer the ports, scan_en freed
# Sign-off wants a buffer between every port and the logic that it meets. The functional SDC holds
# scan_en at 0, so a repair under it sees no slew on the scan_en tree, which sign-off holds to the
# limit in both modes. It stays free until the design repair is done.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs

# Repair and legalize
# Gate pins stay as synthesized, so that the equivalence check stays short.
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

# Keep the scan_en tree, which later repairs would thin out
keep_buffer_tree scan_en
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
