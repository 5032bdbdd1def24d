# Top clock tree

source [file join [file dirname [info script]] setup.tcl]

set timing_corners {slow fast}
open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Estimate clock wires on M5
set_wire_rc -clock -layer $clock_wire_layer

# Find the partition columns and the spine
set column_x [dict create]
set spine_low 0.0
set spine_high [expr {[[$block getDieArea] yMax] / $dbu}]
foreach bank [instances_of ibw_bank] {
  set box [$bank getBBox]
  dict lappend column_x [expr {round([$box xMin] / $dbu)}] [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
  if {[$bank getOrient] eq "MX"} {
    set spine_high [expr {min($spine_high, [$box yMin] / $dbu)}]
  } else {
    set spine_low [expr {max($spine_low, [$box yMax] / $dbu)}]
  }
}
set columns [lmap key [lsort -integer [dict keys $column_x]] {lindex [dict get $column_x $key] 0}]
if {[llength $columns] != 4} {
  error "layout: expected 4 partition columns, found [llength $columns]"
}
set spine_y [expr {($spine_low + $spine_high) / 2}]

# Place one clock buffer by its centre, driven by a net, and return the net that it drives
proc add_clock_buffer {name master_name x y input} {
  global block db dbu
  set master [$db findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  puts [format "layout: clock buffer %s at %.1f %.1f" $name $x $y]
  return $output
}

# Collect the sinks of clk_core before the tree is built
set clock_net [[$block findBTerm clk_core] getNet]
set sinks [lmap iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]

# Run the trunk up the centre channel to the middle of the spine
set pin_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set trunk_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set trunk_count [expr {int(ceil($spine_y / $trunk_step))}]
set net $clock_net
for {set index 0} {$index < $trunk_count} {incr index} {
  set y [expr {$index == 0 ? 6.0 : $spine_y * $index / $trunk_count}]
  set net [add_clock_buffer clock_trunk_$index $trunk_buffer $trunk_x $y $net]
}
set root [add_clock_buffer clock_root $trunk_buffer $trunk_x $spine_y $net]

# Split along the spine into halves, then into one tap for each column
set taps {}
foreach half {west east} pair [list [lrange $columns 0 1] [lrange $columns 2 3]] {
  set half_net [add_clock_buffer clock_h_$half $trunk_buffer [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}] $spine_y $root]
  foreach x $pair {
    lappend taps [list $x [add_clock_buffer clock_tap_[llength $taps] $trunk_buffer $x $spine_y $half_net]]
  }
}

# Move every sink to the tap of its column
# The west and east ends go to the outer taps.
foreach iterm $sinks {
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set best ""
  set best_distance 1e18
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] * $dbu - $x)}]
    if {$distance < $best_distance} {
      set best [lindex $tap 1]
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
}
foreach tap $taps {
  puts [format "layout: tap at %.1f drives %d sinks" [lindex $tap 0] [llength [[lindex $tap 1] getITerms]]]
}

# Keep the trunk and H-tree as built
set fixed_buffers [get_cells {clock_trunk_* clock_root clock_h_* clock_tap_*}]
set_dont_touch $fixed_buffers
detailed_placement

# Build the trees behind the clock gates, then those of clk_rx and below the taps
# The gated trees go first, so that the tap trees see each gate's insertion delay, and the partitions'
# clock pins sit on the taps with the registers, so their trees are balanced against the insertion
# delay of the partition's timing view.
set tree_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
lappend tree_nets [[[$block findBTerm clk_rx] getNet] getName]
lappend tree_nets {*}[lmap tap $taps {[lindex $tap 1] getName}]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -max_skew $clock_max_skew


# Read the constraints again against the built tree
# Port delays then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin at the slow corner, midway between early and late
proc clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow $pin}
  if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
    error "layout: no arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Register clock pins reached from a net through clock buffers
proc register_clocks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend found [get_pins [$inst getName]/CLK]
      }
    }
  }
  return $found
}

