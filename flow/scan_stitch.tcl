# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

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

# Remove what drove a scan output before stitching, once it drives nothing
proc remove_dangling_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "scan stitch: removing [$inst getName] ([[$inst getMaster] getName]), which drove only a scan output"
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

# Cut each clock's flops into strips, one chain each, snaking in bands two rows tall
set report [open [file join $results_dir scan_chains.txt] w]
set band [expr {round(0.54 * $dbu)}]
dict for {clock ports} $scan_chains {
  if {![dict exists $flops_of $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  set flops [dict get $flops_of $clock]
  set flops [lmap inst $flops {
    if {[matches_any [$inst getName] $scan_exclude]} continue
    set inst
  }]
  set count [llength $ports]
  if {[llength $flops] > $count * $scan_max_length} {
    error "scan stitch: [llength $flops] flops on $clock need more than $count chains"
  }
  set by_x [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} $flops]
  set total [llength $by_x]
  for {set chain_index 0} {$chain_index < $count} {incr chain_index} {
    set first [expr {$total * $chain_index / $count}]
    set last [expr {$total * ($chain_index + 1) / $count - 1}]
    set chain [order_by_location [lrange $by_x $first $last] $band]
    set chain [move_off_ends $chain $scan_no_end]
    set port [lindex $ports $chain_index]

    # Connect scan_in, flop to flop, and scan_out
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan stitch: no port scan_in\[$port\] or scan_out\[$port\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$port"]
      $scan_in connect $previous
    }
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [scan_net_of $inst QN]
    }
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$old ne "NULL" && $old ne $previous} {
      remove_dangling_driver $old
    }

    puts [format "scan stitch: chain %d on %s, %d flops" $port $clock [llength $chain]]
    puts $report "chain $port $clock [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
  }
}
close $report
