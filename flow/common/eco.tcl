# ECO on the routed database

source [file join $flow_dir common pin_access.tcl]

set timing_corners {slow fast}
set ::clock_tree_built 1
open_stage final
set_propagated_clock [all_clocks]
if {$eco_routing_layers} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}
set block [ord::get_db_block]

# Hold buffers in the fan-out of the given input ports, up to the first registers
proc port_hold_buffers {block patterns} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
        lappend nets [$bterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
        continue
      }
      if {[string match hold* [$inst getName]]} {
        dict set found [$inst getName] $inst
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Take out the hold buffers after the given input ports that hold at the fast corner no longer needs
# Hold is repaired on estimated wires before routing, and the extracted wires leave some of these paths,
# which are the top's slowest at the slow corner, with more hold in hand than the margin. The buffers go
# in order of setup slack, each only where the paths through it keep the margin without its delay.
# Returns the names of the buffers' nets, of which those that remain carry the joined pins, and the buffers.
proc trim_port_hold_buffers {block patterns margin} {
  set ranked {}
  foreach inst [port_hold_buffers $block $patterns] {
    lappend ranked [list [get_property [get_pins [$inst getName]/Y] slack_max] $inst]
  }
  set nets {}
  set removed {}
  foreach pair [lsort -real -index 0 $ranked] {
    set inst [lindex $pair 1]
    set name [$inst getName]
    set delay [expr {[get_property [get_pins $name/Y] arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
    set hold_slack [get_property [get_pins $name/Y] slack_min]
    if {$hold_slack - $delay < $margin} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    remove_buffers [get_cells $name]
    lappend removed $inst
  }
  puts "layout: eco takes out [llength $removed] of [llength $ranked] hold buffers after $patterns"
  return [list [lsort -unique $nets] $removed]
}

# Time each corner on the extracted wires of the final database
foreach corner $timing_corners {
  read_spef -corner $corner [file join $results_dir final.spef]
}

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read and moves once the wires are extracted.
read_constraints
set_propagated_clock [all_clocks]
report_stage eco_before

# Record each cell's master and place, to find what the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Take the fill out and lock the placed cells
# Only new and resized cells then move in legalization.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Repair slew, hold beyond the level's ECO margin, then setup, on the routed wires
# The functional SDC holds scan_en at 0 and its tree is kept from timing repair, while sign-off holds
# the tree to the slew limit in both modes. It is freed for the slew repair alone.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
release_buffer_tree scan_en
repair_design
set_case_analysis 0 [get_ports scan_en]
keep_buffer_tree scan_en
repair_timing -hold -hold_margin $eco_hold_margin
if {[info exists eco_trim_hold_ports]} {
  lassign [trim_port_hold_buffers $block $eco_trim_hold_ports $eco_trim_hold_margin] rejoined removed
  set locked [lmap inst $locked {expr {$inst in $removed ? [continue] : $inst}}]
}
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins were added, resized or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {[info exists rejoined]} {
  foreach name $rejoined {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
}
destroy_wires [dict values $touched]
puts "layout: eco rewires [dict size $touched] nets after repair"
global_route -end_incremental -congestion_report_file [file join $reports_dir eco_congestion.rpt]

# Route the changed nets clear of the cells' gate contacts
route_clear_of_finger_ends $block [lindex [split $signal_layers -] 1] [file join $reports_dir eco_drc.rpt] \
  [file join $kit_dir cell_contacts.txt]

# Check antennas on the new wires
set antennas [check_antennas -report_file [file join $reports_dir eco_antenna.rpt]]
puts "layout: $antennas antenna violations after the eco"
if {$antennas > 0} {
  error "layout: $antennas antenna violations after the eco"
}

# Fill the rows again and connect the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc [file join $reports_dir eco_check.rpt]
puts "layout: router check finds [count_markers [file join $reports_dir eco_check.rpt]] markers after the eco"
puts "layout: [check_wiring] wiring faults"

# Write the database, DEF and netlist ahead of extraction, which drops the router's patches
write_db [file join $results_dir eco.odb]
write_def [file join $results_dir eco.def]
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_L $fill_cells] [file join $results_dir eco.v]

# Extract and time each corner again
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results_dir eco.spef]
foreach corner $timing_corners {
  read_spef -corner $corner [file join $results_dir eco.spef]
}

# Read the constraints again on the extracted wires
# The port budgets count from the register nearest the mean clock arrival, which is chosen when the
# constraints are read and moves once the wires are extracted.
read_constraints
set_propagated_clock [all_clocks]
report_clock_skew -digits 1
report_stage eco
if {$eco_write_sdc} {
  write_sdc [file join $results_dir eco.sdc]
}
puts "layout: saved eco"
