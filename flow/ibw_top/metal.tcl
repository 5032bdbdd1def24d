# Metal-only ECO on the routed top

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common pin_access.tcl]

set timing_corners {slow fast}
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set m1 [$tech findLayer M1]
read_cell_contacts [file join $kit_dir cell_contacts.txt]

# Highest layer that the change may draw on, vias by their upper layer; every layer above stays as
# the base has it
set eco_top_layer M4
set top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]

# Shapes of a net's routed wire: layer or via, and box
proc wire_shapes {net} {
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend found [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    } else {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort -unique $found]
}

# Routing level of a shape's layer, or of a via's upper layer
proc shape_level {name} {
  global tech block
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    set via [$tech findVia $name]
    if {$via eq "NULL"} {
      set via [$block findVia $name]
    }
    set layer [$via getTopLayer]
  }
  return [$layer getRoutingLevel]
}

proc wire_top_level {net} {
  set level 0
  foreach shape [wire_shapes $net] {
    set level [expr {max($level, [shape_level [lindex $shape 0]])}]
  }
  return $level
}

# Test whether a shape lies within the base shapes of its layer, as a wire that a cut shortens or
# whose segments the router joins once a junction is gone
proc inside_any {shape shapes} {
  lassign $shape layer x1 y1 x2 y2
  foreach axis {y x} {
    set spans {}
    foreach other $shapes {
      lassign $other other_layer ox1 oy1 ox2 oy2
      if {$layer ne $other_layer} {
        continue
      }
      if {$axis eq "y" && $ox1 <= $x1 && $ox2 >= $x2} {
        lappend spans [list $oy1 $oy2]
      } elseif {$axis eq "x" && $oy1 <= $y1 && $oy2 >= $y2} {
        lappend spans [list $ox1 $ox2]
      }
    }
    set reach [expr {$axis eq "y" ? $y1 : $x1}]
    set end [expr {$axis eq "y" ? $y2 : $x2}]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low <= $reach && $high > $reach} {
        set reach $high
      }
    }
    if {$reach >= $end} {
      return 1
    }
  }
  return 0
}

proc wire_layers {net} {
  return [lsort -unique [lmap shape [wire_shapes $net] {lindex $shape 0}]]
}

# Hold every signal net's wire but the given ones as special wires, which the router can't move
# The router moves routed neighbours and clock wires to make way, and neither FIXED wires nor
# dont_touch keep them. Each held net's wire is detached and goes back unchanged afterwards. A bare
# net's shapes are held by its branch net instead.
proc hold_wires {free {bare {}}} {
  global block
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $free [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      if {![dict exists $bare [$net getName]]} {
        copy_to_special_wire $net $net
      }
      $wire detach
    }
    $net setSpecial
    lappend held [list $net $wire]
  }
  puts "layout: metal holds [llength $held] nets as special wires"
  return $held
}

# Copy one net's routed shapes to special wires of another net
proc copy_to_special_wire {source target} {
  set swire [odb::dbSWire_create $target ROUTED]
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  $shapes begin [$source getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    set box [$via getBBox]
    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
  }
}

