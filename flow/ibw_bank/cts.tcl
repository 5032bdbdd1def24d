# Partition clock tree

source [file join [file dirname [info script]] setup.tcl]

set timing_corners {slow fast}
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5
# The platform's clock estimate has 2.7 times M5's resistance, which would build the tree too deep.
set_wire_rc -clock -layer $clock_wire_layer

# Build one tree for registers and memories
# The tree builder balances the memory clock pins against the registers, so they stay on the register
# tree and are checked below.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew

# Read the constraints again against the built tree
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the chains again, leaf by leaf
# A scan hop between two leaves sees their skew and needs hold buffers, so chains keep to one leaf
# where they can.
source [file join $flow_dir scan_stitch.tcl]
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts_before_repair

# Stop if a memory is clocked apart from the registers
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_clock_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  }
}
if {[llength $memory_clock_pins] != 16} {
  error "layout: found [llength $memory_clock_pins] memory clock pins, expected 16"
}
foreach corner $timing_corners {
  set mean [mean_clock_arrival clk_core $corner]
  foreach pin $memory_clock_pins {
    with_output_to_variable text {report_arrival -scene $corner $pin}
    if {![regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "layout: no clock arrival at [get_full_name $pin]"
    }
    set offset [expr {($early + $late) / 2 - $mean}]
    puts [format "layout: %s %s clock %.1f ps from the registers' mean" $corner [get_full_name $pin] $offset]
    if {abs($offset) > $clock_max_skew} {
      error "layout: [get_full_name $pin] is clocked [format %.1f $offset] ps from the registers at $corner"
    }
  }
}

# Repair setup, then hold at both corners
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_stage cts
save_stage cts
