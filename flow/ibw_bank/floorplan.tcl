# Partition floorplan

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common start.tcl]

# Read the netlist
read_views
read_verilog $::env(NETLIST)
link_design $design
read_constraints
set db [ord::get_db]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Sum cell and macro area
# Flops are counted at the size of their scan twin, which replaces them after the floorplan.
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFHx${drive}_$suffix]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
puts [format "layout: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]

# Find the memories
# The check bits' register file goes in the middle of its row, as the check memory does.
set lane_rams [instances_of fakeram_256x64]
set check_ram [lindex [instances_of fakeram7_256x32] 0]
set map_ram [lindex [instances_of fakeram7_64x28] 0]
set acc_files [instances_of fakeregfile_64x64]
set check_index [lsearch -glob [lmap inst $acc_files {$inst getName}] $acc_check_pattern]
if {$check_index >= 0} {
  set check_file [lindex $acc_files $check_index]
  set acc_files [linsert [lreplace $acc_files $check_index $check_index] 2 $check_file]
}
if {[llength $lane_rams] != 4 || [llength $acc_files] != 5 || $check_ram eq "" || $map_ram eq ""} {
  error "layout: expected 4 lane memories, 1 check memory, 5 accumulator files and 1 map"
}

proc width_of {inst} {
  global dbu
  return [expr {[[$inst getMaster] getWidth] / $dbu}]
}
proc height_of {inst} {
  global dbu
  return [expr {[[$inst getMaster] getHeight] / $dbu}]
}

# Size the core
# The lane row and its pin channels set the least width, and the height keeps the die at the aspect
# ratio. The utilization follows from the outline.
set lane_width [width_of [lindex $lane_rams 0]]
set row_width [expr {4 * $lane_width + [width_of $check_ram]}]
set row_least [expr {$row_width + $west_margin + 2 * $pair_channel_min + $lone_channel_min}]
set core_width [expr {ceil($row_least / $x_grid - 1e-6) * $x_grid}]
set core_height [expr {round(($aspect_ratio * ($core_width + 2 * $core_margin) - 2 * $core_margin) / $y_grid) * $y_grid}]
set channel_room [expr {$core_width - $row_width - $west_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "layout: core %.3f x %.3f um, die 1:%.3f, utilization %.1f%% (starting target %.0f%%), %.1f um for pin channels" \
  $core_width $core_height [expr {($core_height + 2 * $core_margin) / ($core_width + 2 * $core_margin)}] \
  [expr {100 * $utilization}] [expr {100 * $target_utilization}] $channel_room]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source [file join $platform_dir openRoad make_tracks.tcl]

# Place the lane row below the north band
# A memory's pins lie on its west edge, and MY turns them east. Lanes 0 and 1 share one pin
# channel, the check memory and lane 2 the next, and lane 3 has its own at the east edge.
set share_total [expr {2 * $pair_channel_share + $lone_channel_share}]
set pair_channel [snap [expr {$channel_room * $pair_channel_share / $share_total}] $x_grid]
set row_top [expr {$core_margin + $core_height - $north_band}]
set row_y [snap [expr {$row_top - [height_of $check_ram]}] 0.048]
set x [expr {$core_margin + $west_margin}]

put_macro [lindex $lane_rams 0] $x $row_y MY
set x [expr {$x + $lane_width + $pair_channel}]
put_macro [lindex $lane_rams 1] $x $row_y R0
set x [expr {$x + $lane_width}]
put_macro $check_ram $x $row_y MY
set x [expr {$x + [width_of $check_ram] + $pair_channel}]
put_macro [lindex $lane_rams 2] $x $row_y R0
set x [expr {$x + $lane_width}]
put_macro [lindex $lane_rams 3] $x $row_y MY

# Place the accumulator files along the south edge
# Pairs face a shared channel as in the lane row, centred under it.
set file_width [width_of [lindex $acc_files 0]]
set files_span [expr {5 * $file_width + 3 * $file_channel}]
set x [snap [expr {$core_margin + ($core_width - $files_span) / 2}] $x_grid]
# Their pins must sit on M4 tracks, so the row stands on the 0.048 um grid as the lane row does.
set files_y [expr {ceil($core_margin / 0.048 - 1e-6) * 0.048}]
foreach inst $acc_files orientation {MY R0 MY R0 MY} {
  put_macro $inst $x $files_y $orientation
  set x [expr {$x + $file_width}]
  if {$orientation eq "MY"} {
    set x [expr {$x + $file_channel}]
  }
}

# Place the stripe map in the north band, pins facing the read control
set map_x [snap [expr {$core_margin + ($core_width - [width_of $map_ram]) / 2}] $x_grid]
set map_y [snap [expr {$row_top + 3.0}] 0.048]
put_macro $map_ram $map_x $map_y R0

# Cut rows around the macros and add taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_keepout \
  -halo_width_y $macro_keepout
check_outline $start_die $start_rows

# Place every pin by name where release 1.2 has it
# The netlist is synthesized anew, and place_pins could order the pins of an edge otherwise.
place_start_pins $start_pins {}
check_pins $start_pins

# Swap in the scan flops
source [file join $flow_dir scan_swap.tcl]

save_stage floorplan
