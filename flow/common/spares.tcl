# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Collect the free stretches of each row
# A row that the floorplan cut around a macro and its halo is already split, so the rows alone give
# the standard-cell area. Fixed cells (taps, end caps) and blockages are taken out of it below.
proc spare_row_map {} {
  global block
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box xMin]]
  }
  return $rows
}

proc spare_occupied {} {
  global block
  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y [[$inst getMaster] getHeight]} {
      dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
  }
  return $occupied
}

# Boxes that no group may touch: blockages and the port-register regions
proc spare_keepouts {} {
  global block
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Test whether a cluster of the given rows and width fits at x, y (database units)
proc spare_fits {x y width row_count} {
  global spare_rows spare_taken spare_avoid row_height
  foreach box $spare_avoid {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $row_count * $row_height > $y0} {
      return 0
    }
  }
  for {set index 0} {$index < $row_count} {incr index} {
    set row_y [expr {$y + $index * $row_height}]
    if {![dict exists $spare_rows $row_y]} {
      return 0
    }
    set inside 0
    foreach segment [dict get $spare_rows $row_y] {
      lassign $segment low high orient site origin
      if {$x >= $low && $x + $width <= $high && ($x - $origin) % $site == 0} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      return 0
    }
    if {[dict exists $spare_taken $row_y]} {
      foreach span [dict get $spare_taken $row_y] {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          return 0
        }
      }
    }
  }
  return 1
}

# Find the free place nearest a point for a cluster, searching out to reach in each direction
# Candidates step one row and one site, nearest first, so that a group finds a channel between macros.
proc spare_spot {x y width row_count reach} {
  global spare_rows row_height site_width
  set step $site_width
  set candidates {}
  set half_rows [expr {int($reach / $row_height)}]
  set half_steps [expr {int($reach / $step)}]
  set row_y [lindex [lsort -integer [dict keys $spare_rows]] 0]
  set base_y [expr {$row_y + round(double($y - $row_y) / $row_height) * $row_height}]
  set origin [lindex [dict get $spare_rows $row_y] 0 4]
  set base_x [expr {$origin + round(double($x - $origin) / $step) * $step}]
  for {set i -$half_steps} {$i <= $half_steps} {incr i} {
    for {set j -$half_rows} {$j <= $half_rows} {incr j} {
      set dx [expr {$i * $step}]
      set dy [expr {$j * $row_height}]
      lappend candidates [list [expr {$dx * $dx + $dy * $dy}] [expr {$base_x + $dx}] [expr {$base_y + $dy}]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate -> cx cy
    if {[spare_fits $cx $cy $width $row_count]} {
      return [list $cx $cy]
    }
  }
  return {}
}

# Lay a list of instances into rows from x, y, one site apart, fix them and mark their room taken
proc spare_lay {insts x y width} {
  global spare_rows spare_taken row_height site_width
  set cursor $x
  set row_y $y
  foreach inst $insts {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor + $cell_width > $x + $width} {
      set cursor $x
      incr row_y $row_height
    }
    set orient [lindex [dict get $spare_rows $row_y] 0 2]
    $inst setOrient $orient
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus FIRM
    set cursor [expr {$cursor + $cell_width + $site_width}]
  }
  for {set row $y} {$row <= $row_y} {incr row $row_height} {
    dict lappend spare_taken $row [list [expr {$x - $site_width}] [expr {$x + $width + $site_width}]]
  }
}

# Rows that a list of masters needs when laid width wide
proc spare_rows_needed {masters width} {
  global site_width
  set rows 1
  set cursor 0
  foreach master $masters {
    set cell_width [$master getWidth]
    if {$cursor + $cell_width > $width} {
      set cursor 0
      incr rows
    }
    set cursor [expr {$cursor + $cell_width + $site_width}]
  }
  return $rows
}

proc spare_master {name} {
  global db spare_threshold
  set master [$db findMaster ${name}_ASAP7_75t_$spare_threshold]
  if {$master eq "NULL"} {
    error "spares: no master ${name}_ASAP7_75t_$spare_threshold"
  }
  return $master
}

# Read the rows, fixed cells and keep-outs
set spare_rows [spare_row_map]
set spare_taken [spare_occupied]
set spare_avoid [spare_keepouts]
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

# Group contents: master, count and the tie that holds its inputs
# The mix follows the masters that the level's netlist uses most (specification, Spare cells).
# The flops take the scan master of the level's registers and sit on the level's clock like any
# register, so the tree builder and the chains take them.
set spare_mix {
  SDFHx1  flop     2 low
  INVx1   inverter 2 high
  NAND2x1 nand     2 low
  NOR2x1  nor      2 high
  AOI22x1 aoi      1 low
  OAI22x1 oai      1 high
  XOR2x2  xor      1 low
  BUFx4   buffer   1 low
}
set spare_width [expr {round($spare_group_width * $dbu)}]
set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no net on $spare_clock or scan_en"
}