proc release_wires {held} {
  foreach item $held {
    lassign $item net wire
    $net destroySWires
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  set x 0
  set y 0
  set count 0
  foreach geometry [$iterm getGeometries] {
    set rect [lindex $geometry 1]
    set x [expr {$x + ([$rect xMin] + [$rect xMax]) / 2.0}]
    set y [expr {$y + ([$rect yMin] + [$rect yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc route_changed {report} {
  global eco_top_layer
  detailed_route -bottom_routing_layer M1 -top_routing_layer $eco_top_layer -output_drc $report
}

# Record each cell's master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
lassign [wiring_faults $block] base_faults

# Read the edits, which the build resolved in the placed and the routed netlists
set edits {}
set channel [open $::env(METAL_RESOLVED)]
foreach line [split [read $channel] \n] {
  if {[string match "#*" $line]} {
    puts "layout: metal [string trimleft $line {# }]"
    continue
  }
  if {[llength $line] == 4} {
    lappend edits $line
  } elseif {[string trim $line] ne ""} {
    error "layout: metal can't read the edit line '$line'"
  }
}
close $channel

# Find each edit's pins, and the nets that lose or gain a pin
set losing [dict create]
set gaining [dict create]
set edited_insts [dict create]
set resolved {}
foreach edit $edits {
  lassign $edit load_name load_pin driver_name driver_pin
  set load [$block findInst $load_name]
  set driver [$block findInst $driver_name]
  if {$load eq "NULL" || $driver eq "NULL"} {
    error "layout: metal finds no instance for the edit '$edit'"
  }
  set load_iterm [$load findITerm $load_pin]
  set driver_iterm [$driver findITerm $driver_pin]
  if {$load_iterm eq "NULL" || $driver_iterm eq "NULL"} {
    error "layout: metal finds no pin for the edit '$edit'"
  }
  set old_net [$load_iterm getNet]
  set new_net [$driver_iterm getNet]
  foreach net [list $old_net $new_net] {
    if {$net ne "NULL" && ([$net getSigType] eq "CLOCK" || [$net isSpecial])} {
      error "layout: metal edit '$edit' touches the clock or supply net [$net getName]"
    }
  }
  if {$old_net ne "NULL"} {
    dict set losing [$old_net getName] $old_net
  }
  if {$new_net ne "NULL"} {
    dict set gaining [$new_net getName] $new_net
  }
  dict set edited_insts $load_name $load
  dict set edited_insts $driver_name $driver
  lappend resolved [list $load_iterm $driver_iterm]
}

# List each touched net's base layers
# A net that loses a pin has its branch cut, so it must lie on the layers of the change. A net that
# gains a pin keeps all its wire, and only the new branch is drawn.
set touched [dict merge $losing $gaining]
set stops {}
dict for {name net} $touched {
  set role [expr {[dict exists $losing $name] ? "loses a pin" : "gains a pin"}]
  set layers [wire_layers $net]
  puts "layout: metal net $name $role, base layers [expr {[llength $layers] ? [join $layers] : {none}}]"
  if {[dict exists $losing $name] && [wire_top_level $net] > $top_level} {
    lappend stops $name
  }
}
if {[llength $stops]} {
  error "layout: metal stops before the edits: [join $stops], which lose a pin, have wire above $eco_top_layer"
}

# Lift dont_touch from exactly the edited cells and nets
set lifted {}
dict for {name inst} $edited_insts {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted $name
  }
}
dict for {name net} $touched {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend lifted $name
  }
}
puts "layout: metal lifts dont_touch from [expr {[llength $lifted] ? [join $lifted] : {nothing}}]"

# Record the base wire of every touched net
set base_shapes [dict create]
dict for {name net} $touched {
  dict set base_shapes $name [wire_shapes $net]
}

# Join each load pin to its driver pin
set new_pins [dict create]
set new_nets [dict create]
foreach item $resolved {
  lassign $item load_iterm driver_iterm
  set net [$driver_iterm getNet]
  if {$net eq "NULL"} {
    set name "metal_[[$driver_iterm getInst] getName]_[[$driver_iterm getMTerm] getName]"
    set net [odb::dbNet_create $block $name]
    $driver_iterm connect $net
    dict set new_nets $name $net
    puts "layout: metal makes net $name"
  }
  $load_iterm disconnect
  $load_iterm connect $net
  dict lappend new_pins [$net getName] $load_iterm
}

# Cut the branches of the pins that left their nets
# A net left with its driver alone loses all its wire. On the others the router trims the dead ends
# while every other net is held, and each must keep its base wire but for the cut branch.
set trimmed [dict create]
dict for {name net} $losing {
  if {[dict exists $gaining $name]} {
    continue
  }
  set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]]
  if {$sinks == 0} {
    destroy_wires [list $net]
    puts "layout: metal takes the wire off $name, which drives nothing now"
  } else {
    dict set trimmed $name $net
  }
}
if {[dict size $trimmed]} {
  set held [hold_wires $trimmed]
  global_route -start_incremental
  global_route -end_incremental
  route_changed [file join $reports_dir metal_cut_drc.rpt]
  release_wires $held
}
dict for {name net} $losing {
  set after [wire_shapes $net]
  set added [lmap shape $after {expr {[inside_any $shape [dict get $base_shapes $name]] ? [continue] : $shape}}]
  set removed [lmap shape [dict get $base_shapes $name] {expr {$shape in $after ? [continue] : $shape}}]
  if {[llength $added]} {
    error "layout: metal cut of $name drew [llength $added] new shapes: $added"
  }
  puts "layout: metal cuts [llength $removed] shapes off $name, on [join [lsort -unique [lmap shape $removed {lindex $shape 0}]]]"
}

# Route each new branch from the net's nearest pin, with every other wire held
# For a net that already has wire, a branch net takes the new pins and the nearest old pin, and a
# copy of the net's wire as its own special wire, so that the router may run beside and onto it.
set branches [dict create]
set free [dict create]
dict for {name pins} $new_pins {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    dict set free $name $net
    continue
  }
  lassign [pin_centre [lindex $pins 0]] x y
  set nearest ""
  foreach iterm [$net getITerms] {
    if {$iterm in $pins || [[$iterm getMTerm] getName] in {SI SE CLK}} {
      continue
    }
    lassign [pin_centre $iterm] px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $iterm]
    }
  }
  set anchor [lindex $nearest 1]
  set branch [odb::dbNet_create $block "metal_branch_$name"]
  copy_to_special_wire $net $branch
  foreach iterm [concat $pins [list $anchor]] {
    $iterm disconnect
    $iterm connect $branch
  }
  puts [format "layout: metal routes a branch of %s from %s/%s, %.1f um away" $name \
    [[$anchor getInst] getName] [[$anchor getMTerm] getName] [expr {[lindex $nearest 0] / $dbu}]]
  dict set branches $name [list $branch $anchor $pins]
  dict set free [$branch getName] $branch
}
set held [hold_wires $free $branches]
global_route -start_incremental
global_route -end_incremental
route_changed [file join $reports_dir metal_drc.rpt]

