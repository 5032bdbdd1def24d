# Pin access on M1 fingers

# Collect the M1 boxes that the router drew for a net, its wire segments and via pads
proc wire_m1_boxes {net layer} {
  set boxes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $boxes
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      if {[$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      continue
    }
    set via_boxes [$via getBoxes]
    set left [tcl::mathfunc::min {*}[lmap box $via_boxes {$box xMin}]]
    set bottom [tcl::mathfunc::min {*}[lmap box $via_boxes {$box yMin}]]
    set dx [expr {[$shape xMin] - $left}]
    set dy [expr {[$shape yMin] - $bottom}]
    foreach box $via_boxes {
      if {[$box getTechLayer] eq $layer} {
        lappend boxes [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
  }
  return $boxes
}

# Find the open ends of a pin's horizontal M1 fingers
# A finger is one wire tall, and its open end is the part that no other box of the pin covers and
# that runs out into the cell on one side. The gate contact (V0) of an input sits under such an end.
proc finger_ends {iterm layer} {
  set width [$layer getWidth]
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry pin_layer rect
    if {$pin_layer eq $layer} {
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  set ends {}
  foreach finger $boxes {
    lassign $finger x1 y1 x2 y2
    if {$y2 - $y1 != $width || $x2 - $x1 <= $width} {
      continue
    }
    set covered {}
    foreach other $boxes {
      lassign $other ox1 oy1 ox2 oy2
      if {$other eq $finger || $oy1 > $y1 || $oy2 < $y2 || $ox2 <= $x1 || $ox1 >= $x2} {
        continue
      }
      lappend covered [list [expr {max($ox1, $x1)}] [expr {min($ox2, $x2)}]]
    }
    set parts {}
    set start $x1
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $start} {
        lappend parts [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < $x2} {
      lappend parts [list $start $x2]
    }
    foreach part $parts {
      lassign $part low high
      if {($low == $x1) != ($high == $x2)} {
        lappend ends [list $low $y1 $high $y2]
      }
    }
  }
  return $ends
}

# Find pin accesses whose router M1 crosses a finger's open end
# The cut under the end then has M1 past all four of its edges, which breaks the kit's rule that
# a V0 is exactly as wide as its M1 across the wire. The router does not see the cut, since the
# cell's LEF draws no V0, so the access is found by its shape: M1 above and below the end at once.
proc finger_crossings {nets layer} {
  set found {}
  foreach net $nets {
    set wires [wire_m1_boxes $net $layer]
    if {![llength $wires]} {
      continue
    }
    foreach iterm [$net getITerms] {
      foreach end [finger_ends $iterm $layer] {
        lassign $end fx1 fy1 fx2 fy2
        set below {}
        set above {}
        foreach box $wires {
          lassign $box x1 y1 x2 y2
          if {$x2 <= $fx1 || $x1 >= $fx2 || $y2 < $fy1 || $y1 > $fy2} {
            continue
          }
          set span [list [expr {max($x1, $fx1)}] [expr {min($x2, $fx2)}]]
          if {$y1 < $fy1} {
            lappend below $span
          }
          if {$y2 > $fy2} {
            lappend above $span
          }
        }
        set crossed 0
        foreach low $below {
          foreach high $above {
            if {max([lindex $low 0], [lindex $high 0]) < min([lindex $low 1], [lindex $high 1])} {
              set crossed 1
            }
          }
        }
        if {$crossed} {
          lappend found [list $iterm $end]
        }
      }
    }
  }
  return $found
}

# List the nets that carry signals
proc signal_nets {block} {
  return [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }]
}

# Print the crossings found, one access a line
proc report_crossings {found stage} {
  puts "layout: $stage [llength $found] pin accesses cross a finger end"
  foreach item $found {
    lassign $item iterm end
    set inst [$iterm getInst]
    puts [format "layout:   %s %s/%s net %s end {%s}" [[$inst getMaster] getName] [$inst getName] \
      [[$iterm getMTerm] getName] [[$iterm getNet] getName] $end]
  }
}

# Route the changed nets, then reroute every net whose access crosses a finger end
# Each pass keeps the router off the crossed ends with M1 obstructions and takes them out again
# after the route. A net that the obstructions left open is then routed free, and every net is
# checked again, since a new route can take such an access elsewhere.
proc route_clear_of_finger_ends {block top_layer drc_report {passes 4}} {
  set m1 [[ord::get_db_tech] findLayer M1]
  detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $drc_report
  set crossings [finger_crossings [signal_nets $block] $m1]
  report_crossings $crossings "after routing,"
  set crossed_ends [dict create]
  for {set pass 1} {$pass <= $passes && [llength $crossings]} {incr pass} {
    set rerouted [dict create]
    foreach item $crossings {
      lassign $item iterm end
      set net [$iterm getNet]
      dict set rerouted [$net getName] $net
      dict lappend crossed_ends [$net getName] $end
    }

    # Keep each rerouted net off every end that it crossed in an earlier pass too
    # A pin with two fingers otherwise sends the route from one end to the other.
    set obstructions {}
    dict for {name net} $rerouted {
      foreach end [lsort -unique [dict get $crossed_ends $name]] {
        lappend obstructions [odb::dbObstruction_create $block $m1 {*}$end]
      }
    }
    dict for {name net} $rerouted {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    puts "layout: eco pass $pass reroutes [dict size $rerouted] nets at finger ends"
    detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $drc_report
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
    set faults [check_wiring]
    if {$faults > 0} {
      puts "layout: eco pass $pass left $faults wiring faults, routed again without obstructions"
      detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $drc_report
    }
    set crossings [finger_crossings [signal_nets $block] $m1]
    report_crossings $crossings "after pass $pass,"
  }
  if {[llength $crossings]} {
    error "layout: [llength $crossings] pin accesses still cross a finger end after $passes passes"
  }
}