# Lay the grid over the core
# Each grid point is the centre of one tile of the core. A point in a port-register region moves
# to an end of the region that the level names, and a point on a macro takes the nearest free place
# in its tile, or is dropped if its tile has none.
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set tile_x [expr {double([$core dx]) / $columns}]
set tile_y [expr {double([$core dy]) / $grid_rows}]
set reach [expr {round(max($tile_x, $tile_y) / 2)}]
set group_masters [list [spare_master TIEHIx1] [spare_master TIELOx1]]
foreach {name kind count tie} $spare_mix {
  lappend group_masters {*}[lrepeat $count [spare_master $name]]
}
set row_count [spare_rows_needed $group_masters $spare_width]
set group_height [expr {$row_count * $row_height}]

set group_count 0
set dropped 0
set spare_count 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $tile_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $tile_y)}]

    # Move the point out of a port-register region, to the ends of the region that takes its groups
    foreach region [$block getRegions] {
      if {![dict exists $spare_region_exits [$region getName]]} {
        continue
      }
      lassign [dict get $spare_region_exits [$region getName]] anchor sides
      set anchor_box [lindex [[$block findRegion $anchor] getBoundaries] 0]
      foreach box [$region getBoundaries] {
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        set across [expr {$anchor eq [$region getName] ? $x : ([$anchor_box xMin] + [$anchor_box xMax]) / 2}]
        set best ""
        foreach side $sides {
          switch $side {
            south {set moved [list $across [expr {[$anchor_box yMin] - $group_height / 2 - $row_height}]]}
            north {set moved [list $across [expr {[$anchor_box yMax] + $group_height / 2 + $row_height}]]}
          }
          set gap [expr {abs([lindex $moved 0] - $x) + abs([lindex $moved 1] - $y)}]
          if {$best eq "" || $gap < [lindex $best 0]} {
            set best [list $gap {*}$moved]
          }
        }
        lassign $best -> x y
      }
    }

    # Make the group's cells
    set insts {}
    set prefix spare_$group_count
    set ties [dict create]
    # Name the tie nets apart from the ties, since a parasitics file can't tell a net from an instance
    # of the same name.
    foreach {level_name inst_name} {high tie_high low tie_low} {
      set master [spare_master [expr {$level_name eq "high" ? "TIEHIx1" : "TIELOx1"}]]
      set tie [odb::dbInst_create $block $master ${prefix}_$inst_name]
      set net [odb::dbNet_create $block ${prefix}_$level_name]
      [$tie findITerm [expr {$level_name eq "high" ? "H" : "L"}]] connect $net
      dict set ties $level_name $net
      lappend insts $tie
    }
    foreach {name kind count tie} $spare_mix {
      for {set index 0} {$index < $count} {incr index} {
        set inst [odb::dbInst_create $block [spare_master $name] ${prefix}_${kind}_$index]
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          if {$kind eq "flop"} {
            switch $pin {
              CLK {$iterm connect $clock_net}
              SE {$iterm connect $scan_enable}
              D {$iterm connect [dict get $ties $tie]}
            }
            continue
          }
          $iterm connect [dict get $ties $tie]
        }
        lappend insts $inst
      }
    }

    # Place the group, or take it out again if its tile has no room
    set spot [spare_spot [expr {$x - $spare_width / 2}] [expr {$y - $row_count * $row_height / 2}] $spare_width $row_count $reach]
    if {$spot eq ""} {
      foreach inst $insts {
        odb::dbInst_destroy $inst
      }
      foreach net [dict values $ties] {
        odb::dbNet_destroy $net
      }
      incr dropped
      continue
    }
    spare_lay $insts {*}$spot $spare_width

    # Keep the gates, ties and tie nets through repair
    # The flops stay free, since the tree builder stops on a dont_touch register.
    foreach inst $insts {
      if {![string match *_flop_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
      }
    }
    foreach net [dict values $ties] {
      set_dont_touch [get_nets [$net getName]]
    }
    incr spare_count [expr {[llength $insts] - [dict size $ties]}]
    incr group_count
  }
}

puts [format "spares: %d groups on a %d by %d grid of %.1f by %.1f um tiles, %d tiles without room" \
  $group_count $columns $grid_rows [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}] $dropped]
puts "spares: $spare_count spare cells, ties aside"
