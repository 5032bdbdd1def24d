# Layout setup shared by both levels

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set level $::env(LEVEL)
set results_dir [file normalize $::env(RESULTS_DIR)]
set reports_dir [file join $results_dir reports]
file mkdir $results_dir $reports_dir

set_thread_count $::env(LAYOUT_THREADS)

# Kit views
set kit_dir [file normalize $::env(KIT_DIR)]
set tech_lef [file join $kit_dir lef asap7_tech_1x_201209.lef]
set cell_lefs [lmap vt {L R SL} {file join $kit_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28}
set macro_lefs [lmap name $macro_masters {file join $kit_dir lef $name.lef}]

# Timing views by corner
# The SRAM views are typical only and serve every corner.
set timing_libs [dict create]
foreach {corner tag} {slow SS fast FF typical TT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach vt {LVT RVT SLVT} {
      dict lappend timing_libs $corner {*}[glob [file join $kit_dir lib asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib]]
    }
  }
  foreach name $macro_masters {
    dict lappend timing_libs $corner [file join $kit_dir lib $name.lib]
  }
}
set timing_corners {slow}

# Platform data read at run time
set platform_dir $::env(PLATFORM_DIR)

# Wire and via parasitics
set rc_script [file join $flow_dir common rc.tcl]

# Cells kept out of the layout
# DFFHQx4 has no scan twin, and scan flops come only from the swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

proc read_views {} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
  read_timing_views
}

# Read the Liberty of each corner in timing_corners
proc read_timing_views {} {
  global timing_libs timing_corners
  if {[llength $timing_corners] == 1} {
    foreach lib [dict get $timing_libs [lindex $timing_corners 0]] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach lib [dict get $timing_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Read the SDC, and stop on a constraint that matches nothing
proc read_constraints {} {
  global rc_script dont_use_cells reports_dir
  set log [file join $reports_dir constraints.log]
  log_begin $log
  read_sdc $::env(SDC_FILE)
  log_end
  stop_on_lines $log {not found\.|does nothing} "constraint that matches nothing"
  source $rc_script
  set_dont_use $dont_use_cells
}

# Stop on unconstrained endpoints, unclocked registers, loops and lost generated clocks
proc check_constraints {} {
  global reports_dir
  set log [file join $reports_dir check_setup.log]
  log_begin $log
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  log_end
  stop_on_lines $log {^Warning: There (is|are) } "timing setup problem"
}

proc stop_on_lines {log pattern what} {
  set channel [open $log]
  set lines [lsearch -all -inline -regexp [split [read $channel] \n] $pattern]
  close $channel
  if {[llength $lines]} {
    error "layout: [llength $lines] lines with a $what, first: [lindex $lines 0] (see $log)"
  }
}

# Open the database that a stage left
proc open_stage {name} {
  global results_dir
  read_timing_views
  read_db [file join $results_dir $name.odb]
  read_constraints

  # Apply the router's own settings, named by the tool set in use
  if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
    source $::env(PNR_SETTINGS)
  }
}

# Save a stage as database and DEF
proc save_stage {name} {
  global results_dir
  write_db [file join $results_dir $name.odb]
  write_def [file join $results_dir $name.def]
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file join $results_dir $name.v]
  puts "layout: saved $name"
}

proc report_stage {name} {
  global reports_dir
  set file [file join $reports_dir $name.rpt]
  report_checks -path_delay max -group_path_count 30 -format end > $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $file
  report_tns -digits 1 >> $file
  report_wns -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
  report_design_area >> $file
  set out [open $file a]
  puts $out [vt_share]
  close $out
  puts "layout: $name wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]] hold [format %.1f [sta::worst_slack -min]]"
  global timing_corners
  if {[llength $timing_corners] > 1} {
    foreach corner $timing_corners {
      puts [format "layout: %s %s wns %.1f hold %.1f" $name $corner \
        [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
    }
  }
}

# Count cells by threshold voltage
proc vt_share {} {
  set counts [dict create]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavor
    dict incr counts $flavor
    incr total
  }
  set lines {}
  dict for {flavor count} $counts {
    lappend lines [format "cells %s %d (%.1f%%)" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
  }
  return [join $lines \n]
}

# Count the markers in a report of the router's check
proc count_markers {report} {
  set channel [open $report]
  set count [llength [lsearch -all [split [read $channel] \n] "violation type*"]]
  close $channel
  return $count
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Find instances by master name, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc master_area {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Place one macro, lower left corner in microns
proc put_macro {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "layout: %-40s %-18s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Find the registers that a port feeds or that feed it
# Buffers are followed to any depth, other gates (such as a reset gate on an output) to the given depth.
proc port_registers {bterm {gate_depth 0}} {
  set found {}
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set nets [list [list [$bterm getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net gates
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {$input != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        lappend found $inst
        continue
      }
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set depth [expr {[regexp {^(BUF|HB|INV)} $master] ? $gates : $gates + 1}]
      if {$depth > $gate_depth} {
        continue
      }
      foreach other [$inst getITerms] {
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend nets [list [$other getNet] $depth]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Keep a set of registers inside a box, in microns
proc keep_in_box {name registers box} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $registers {
    $group addInst $inst
  }
  puts [format "layout: %d registers kept in %s {%s}" [llength $registers] $name [join [lmap value $box {format %.1f $value}]]]
}

# Find the buffers, inverters and nets of the tree below an input port
proc buffer_tree {port_name} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port_name] getNet]]
  set cells {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      lappend cells [$inst getName]
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [list $cells [lmap net $nets {$net getName}]]
}

# Keep the tree below an input port through later repairs
proc keep_buffer_tree {port_name} {
  lassign [buffer_tree $port_name] cells nets
  set_dont_touch [concat $cells $nets]
  puts "layout: $port_name tree of [llength $cells] cells and [llength $nets] nets kept"
}

proc release_buffer_tree {port_name} {
  lassign [buffer_tree $port_name] cells nets
  unset_dont_touch [concat $cells $nets]
}
