# Top floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common start.tcl]

# Read the netlist with the partition as a block
read_views
read_lef $bank_lef
read_verilog $::env(NETLIST)
link_design $design
read_constraints

# Derive the die from the partitions
set banks [instances_of ibw_bank]
if {[llength $banks] != 8} {
  error "layout: expected 8 partitions, found [llength $banks]"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set bank_pitch [snap [expr {$bank_width + $channel_width + $x_grid}] $x_grid]
set row_width [expr {3 * $bank_pitch + $bank_width}]
set core_width [snap [expr {$west_column_width + $row_width + $east_column_width}] $x_grid]
set core_height [snap [expr {2 * $bank_height + $spine_height}] $y_grid]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "layout: die %.3f x %.3f um, partitions %.3f x %.3f um" $die_width $die_height $bank_width $bank_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Place the partitions in two rows of four, west to east
# The north row is mirrored so that every partition's pins face the spine.
set spine_high [expr {$core_margin + $core_height - $bank_height}]
foreach bank $banks {
  if {![regexp {(\d+)$} [$bank getName] -> index]} {
    error "layout: no index in [$bank getName]"
  }
  set column [expr {$index % 4}]
  set x [snap [expr {$core_margin + $west_column_width + $column * $bank_pitch}] $x_grid]
  if {$index < 4} {
    put_macro $bank $x $core_margin R0
  } else {
    put_macro $bank $x $spine_high MX
  }
}

# Cut rows around the partitions and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout
check_outline $start_die $start_rows

# Put clk_core below the centre channel
set centre [expr {$core_margin + $west_column_width + 2 * $bank_pitch - ($bank_pitch - $bank_width) / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $centre 0] -force_to_die_boundary

# Place every other pin by name where release 1.2 has it
# The netlist is synthesized anew, and place_pins could order the pins of an edge otherwise.
place_start_pins $start_pins {clk_core}
check_pins $start_pins

# Swap in the scan flops
source [file join $flow_dir scan_swap.tcl]

save_stage floorplan
