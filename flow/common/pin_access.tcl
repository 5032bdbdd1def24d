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

# Read the contacts of every standard cell, in nanometres of the cell's own frame
proc read_cell_contacts {path} {
  global cell_contacts
  set cell_contacts [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 5} {
      dict lappend cell_contacts [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
  if {![dict size $cell_contacts]} {
    error "layout: no cell contacts in $path"
  }
}

# Place a cell's contacts in the design
proc contact_boxes {inst} {
  global cell_contacts
  set master [$inst getMaster]
  if {![dict exists $cell_contacts [$master getName]]} {
    return {}
  }
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach box [dict get $cell_contacts [$master getName]] {
    lassign $box x1 y1 x2 y2
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    lappend boxes [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
  }
  return $boxes
}

# Whether spans cover the interval from low to high
proc spans_cover {spans low high} {
  set reach $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start stop
    if {$start > $reach} {
      break
    }
    set reach [expr {max($reach, $stop)}]
  }
  return [expr {$reach >= $high}]
}

# Whether M1 runs past a contact on all four sides
# The kit's rule wants at least one edge of every V0 to lie on an M1 edge.
proc enclosed_on_all_sides {contact boxes} {
  lassign $contact x1 y1 x2 y2
  set above {}
  set below {}
  set left {}
  set right {}
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2
    if {$bx1 < $x2 && $bx2 > $x1} {
      if {$by1 <= $y2 && $by2 > $y2} {
        lappend above [list $bx1 $bx2]
      }
      if {$by1 < $y1 && $by2 >= $y1} {
        lappend below [list $bx1 $bx2]
      }
    }
    if {$by1 < $y2 && $by2 > $y1} {
      if {$bx1 < $x1 && $bx2 >= $x1} {
        lappend left [list $by1 $by2]
      }
      if {$bx1 <= $x2 && $bx2 > $x2} {
        lappend right [list $by1 $by2]
      }
    }
  }
  return [expr {[spans_cover $above $x1 $x2] && [spans_cover $below $x1 $x2] &&
    [spans_cover $left $y1 $y2] && [spans_cover $right $y1 $y2]}]
}

# Find pin accesses that leave a gate contact with M1 past all its edges
# The router does not see the contacts, since the cell's LEF draws none, so each contact under a
# pin is taken from the cells' layouts and checked against the pin and the router's M1. The
# obstruction for a found access is the open end of the finger that holds the contact.
proc finger_crossings {nets layer} {
  set found {}
  foreach net $nets {
    set wires [wire_m1_boxes $net $layer]
    if {![llength $wires]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set pins {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry pin_layer rect
        if {$pin_layer eq $layer} {
          lappend pins [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
      foreach contact [contact_boxes [$iterm getInst]] {
        lassign $contact cx1 cy1 cx2 cy2
        set on_pin 0
        foreach pin $pins {
          lassign $pin px1 py1 px2 py2
          if {$px1 <= $cx1 && $py1 <= $cy1 && $px2 >= $cx2 && $py2 >= $cy2} {
            set on_pin 1
          }
        }
        if {!$on_pin || ![enclosed_on_all_sides $contact [concat $pins $wires]]} {
          continue
        }
        set blocked $contact
        foreach end [finger_ends $iterm $layer] {
          lassign $end ex1 ey1 ex2 ey2
          if {$ex1 <= $cx1 && $ex2 >= $cx2 && $ey1 <= $cy1 && $ey2 >= $cy2} {
            set blocked $end
          }
        }
        lappend found [list $iterm $blocked]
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

# Print the accesses found, one a line
proc report_crossings {found stage} {
  puts "layout: $stage [llength $found] pin accesses enclose a gate contact"
  foreach item $found {
    lassign $item iterm end
    set inst [$iterm getInst]
    puts [format "layout:   %s %s/%s net %s end {%s}" [[$inst getMaster] getName] [$inst getName] \
      [[$iterm getMTerm] getName] [[$iterm getNet] getName] $end]
  }
}

# Find the signal nets whose wires come within a distance of any of the boxes given
proc nets_near {block boxes distance} {
  set found [dict create]
  foreach net [signal_nets $block] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$bbox xMin] <= $x2 + $distance && [$bbox xMax] >= $x1 - $distance &&
          [$bbox yMin] <= $y2 + $distance && [$bbox yMax] >= $y1 - $distance} {
        dict set found [$net getName] $net
        break
      }
    }
  }
  return $found
}

# Give a cell the next drive strength of its function, whose pins are drawn otherwise
proc resize_for_access {inst} {
  global dont_use_cells
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+x)(\d+)(f?_ASAP7_75t_\w+)$} $name -> stem drive tail]} {
    return 0
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {[regexp "^[string map {. \\.} $stem](\\d+)[string map {. \\.} $tail]\$" $other -> size] && $size != $drive} {
        set banned 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern $other]} {
            set banned 1
          }
        }
        if {!$banned} {
          lappend sizes [list $size $master]
        }
      }
    }
  }
  if {![llength $sizes]} {
    return 0
  }
  set sizes [lsort -integer -index 0 $sizes]
  set choice [lindex $sizes 0 1]
  foreach size $sizes {
    if {[lindex $size 0] > $drive} {
      set choice [lindex $size 1]
      break
    }
  }
  puts "layout: eco resizes [$inst getName] from $name to [$choice getName] for its pin access"
  $inst swapMaster $choice
  return 1
}