# Route again clear of the gate contacts where a new wire encloses one
for {set pass 1} {$pass <= 3} {incr pass} {
  set crossings [finger_crossings [dict values $free] $m1]
  if {![llength $crossings]} {
    break
  }
  set obstructions {}
  foreach item $crossings {
    lassign $item iterm end
    lappend obstructions [odb::dbObstruction_create $block $m1 {*}$end]
  }
  destroy_wires [dict values $free]
  puts "layout: metal pass $pass routes [dict size $free] nets clear of [llength $crossings] gate contacts"
  route_changed [file join $reports_dir metal_drc.rpt]
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
if {[llength [finger_crossings [dict values $free] $m1]]} {
  error "layout: metal wires still enclose a gate contact"
}

# Markers between a branch net and the net it joins, or on the branch's copy of that net's wire, go
# once the branch is spliced in, and the check after the splice counts every marker.
set kept 0
set channel [open [file join $reports_dir metal_drc.rpt]]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
    continue
  }
  set nets [lsort -unique [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]]
  set branch [lsearch -inline -glob $nets metal_branch_*]
  set joined [string range $branch [string length metal_branch_] end]
  if {$branch eq "" || [llength [lmap net $nets {expr {$net in [list $branch $joined] ? [continue] : $net}}]]} {
    incr kept
    puts "layout: metal route leaves a marker on [join $nets]"
  }
}
close $channel
if {$kept} {
  error "layout: metal route leaves $kept markers"
}

