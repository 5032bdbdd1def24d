# Top functional ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir common pin_access.tcl]

set timing_corners {slow fast}
set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Time each corner on the extracted wires of the timing ECO
foreach corner $timing_corners {
  read_spef -corner $corner [file join $results_dir eco.spef]
}
read_constraints
set_propagated_clock [all_clocks]
report_stage eco_function_before

# Record every start cell's master and place
# Fill is left out of the record, since it is taken out and put back whole.
set before [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $fill_cells} {
    dict set before [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
  }
}
puts "layout: eco_function starts from [dict size $before] cells besides fill"

# Read the patch
set starts {}
set patch_cells {}
set drives {}
set channel [open [file join $results_dir eco_function_patch.txt]]
foreach line [split [read $channel] \n] {
  switch -- [lindex $line 0] {
    start {lappend starts [lrange $line 1 end]}
    cell {lappend patch_cells [lrange $line 1 end]}
    drive {lappend drives [lrange $line 1 end]}
    count {set patch_count([lindex $line 1]) [lindex $line 2]}
  }
}
close $channel
puts "layout: patch of [llength $patch_cells] cells from [llength $starts] start nets into [llength $drives] register pins"

# Take the fill out and open a session of routing edits
remove_fillers
global_route -start_incremental

# Find the start points' nets in the routed database
# A register's output is the net on its QN pin, a port's the net of its terminal.
set nets [dict create]
set start_nets [dict create]
foreach start $starts {
  lassign $start name kind reference pin
  switch -- $kind {
    register {
      set inst [$block findInst $reference]
      if {$inst eq "NULL"} {
        error "layout: start register $reference is not in the database"
      }
      set iterm [$inst findITerm $pin]
    }
    block {
      set inst [$block findInst $reference]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$inst findITerm [regsub {^(\w+)\[(\d+)\]$} $pin {\1\\[\2\\]}]]
      }
    }
    port {
      set net [[$block findBTerm $reference] getNet]
      set iterm ""
    }
    default {
      error "layout: start point of unknown kind $kind"
    }
  }
  if {$iterm ne ""} {
    if {$iterm eq "NULL"} {
      error "layout: start pin $reference/$pin is not in the database"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $iterm connect $net
    }
  }
  dict set nets $name $net
  dict set start_nets [$net getName] $net
}

# Create the patch's cells and nets
set new_cells [dict create]
set patch_nets [dict create]
foreach patch_cell $patch_cells {
  lassign $patch_cell name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "layout: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "layout: cell $name exists already"
  }
  dict set new_cells $name $inst
  foreach {pin net_name} $pins {
    if {![dict exists $nets $net_name]} {
      set net [odb::dbNet_create $block $net_name]
      if {$net eq "NULL"} {
        error "layout: net $net_name exists already"
      }
      dict set nets $net_name $net
      dict set patch_nets $net_name $net
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}

# Connect each changed register pin to its new cone
# The old net, with any repair buffers on it, is left to the sweep.
set old_nets [dict create]
foreach drive $drives {
  lassign $drive register pin net_name
  set iterm [[$block findInst $register] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set old_nets [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
}
puts "layout: [dict size $new_cells] cells and [dict size $patch_nets] nets added, [llength $drives] register pins moved to them"

# Sweep the gates that drive nothing, again and again down their inputs
# Registers, clock gates, partitions, clock tree cells, taps, ties that still drive, port drivers and
# the patch itself stay.
proc sweepable {inst} {
  global new_cells
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    return 0
  }
  if {[dict exists $new_cells [$inst getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 0
        }
      }
    }
  }
  return 1
}

set swept {}
set swept_inputs [dict create]
set pending [dict keys $old_nets]
while {[llength $pending]} {
  set net [$block findNet [lindex $pending end]]
  set pending [lrange $pending 0 end-1]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads} {
    continue
  }
  set all_sweepable 1
  foreach inst $drivers {
    if {![sweepable $inst]} {
      set all_sweepable 0
    }
  }
  if {!$all_sweepable} {
    continue
  }
  set dead_nets [list $net]
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net eq "NULL" || [$input_net isSpecial]} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend pending [$input_net getName]
        dict set swept_inputs [$input_net getName] 1
      } elseif {$input_net ne $net} {
        lappend dead_nets $input_net
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
  foreach dead $dead_nets {
    if {![llength [$dead getITerms]] && ![llength [$dead getBTerms]]} {
      dict unset swept_inputs [$dead getName]
      odb::dbNet_destroy $dead
    }
  }
}
puts "layout: eco_function sweeps [llength $swept] cells that drive nothing"

# Write the swept cells, and the table entry that sign-off's frozen check takes them from
set swept [lsort -dictionary $swept]
set channel [open [file join $results_dir eco_function_swept.txt] w]
puts $channel [join $swept \n]
close $channel
set channel [open [file join $results_dir eco_function_frozen.toml] w]
puts $channel "# Written by the functional ECO stage from the cells that it swept; goes into the \[frozen\] table"
puts $channel "except = \["
foreach name $swept {
  puts $channel "  \"[string map {\\ \\\\ \" \\\"} $name]\","
}
puts $channel "\]"
puts $channel "reason = \"gates of the old counter and acknowledgement logic that drive nothing after the patch\""
close $channel

