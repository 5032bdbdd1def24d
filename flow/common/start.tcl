# Release 1.2's outline and pins

set start_def [file join $flow_dir start $design.def]

# Read the die, rows and signal pins of a start DEF, in database units
# Each pin is a dict of layer, shape (its box about the location), location and status.
proc read_start {path} {
  set die {}
  set rows {}
  set pins [dict create]
  set name ""
  set in_pins 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y across up step_x step_y]} {
      lappend rows [list $x $y $across $up $step_x $step_y]
    } elseif {[regexp {^PINS \d+} $line]} {
      set in_pins 1
    } elseif {$line eq "END PINS"} {
      set in_pins 0
    } elseif {!$in_pins} {
      continue
    } elseif {[regexp {^- (\S+) } $line -> name]} {
      # Skip the supply pins, which the power grid makes
      if {[regexp {USE (POWER|GROUND)} $line]} {
        set name ""
      } else {
        dict set pins $name [dict create]
      }
    } elseif {$name eq ""} {
      continue
    } elseif {[regexp {^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      if {[dict exists $pins $name layer]} {
        error "layout: start pin $name has more than one shape"
      }
      dict set pins $name layer $layer
      dict set pins $name shape [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N} $line -> status x y]} {
      dict set pins $name status $status
      dict set pins $name location [list $x $y]
    }
  }
  close $channel
  if {![llength $die] || ![llength $rows] || ![dict size $pins]} {
    error "layout: $path lacks DIEAREA, ROW or PINS"
  }
  dict for {name pin} $pins {
    if {![dict exists $pin shape] || ![dict exists $pin location]} {
      error "layout: start pin $name has no shape or no location"
    }
  }
  puts "layout: start $path, [llength $rows] rows, [dict size $pins] signal pins"
  return [list $die $rows $pins]
}

# Stop unless the die and the rows' extent equal the start's
proc check_outline {start_die start_rows} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set boxes [lmap row $start_rows {
    lassign $row x y across up step_x step_y
    list $x $y [expr {$x + ($across - 1) * $step_x + [$site getWidth]}] [expr {$y + ($up - 1) * $step_y + [$site getHeight]}]
  }]
  set start_core [bounding_box $boxes]
  set area [$block getDieArea]
  set die [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  set core [bounding_box [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  if {$die ne $start_die || $core ne $start_core} {
    error "layout: die {$die} and core {$core} differ from release 1.2's {$start_die} and {$start_core}"
  }
  puts "layout: die {$die} and core {$core} equal release 1.2's"
}

proc bounding_box {boxes} {
  lassign [lindex $boxes 0] x0 y0 x1 y1
  foreach box $boxes {
    set x0 [expr {min($x0, [lindex $box 0])}]
    set y0 [expr {min($y0, [lindex $box 1])}]
    set x1 [expr {max($x1, [lindex $box 2])}]
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# Place each signal pin by name where the start has it
# place_pin rounds a pin's size up to an even number of database units, so a pin that the start
# draws an odd number of units long gets the start's box after it.
proc place_start_pins {pins skip} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set names {}
  set extra {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend names $name
    if {![dict exists $pins $name]} {
      lappend extra $name
    }
  }
  set missing {}
  foreach name [dict keys $pins] {
    if {$name ni $names} {
      lappend missing $name
    }
  }
  if {[llength $missing] || [llength $extra]} {
    error "layout: ports differ from the start, [llength $missing] missing (first [lindex $missing 0]), [llength $extra] new (first [lindex $extra 0])"
  }
  set placed 0
  set reshaped 0
  foreach name $names {
    if {$name in $skip} {
      continue
    }
    set pin [dict get $pins $name]
    lassign [dict get $pin location] x y
    lassign [dict get $pin shape] x0 y0 x1 y1
    set status [expr {[dict get $pin status] eq "PLACED" ? "-placed_status" : ""}]
    place_pin -pin_name $name -layer [dict get $pin layer] -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -pin_size [list [expr {($x1 - $x0) / $dbu}] [expr {($y1 - $y0) / $dbu}]] {*}$status
    incr placed

    # Set the start's box where place_pin rounded it
    set bpin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set want [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $want} {
      set layer [$box getTechLayer]
      odb::dbBox_destroy $box
      odb::dbBox_create $bpin $layer {*}$want
      incr reshaped
    }
  }
  puts "layout: $placed pins placed by name from the start, $reshaped of them given the start's odd size"
}

# Stop unless every signal pin has the start's layer, box and status
# DEF writes a firm pin, as place_pin leaves one, as fixed.
proc check_pins {pins} {
  set block [ord::get_db_block]
  set differ {}
  dict for {name pin} $pins {
    lassign [dict get $pin location] x y
    lassign [dict get $pin shape] x0 y0 x1 y1
    set want [list [dict get $pin layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] [dict get $pin status]]
    set have {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend have [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
          [string map {FIRM FIXED} [$bpin getPlacementStatus]]
      }
    }
    if {$have ne $want} {
      lappend differ "$name {$have} for {$want}"
    }
  }
  if {[llength $differ]} {
    error "layout: [llength $differ] pins differ from release 1.2's, first [lindex $differ 0]"
  }
  puts "layout: [dict size $pins] pins equal release 1.2's"
}

lassign [read_start $start_def] start_die start_rows start_pins