# Hang each clock gate higher up its tree by the insertion delay behind it
# Trees built net by net are not balanced against that delay, so the gated registers would come late.
# A gate hangs on the latest net that reaches it no later than its aim. The balance below can only add
# delay, so a gate hung late keeps its registers late, and the registers that exchange data with them
# need hold buffers for that skew.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [get_pins [$inst getName]/CLK]
  set clock [get_full_name [lindex [get_property $clock_pin clocks] 0]]
  set registers [register_clocks [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} {
    continue
  }
  set gate_arrival [clock_arrival $clock_pin $clock]
  set behind [expr {[tcl::mathop::+ {*}[lmap pin $registers {clock_arrival $pin $clock}]] / [llength $registers] - $gate_arrival}]
  set aim [expr {[mean_clock_arrival $clock slow] - $behind}]
  set best [[$inst findITerm CLK] getNet]
  set best_arrival $gate_arrival
  set net $best
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [string match clock_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    set arrival [clock_arrival [get_pins [$driver getName]/A] $clock]
    if {$best_arrival > $aim || $arrival > $best_arrival && $arrival <= $aim} {
      set best $net
      set best_arrival $arrival
    }
  }
  if {$best ne [[$inst findITerm CLK] getNet]} {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $best
  }
  puts [format "layout: %s has %.1f ps behind it, hung on %s, %+.1f ps from its aim" [$inst getName] $behind [$best getName] \
    [expr {$best_arrival - $aim}]]
}
estimate_parasitics -placement

# Insertion delay of the partition's timing view at the slow corner
# The view gives the earliest and latest register of the partition against a clock pin slew. Its
# registers count at the midpoint, read at the slew that the top gives the pin.
proc view_insertion {lib_file slew} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $type;" $text]
    if {$start < 0} {
      error "layout: no $type in $lib_file"
    }
    regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template table
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    regexp $pattern $text -> index
    set index [split $index ,]
    set table [split $table ,]
    set value [lindex $table end]
    for {set k 1} {$k < [llength $index]} {incr k} {
      if {$slew <= [lindex $index $k]} {
        set x0 [lindex $index [expr {$k - 1}]]
        set x1 [lindex $index $k]
        set y0 [lindex $table [expr {$k - 1}]]
        set y1 [lindex $table $k]
        set value [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
        break
      }
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
}

# Output net of a clock buffer, inverter or gate, or nothing for a sink
proc clock_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|INV)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  if {[string match ICG* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return ""
}

# Effective arrivals of the sinks below a net: registers as they are, partitions with their view's insertion
proc branch_arrivals {net} {
  global sink_arrival
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $sink_arrival [$inst getName]]} {
      lappend found [dict get $sink_arrival [$inst getName]]
      continue
    }
    set output [clock_output $inst]
    if {$output ne "" && $output ne "NULL"} {
      lappend found {*}[branch_arrivals $output]
    }
  }
  return $found
}

# Put a chain of delay buffers ahead of a clock pin of a driver
proc insert_clock_delay {iterm stages} {
  global balance_buffer balance_count dbu
  set net [$iterm getNet]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  $iterm disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [add_clock_buffer clock_delay_$balance_count $balance_buffer [expr {$x / $dbu}] [expr {$y / $dbu}] $net]
    incr balance_count
  }
  $iterm connect $net
}