# Lock every start cell
# Only the patch's cells and what repair adds then move, in legalization and in the repairs.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Place each new cell at the mean of the pins that it connects to
# A start net counts only by its register, since its other loads lie anywhere in the design.
# The new cells' places settle over a few passes, as each moves towards its neighbours.
proc pin_anchors {inst} {
  global start_nets new_cells
  set anchors {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set from_start [dict exists $start_nets [$net getName]]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ($from_start && ![$other isOutputSignal])} {
        continue
      }
      lappend anchors [$other_inst getName]
    }
  }
  return $anchors
}

set anchors [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name]} {
    continue
  }
  dict set anchors $name [pin_anchors $inst]
}
proc fixed_center {name} {
  global block
  set box [[$block findInst $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set centers [dict create]
dict for {name names} $anchors {
  foreach anchor $names {
    if {![dict exists $new_cells $anchor] && ![dict exists $centers $anchor]} {
      dict set centers $anchor [fixed_center $anchor]
    }
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  dict for {name names} $anchors {
    set x 0.0
    set y 0.0
    set count 0
    foreach anchor $names {
      if {[dict exists $centers $anchor]} {
        lassign [dict get $centers $anchor] ax ay
        set x [expr {$x + $ax}]
        set y [expr {$y + $ay}]
        incr count
      }
    }
    if {$count} {
      dict set centers $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}
dict for {name inst} $new_cells {
  if {![dict exists $centers $name]} {
    error "layout: new cell $name connects to no placed cell"
  }
  lassign [dict get $centers $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Legalize the new cells around the locked start cells
detailed_placement
check_placement -verbose

# Keep repair to the new and touched paths
# Every start cell and every net outside the patch is set dont_touch, since the ECO's setup margin would
# otherwise rework paths that the timing ECO left just under it, and resize or move start cells. The
# start nets that gained loads stay free, so that repair can buffer them.
set free_nets [dict merge $patch_nets $start_nets]
set kept_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
puts "layout: eco_function keeps [llength $kept_cells] cells and [llength $kept_nets] nets from repair"

# Repair slew, hold beyond the level's ECO margin, then setup, on the new and touched paths
repair_design
repair_timing -hold -hold_margin $eco_hold_margin
# Read the router's own settings for the patch's setup repair
# The counter paths missed by 54 ps after extraction with the stock repair effort.
if {[info exists ::env(ECO_REPAIR_SETTINGS)] && $::env(ECO_REPAIR_SETTINGS) ne ""} {
  source $::env(ECO_REPAIR_SETTINGS)
}
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Free the kept cells and nets again, so that later stages see the database as the timing ECO left it
foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# Take the wires off every net whose pins were added, removed, resized or moved
set touched [dict create]
foreach name [dict keys $swept_inputs] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list $master [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
destroy_wires [dict values $touched]
puts "layout: eco_function rewires [dict size $touched] nets"
global_route -end_incremental -congestion_report_file [file join $reports_dir eco_function_congestion.rpt]

# Route the changed nets clear of the cells' gate contacts
route_clear_of_finger_ends $block [lindex [split $signal_layers -] 1] [file join $reports_dir eco_function_drc.rpt] \
  [file join $kit_dir cell_contacts.txt]

# Check antennas on the new wires, and bridge any before routing once more
set antennas [check_antennas -report_file [file join $reports_dir eco_function_antenna.rpt]]
puts "layout: $antennas antenna violations after the eco_function route"
if {$antennas > 0} {
  repair_antennas -jumper_only
  route_clear_of_finger_ends $block [lindex [split $signal_layers -] 1] [file join $reports_dir eco_function_drc.rpt] \
    [file join $kit_dir cell_contacts.txt]
  set antennas [check_antennas -report_file [file join $reports_dir eco_function_antenna.rpt]]
  puts "layout: $antennas antenna violations after the repair"
  if {$antennas > 0} {
    error "layout: $antennas antenna violations after the eco_function"
  }
}

# Fill the rows again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc [file join $reports_dir eco_function_check.rpt]
puts "layout: router check finds [count_markers [file join $reports_dir eco_function_check.rpt]] markers after the eco_function"
puts "layout: [check_wiring] wiring faults"

# Count what changed against the start
set added 0
set removed 0
set resized 0
set moved 0
set after [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  set name [$inst getName]
  dict set after $name 1
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  lassign [dict get $before $name] old_master old_location old_orient
  if {$old_master ne $master} {
    incr resized
  }
  if {$old_location ne [$inst getLocation] || $old_orient ne [$inst getOrient]} {
    incr moved
  }
}
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
puts "layout: eco_function patch $patch_count(patch) cells (old cones $patch_count(old)), changed registers $patch_count(changed)"
puts "layout: eco_function cells added $added, removed $removed, resized $resized, moved $moved, nets rerouted [dict size $touched]"

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db [file join $results_dir eco_function.odb]
write_def [file join $results_dir eco_function.def]
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] [file join $results_dir eco_function.v]

# Extract and time each corner again
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results_dir eco_function.spef]
foreach corner $timing_corners {
  read_spef -corner $corner [file join $results_dir eco_function.spef]
}

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read and moves once the wires are extracted.
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_stage eco_function

# Report the worst slack of the paths through the cells that the ECO added
set worst_setup ""
set worst_hold ""
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [[$inst getMaster] getName] in $fill_cells} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
      set worst_setup [list $setup $name]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
      set worst_hold [list $hold $name]
    }
  }
}
puts [format "layout: eco_function through added cells setup %.1f (%s) hold %.1f (%s)" \
  [lindex $worst_setup 0] [lindex $worst_setup 1] [lindex $worst_hold 0] [lindex $worst_hold 1]]
puts "layout: saved eco_function"
