# Scan chain stitching by clock leaf and location

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [$inst getBlock]
    set net [odb::dbNet_create $block "scan_[$inst getId]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Count clock inverters as buffers, so a walk up the tree passes through them
proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Remove what drove a scan output or scan input before stitching, once it drives nothing
# Registers and macros are never removed, since their other outputs may still be used.
proc remove_dangling_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
      return
    }
    lappend drivers $inst
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan stitch: removing [$inst getName] ([[$inst getMaster] getName]), which drove only a scan connection"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling_driver $input
    }
  }
}

# Group the scan flops by clock
set flops_of [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "direction == input"] {
  if {[get_property $pin name] ne "CLK"} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "scan stitch: [get_full_name $pin] has [llength $clocks] clocks"
  }
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  dict lappend flops_of [get_full_name [lindex $clocks 0]] $inst
}
foreach clock [dict keys $flops_of] {
  if {![dict exists $scan_chains $clock]} {
    error "scan stitch: no chains are planned for the scan flops on $clock"
  }
}

# Driver of a register's clock pin: a leaf buffer of the tree, a clock gate or a port
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [$iterm getInst]]
    }
  }
  return [list [[lindex [$net getBTerms] 0] getName] ""]
}

# Clock gate above a leaf, or the port for an ungated leaf
proc clock_gate_of {driver} {
  while {$driver ne "" && [is_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
  }
  if {$driver eq ""} {
    return ""
  }
  return [$driver getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Order the flops of one leaf from a start point, each to the nearest one left
proc order_leaf {flops start} {
  set points [lmap inst $flops {list $inst {*}[centre $inst]}]
  set order {}
  set here $start
  while {[llength $points]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach point $points {
      set gap [distance $here [lrange $point 1 2]]
      if {$gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
      incr index
    }
    set point [lindex $points $best]
    set points [lreplace $points $best $best]
    lappend order [lindex $point 0]
    set here [lrange $point 1 2]
  }
  return $order
}

# Order a set of flops as a U: down the west half, back up the east half
proc order_by_location {flops band} {
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {down up} {
    set rows [dict create]
    foreach point $part {
      dict lappend rows [expr {[lindex $point 2] / $band}] $point
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach point $row {
        lappend order [lindex $point 0]
      }
    }
  }
  return $order
}

# Keep synchronizer first stages off the chain ends
proc move_off_ends {chain patterns} {
  foreach end {0 end} {
    set step [expr {$end eq "0" ? 1 : -1}]
    set index [expr {$end eq "0" ? 0 : [llength $chain] - 1}]
    if {![matches_any [[lindex $chain $index] getName] $patterns]} {
      continue
    }
    for {set other [expr {$index + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
      if {![matches_any [[lindex $chain $other] getName] $patterns]} {
        set moved [lindex $chain $index]
        lset chain $index [lindex $chain $other]
        lset chain $other $moved
        break
      }
    }
  }
  return $chain
}

# Net that feeds a chain from its scan_in port, or from the buffer on that port once the ports are buffered
# Repair buffers further along are left to be removed with the old connection, since they sit on its route.
proc chain_head {port past_buffer} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$port"]
    $bterm connect $net
    return $net
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {!$past_buffer || [llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return $net
  }
  return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Pin that a chain's last flop drives: the port, or the input of the buffer on it once the ports are buffered
# Before placement the port hangs on a tied-off buffer from synthesis, which the stitch removes.
proc chain_tail {port past_buffer} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set net [$bterm getNet]
  if {!$past_buffer || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    return $bterm
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return $bterm
  }
  return [$driver findITerm A]
}

# Order the leaves of a clock and the flops in each, finishing each clock gate's leaves before the next gate
proc order_by_leaf {clock flops} {
  set block [ord::get_db_block]

  # Collect the leaves, their gates and places
  set leaf_flops [dict create]
  set leaf_gate [dict create]
  foreach inst $flops {
    lassign [clock_driver $inst] leaf driver
    if {![dict exists $leaf_flops $leaf]} {
      dict set leaf_gate $leaf [expr {$driver eq "" ? $leaf : [clock_gate_of $driver]}]
    }
    dict lappend leaf_flops $leaf $inst
  }
  set leaf_place [dict create]
  dict for {leaf members} $leaf_flops {
    set x 0.0
    set y 0.0
    foreach inst $members {
      lassign [centre $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
    }
    set size [llength $members]
    dict set leaf_place $leaf [list [expr {$x / $size}] [expr {$y / $size}]]
  }

  # Walk the leaves from the south-west corner of the core
  set core [$block getCoreArea]
  set here [list [$core xMin] [$core yMin]]
  set gate ""
  set left [dict keys $leaf_flops]
  set order {}
  while {[llength $left]} {
    set candidates [lmap leaf $left {
      if {[dict get $leaf_gate $leaf] ne $gate} continue
      set leaf
    }]
    if {![llength $candidates]} {
      set candidates $left
    }
    set best ""
    set best_distance 1e18
    foreach leaf $candidates {
      set gap [distance $here [dict get $leaf_place $leaf]]
      if {$gap < $best_distance} {
        set best $leaf
        set best_distance $gap
      }
    }
    set left [lsearch -all -inline -exact -not $left $best]
    set gate [dict get $leaf_gate $best]
    set members [order_leaf [dict get $leaf_flops $best] $here]
    lappend order {*}$members
    set here [centre [lindex $members end]]
  }
  puts [format "scan stitch: %s has %d scan flops on %d clock leaves under %d clock gates and ports" \
    $clock [llength $order] [dict size $leaf_flops] [llength [lsort -unique [dict values $leaf_gate]]]]
  return $order
}

# Stitch each clock's chains
# Before the tree is built the flops are cut into strips, one chain each, snaking in bands two rows tall.
# After it, each clock's walk over its leaves is cut into chains of equal length.
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set band [expr {round(0.54 * $dbu)}]
set report [open [file join $results_dir scan_chains.txt] w]
dict for {clock ports} $scan_chains {
  if {![dict exists $flops_of $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  set flops [lmap inst [dict get $flops_of $clock] {
    if {[matches_any [$inst getName] $scan_exclude]} continue
    set inst
  }]
  set count [llength $ports]
  if {[llength $flops] > $count * $scan_max_length} {
    error "scan stitch: [llength $flops] flops on $clock need more than $count chains"
  }
  if {$tree_built} {
    set order [order_by_leaf $clock $flops]
  } else {
    set order [lsort -command {apply {{a b} {
      expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
    }}} $flops]
  }

  set total [llength $order]
  for {set chain_index 0} {$chain_index < $count} {incr chain_index} {
    set first [expr {$total * $chain_index / $count}]
    set last [expr {$total * ($chain_index + 1) / $count - 1}]
    set chain [lrange $order $first $last]
    if {!$tree_built} {
      set chain [order_by_location $chain $band]
    }
    set chain [move_off_ends $chain $scan_no_end]
    set port [lindex $ports $chain_index]
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: no port scan_in\[$port\] or scan_out\[$port\]"
    }

    # Connect scan_in, flop to flop, and scan_out
    set old_nets {}
    set previous [chain_head $port $tree_built]
    foreach inst $chain {
      set iterm [$inst findITerm SI]
      if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $previous} {
        lappend old_nets [[$iterm getNet] getName]
        $iterm disconnect
      }
      $iterm connect $previous
      set previous [scan_net_of $inst QN]
    }
    set tail [chain_tail $port $tree_built]
    set old [$tail getNet]
    $tail disconnect
    $tail connect $previous
    if {$old ne "NULL" && $old ne $previous} {
      lappend old_nets [$old getName]
    }
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        remove_dangling_driver $net
      }
    }

    puts [format "scan stitch: chain %d on %s, %d flops" $port $clock [llength $chain]]
    puts $report "chain $port $clock [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