# Move a group of register clock pins off a net onto a chain of delay buffers
# The last stage is a clock buffer strong enough for the group.
proc delay_registers {net iterms stages} {
  global balance_buffer balance_count dbu
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] pin_x pin_y
    set x [expr {$x + $pin_x / $dbu / [llength $iterms]}]
    set y [expr {$y + $pin_y / $dbu / [llength $iterms]}]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set master [expr {$stage == $stages - 1 ? "BUFx6f_ASAP7_75t_L" : $balance_buffer}]
    set net [add_clock_buffer clock_delay_$balance_count $master $x $y $net]
    incr balance_count
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# Walk down from a net, and delay every driver below it whose sinks are all early
# A partition's clock pin is delayed on its own, since it shares its driver with registers.
proc balance_below {net applied} {
  global target balance_step sink_arrival
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [dict exists $sink_arrival [$inst getName]]} {
      set early [expr {$target - [dict get $sink_arrival [$inst getName]] - $applied}]
      set stages [expr {int(($early + 0.4 * $balance_step) / $balance_step)}]
      if {$stages > 0} {
        insert_clock_delay $iterm $stages
      }
      continue
    }
    set output [clock_output $inst]
    if {$output eq "" || $output eq "NULL"} {
      continue
    }
    set arrivals [branch_arrivals $output]
    if {![llength $arrivals]} {
      continue
    }
    set early [expr {$target - [tcl::mathfunc::max {*}$arrivals] - $applied}]
    set stages [expr {int(($early + 0.4 * $balance_step) / $balance_step)}]
    if {$stages > 0} {
      insert_clock_delay $iterm $stages
    }
    balance_below $output [expr {$applied + max($stages, 0) * $balance_step}]
  }

  # Delay the registers that hang on this net beside later branches, when all of them are early
  set registers {}
  set least_early 1e9
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock] && [dict exists $sink_arrival $name]} {
      lappend registers $iterm
      set least_early [expr {min($least_early, $target - [dict get $sink_arrival $name] - $applied)}]
    }
  }
  if {[llength $registers] && [llength $registers] < [llength [$net getITerms]] - 1} {
    set stages [expr {int(($least_early + 0.4 * $balance_step) / $balance_step)}]
    if {$stages > 0} {
      delay_registers $net $registers $stages
    }
  }
}

# Balance the sinks' clock arrival at the slow corner
# The column taps, the gated branches and the partitions come out of the tree builder at different
# depths. Every driver whose sinks are all early gets a chain of buffers ahead of it, aimed at a high
# percentile of the registers' arrival, so that a few late registers hold nothing back. The second
# pass mends what the first one's assumed buffer delay missed.
unset_dont_touch $fixed_buffers
set balance_count 0
set bank_lib [file join $bank_dir ibw_bank_slow.lib]
set targets [dict create]
foreach pass {1 2} {
  foreach clock {clk_core clk_rx} {
    set sink_arrival [dict create]
    set arrivals {}
    dict for {pin latency} [dict get [::clock_arrival::sinks $clock] slow] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      dict set sink_arrival [$inst getName] $latency
      lappend arrivals $latency
    }
    if {![dict exists $targets $clock]} {
      set arrivals [lsort -real $arrivals]
      dict set targets $clock [lindex $arrivals [expr {int($balance_percentile / 100.0 * ([llength $arrivals] - 1))}]]
    }
    set target [dict get $targets $clock]
    if {$clock eq "clk_core"} {
      foreach bank [instances_of ibw_bank] {
        set arrival [clock_arrival [get_pins [$bank getName]/clk_core] clk_core]
        dict set sink_arrival [$bank getName] [expr {$arrival + [view_insertion $bank_lib $bank_pin_slew]}]
      }
    }
    set before $balance_count
    balance_below [[$block findBTerm $clock] getNet] 0.0
    estimate_parasitics -placement
    puts [format "layout: balance pass %d, %s aimed at %.1f ps, %d delay buffers, mean now %.1f ps" $pass $clock \
      $target [expr {$balance_count - $before}] [mean_clock_arrival $clock slow]]
  }
}
set_dont_touch [get_cells {clock_trunk_* clock_root clock_h_* clock_tap_* clock_delay_*}]

# Read the constraints again against the balanced tree
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Stitch the chains again, leaf by leaf
# A scan hop between two leaves sees their skew and needs hold buffers, so chains keep to one leaf
# where they can.
source [file join $flow_dir scan_stitch.tcl]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_skew -include_internal_latency -digits 1
report_stage cts_before_repair

# Report the clock arrival at each partition against the top's registers
foreach corner $timing_corners {
  set mean [mean_clock_arrival clk_core $corner]
  foreach bank [instances_of ibw_bank] {
    with_output_to_variable text {report_arrival -scene $corner [get_pins [$bank getName]/clk_core]}
    if {![regexp {\(clk_core \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
      error "layout: no clock arrival at [$bank getName]/clk_core"
    }
    puts [format "layout: %s %s/clk_core at %.1f ps, registers' mean %.1f ps" $corner [$bank getName] \
      [expr {($early + $late) / 2}] $mean]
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