# Splice each branch into its net and give the held nets their wires back
dict for {name item} $branches {
  lassign $item branch anchor pins
  set net [$block findNet $name]
  $branch destroySWires
  foreach iterm [concat $pins [list $anchor]] {
    $iterm disconnect
    $iterm connect $net
  }
  set branch_shapes [wire_shapes $branch]
  set layers [lsort -unique [lmap shape $branch_shapes {lindex $shape 0}]]
  puts "layout: metal branch of $name has [llength $branch_shapes] shapes on [join $layers]"
}
release_wires $held
dict for {name item} $branches {
  set branch [lindex $item 0]
  set net [$block findNet $name]
  [$net getWire] append [$branch getWire]
  odb::dbNet_destroy $branch
}

# Check what the change drew against the base
dict for {name net} $gaining {
  set after [wire_shapes $net]
  set missing [lmap shape [dict get $base_shapes $name] {expr {$shape in $after ? [continue] : $shape}}]
  if {[llength $missing]} {
    error "layout: metal lost [llength $missing] base shapes of $name"
  }
}
set drawn {}
dict for {name pins} $new_pins {
  set net [$block findNet $name]
  set base [expr {[dict exists $base_shapes $name] ? [dict get $base_shapes $name] : {}}]
  foreach shape [wire_shapes $net] {
    if {$shape ni $base} {
      lappend drawn [lindex $shape 0]
    }
  }
}
set layers [lsort -unique $drawn]
puts "layout: metal draws [llength $drawn] shapes on [join $layers]"
foreach layer $layers {
  if {[shape_level $layer] > $top_level} {
    error "layout: metal drew on $layer, above $eco_top_layer"
  }
}

# Count what changed against the base
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
if {$changed || [dict size $before] != [llength [$block getInsts]]} {
  error "layout: metal added, removed, moved or resized $changed cells"
}
detailed_route -check_only -output_drc [file join $reports_dir metal_check.rpt]
set markers [count_markers [file join $reports_dir metal_check.rpt]]
puts "layout: router check finds $markers markers after the metal change"
if {$markers} {
  error "layout: metal change leaves $markers markers"
}
set antennas [check_antennas -report_file [file join $reports_dir metal_antenna.rpt]]
if {$antennas > 0} {
  error "layout: $antennas antenna violations after the metal change"
}
lassign [wiring_faults $block] faults
puts "layout: metal leaves $faults wiring faults (base $base_faults)"
if {$faults > $base_faults} {
  error "layout: metal adds [expr {$faults - $base_faults}] wiring faults"
}
puts "layout: metal nets changed [join [lsort -dictionary [dict keys [dict merge $touched $new_nets]]]]"

# Write the database, DEF and netlist ahead of extraction
write_db [file join $results_dir metal.odb]
write_def [file join $results_dir metal.def]
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] [file join $results_dir metal.v]

# Extract and time each corner
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results_dir metal.spef]
foreach corner $timing_corners {
  read_spef -corner $corner [file join $results_dir metal.spef]
}
read_constraints
set_propagated_clock [all_clocks]
report_stage metal

# Report the worst paths through every changed net at both corners
set file [file join $reports_dir metal_paths.rpt]
set channel [open $file w]
dict for {name net} [dict merge $touched $new_nets] {
  set pins [get_pins -of_objects [get_nets $name]]
  foreach corner $timing_corners {
    foreach {delay kind} {max setup min hold} {
      set path [find_timing_paths -through $pins -path_delay $delay -corner $corner]
      if {![llength $path]} {
        puts $channel "$name $corner $kind: no path"
        puts "layout: metal $name $corner $kind: no path"
        continue
      }
      set slack [get_property [lindex $path 0] slack]
      set line [format "%s %s %s: %.1f ps, %s to %s" $name $corner $kind $slack \
        [get_full_name [get_property [lindex $path 0] startpoint]] [get_full_name [get_property [lindex $path 0] endpoint]]]
      puts $channel $line
      puts "layout: metal $line"
    }
  }
}
close $channel
puts "layout: saved metal"