# Wiring faults other than loops, and the nets left open with a box around the first open point of each
# A loop joins a net to itself twice and breaks no rule, and the router leaves a few on every tie net.
proc wiring_faults {block} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set open [dict create]
  set count [with_output_to_variable report {check_wiring -verbose}]
  foreach line [split $report \n] {
    if {[string match "Loop *" $line]} {
      incr count -1
    } elseif {[regexp {^Open (\S+) \S+ \(([-0-9.]+), ([-0-9.]+)\)} $line -> name x y] && ![dict exists $open $name]} {
      set x [expr {round($x * $dbu)}]
      set y [expr {round($y * $dbu)}]
      dict set open $name [list $x $y $x $y]
    }
  }
  return [list $count $open]
}

# Take the routed wires off nets
proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Legalize the resized cells alone and take the wires off their nets
proc replace_resized {block resized} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $resized $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $resized {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  destroy_wires $nets
}

# Route the changed nets, then reroute every net whose access encloses a gate contact
# Each pass keeps the router off the fingers' open ends with M1 obstructions and takes them out
# again after the route. Where the obstructions leave a net open, the pin has no other way in
# there, so its cell takes another drive strength and the net is routed free. Every net is
# checked again after each pass, since a new route can take such an access elsewhere.
proc route_clear_of_finger_ends {block top_layer drc_report contacts {passes 4}} {
  read_cell_contacts $contacts
  set m1 [[ord::get_db_tech] findLayer M1]
  detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $drc_report
  set crossings [finger_crossings [signal_nets $block] $m1]
  report_crossings $crossings "after routing,"
  set crossed_ends [dict create]
  set faults_before [check_wiring]
  set kept_faults [lindex [wiring_faults $block] 0]
  for {set pass 1} {$pass <= $passes && [llength $crossings]} {incr pass} {
    set rerouted [dict create]
    set cells {}
    foreach item $crossings {
      lassign $item iterm end
      set net [$iterm getNet]
      dict set rerouted [$net getName] $net
      dict lappend crossed_ends [$net getName] $end
      lappend cells [$iterm getInst]
    }

    # Keep each rerouted net off every end that it crossed in an earlier pass too
    # A pin with two fingers otherwise sends the route from one end to the other.
    set obstructions {}
    set blocked {}
    dict for {name net} $rerouted {
      foreach end [lsort -unique [dict get $crossed_ends $name]] {
        lappend obstructions [odb::dbObstruction_create $block $m1 {*}$end]
        lappend blocked $end
      }
    }
    destroy_wires [dict values $rerouted]
    puts "layout: eco pass $pass reroutes [dict size $rerouted] nets at gate contacts"
    detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $drc_report

    # Route the neighbours again too where the obstructions left a net open
    # A crowded pin has no way in while its neighbours keep their wires.
    if {[check_wiring] > $faults_before} {
      set neighbours [nets_near $block $blocked 1000]
      destroy_wires [dict values [dict merge $neighbours $rerouted]]
      puts "layout: eco pass $pass reroutes [dict size $neighbours] nets beside the open pins"
      detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $drc_report
    }
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }

    # Resize the cells whose pins the obstructions closed
    set faults [check_wiring]
    if {$faults > $faults_before} {
      puts "layout: eco pass $pass left [expr {$faults - $faults_before}] new wiring faults"
      set resized {}
      foreach inst [lsort -unique $cells] {
        if {[resize_for_access $inst]} {
          lappend resized $inst
        }
      }
      replace_resized $block $resized
      destroy_wires [dict values $rerouted]
      detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $drc_report
    }
    set crossings [finger_crossings [signal_nets $block] $m1]
    report_crossings $crossings "after pass $pass,"
  }
  if {[llength $crossings]} {
    error "layout: [llength $crossings] pin accesses still enclose a gate contact after $passes passes"
  }

  # Route the nets left open again, with their neighbours and no obstructions
  # The last pass can leave a crowded pin open once its own obstructions are gone.
  lassign [wiring_faults $block] faults open
  for {set round 1} {$round <= $passes && $faults > $kept_faults && [dict size $open]} {incr round} {
    set neighbours [nets_near $block [dict values $open] 1000]
    foreach name [dict keys $open] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        dict set neighbours $name $net
      }
    }
    destroy_wires [dict values $neighbours]
    puts "layout: eco round $round reroutes [dict size $neighbours] nets around [dict size $open] open nets"
    detailed_route -bottom_routing_layer M1 -top_routing_layer $top_layer -output_drc $drc_report
    lassign [wiring_faults $block] faults open
  }
  if {$faults > $kept_faults} {
    error "layout: [expr {$faults - $kept_faults}] new wiring faults after the reroute at gate contacts"
  }
}
