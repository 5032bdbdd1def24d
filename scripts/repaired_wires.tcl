# Repaired wires of a layout

set layout_db $::env(LAYOUT_DB)
set kit_dir $::env(KIT_DIR)
set rc_file [file normalize [file join [file dirname [info script]] .. flow common rc.tcl]]
set report_file [file normalize $::env(REPORT_FILE)]
set top_count [expr {[info exists ::env(TOP_COUNT)] ? $::env(TOP_COUNT) : 20}]
set slew_limit [expr {[info exists ::env(SLEW_LIMIT)] ? $::env(SLEW_LIMIT) : 320.0}]
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 10.0}]
set reference_buffer [expr {[info exists ::env(REFERENCE_BUFFER)] ? $::env(REFERENCE_BUFFER) : "BUFx4_ASAP7_75t_R"}]

proc fail {text} {
  puts "repaired wires: FAIL ($text)"
  exit 1
}

foreach file [list $layout_db $rc_file] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# Buffers that repair puts on a wire, and those that pass through on the way to a sink
set repair_patterns {load_slew* wire* rebuffer* max_length* split* max_cap* fanout*}
set through_patterns [concat $repair_patterns {hold*}]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Read the layout
read_db $layout_db
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no block in $layout_db"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
puts "repaired wires: read $layout_db, [llength [$block getInsts]] instances"

# Take each layer's wire values from the layout's own table
# One set serves every corner, in kilohm and femtofarad per micron.
set layer_rc [dict create]
set channel [open $rc_file]
foreach line [split [read $channel] \n] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set layer_rc $layer [list [expr {double($resistance)}] [expr {double($capacitance)}]]
  }
}
close $channel
if {![dict exists $layer_rc M4]} {
  fail "no layer values in $rc_file"
}

# Read the reference buffer's output slew and input load from the slow library
set vt [lindex [split $reference_buffer _] end]
set lib_files [glob -nocomplain [file join $kit_dir lib asap7sc7p5t_INVBUF_[dict get {R RVT L LVT SL SLVT} $vt]_SS_nldm_*.lib]]
if {[llength $lib_files] != 1} {
  fail "no slow library for $reference_buffer"
}
set channel [open [lindex $lib_files 0]]
set text [read $channel]
close $channel
set start [string first "cell ($reference_buffer)" $text]
if {$start < 0} {
  fail "no $reference_buffer in [lindex $lib_files 0]"
}
if {![regexp -start $start {pin \(A\)\s*\{[^\}]*?capacitance : ([0-9.]+);} $text -> buffer_pin_cap]} {
  fail "no input load of $reference_buffer"
}
if {![regexp -start $start {rise_transition \(\w+\) \{\s*index_1 \("[^"]+"\);\s*index_2 \("([^"]+)"\);\s*values \(([^;]+)\);} $text -> loads values]} {
  fail "no output slew table of $reference_buffer"
}
set loads [split [string map {" " ""} $loads] ,]
set rows [regexp -all -inline {"[^"]+"} $values]
set last_row [split [string map {\" "" " " ""} [lindex $rows end]] ,]

# Output slew of the reference buffer at a load, for the slowest input slew of its table
proc buffer_slew {load} {
  global loads last_row
  set count [llength $loads]
  for {set k 1} {$k < $count} {incr k} {
    if {$load <= [lindex $loads $k] || $k == $count - 1} {
      set x0 [lindex $loads [expr {$k - 1}]]
      set x1 [lindex $loads $k]
      set y0 [lindex $last_row [expr {$k - 1}]]
      set y1 [lindex $last_row $k]
      return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }
  }
}

# Slew at the far end of a wire of this length, driven by the reference buffer
# The wire's own part is 0.9 r c L^2 for a distributed line and adds to the driver's as a square sum.
proc far_slew {layer length sink_load} {
  global layer_rc
  lassign [dict get $layer_rc $layer] resistance capacitance
  set wire_load [expr {$capacitance * $length}]
  set driver [buffer_slew [expr {$wire_load + $sink_load}]]
  set wire [expr {0.9 * $resistance * $length * $wire_load + 2.2 * $resistance * $length * $sink_load}]
  return [expr {sqrt($driver * $driver + $wire * $wire)}]
}

# Find the longest wire on each layer that the reference buffer drives within the limit
set usable_slew [expr {$slew_limit * (1.0 - $slew_margin / 100.0)}]
set reach [dict create]
foreach layer [lsort [dict keys $layer_rc]] {
  if {[lindex [dict get $layer_rc $layer] 1] < 1e-3} {
    continue
  }
  set length 1.0
  while {$length < 5000.0 && [far_slew $layer [expr {$length + 1.0}] $buffer_pin_cap] <= $usable_slew} {
    set length [expr {$length + 1.0}]
  }
  dict set reach $layer $length
  puts [format "repaired wires: %s reaches %.0f um within %.0f ps" $layer $length $usable_slew]
}
set load_reach 0.0
while {[buffer_slew [expr {$load_reach + 0.5}]] <= $usable_slew} {
  set load_reach [expr {$load_reach + 0.5}]
}

# Location of a pin in microns
proc pin_xy {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc port_xy {bterm} {
  global dbu
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Add up a net's global route by layer, in microns
proc guide_lengths {net lengths_name} {
  upvar $lengths_name lengths
  global dbu
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set length [expr {(max($width, $height) - min($width, $height)) / $dbu}]
    set layer [[$guide getLayer] getName]
    if {$length > 0} {
      set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
      dict set lengths $layer [expr {$before + $length}]
    }
  }
}

# Name a signal by its driver, its farthest sink and its sink count
proc signal_name {driver far_sink sinks} {
  return "$driver -> $far_sink ([llength $sinks] sinks)"
}

# Walk each driver's tree through repair and hold buffers to its sinks
set trees {}
set tree_count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND CLOCK}} {
    continue
  }
  set driver ""
  set driver_xy ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[matches_any [$inst getName] $::through_patterns]} {
        set driver ""
        break
      }
      set driver "[$inst getName]/[[$iterm getMTerm] getName]"
      set driver_xy [pin_xy $iterm]
    }
  }
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver [$bterm getName]
        set driver_xy [port_xy $bterm]
      }
    }
  }
  if {$driver eq ""} {
    continue
  }
  set repair 0
  set timing 0
  set hold 0
  set sinks {}
  set lengths [dict create]
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    guide_lengths $current lengths
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[matches_any [$inst getName] $::through_patterns] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        if {[string match hold* [$inst getName]]} {
          incr hold
        } elseif {[string match rebuffer* [$inst getName]]} {
          incr repair
          incr timing
        } else {
          incr repair
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
        continue
      }
      lappend sinks [list "[$inst getName]/[[$iterm getMTerm] getName]" [pin_xy $iterm]]
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend sinks [list [$bterm getName] [port_xy $bterm]]
      }
    }
  }
  incr tree_count
  if {$repair == 0 || ![llength $sinks]} {
    continue
  }
  lassign $driver_xy x0 y0
  set farthest 0.0
  set far_sink ""
  foreach sink $sinks {
    lassign [lindex $sink 1] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $farthest} {
      set farthest $distance
      set far_sink [lindex $sink 0]
    }
  }
  lappend trees [list $farthest $driver $sinks $repair $hold $lengths $far_sink $timing]
}
puts "repaired wires: [llength $trees] of $tree_count driven trees carry repair buffers"

# Buffers that a tree of this length, layer mix and load needs
# Each stage reaches the length of its layer's reach within the limit, and drives at most
# the load at which the reference buffer's own slew meets it.
proc needed_buffers {farthest lengths sinks} {
  global reach layer_rc load_reach
  set total 0.0
  set weighted 0.0
  set wire_load 0.0
  dict for {layer length} $lengths {
    if {![dict exists $reach $layer]} {
      continue
    }
    set total [expr {$total + $length}]
    set weighted [expr {$weighted + $length / [dict get $reach $layer]}]
    set wire_load [expr {$wire_load + $length * [lindex [dict get $layer_rc $layer] 1]}]
  }
  set layer_reach [expr {$total > 0 ? $total / $weighted : [dict get $reach M4]}]
  set by_length [expr {int(ceil($farthest / $layer_reach)) - 1}]
  # A partition's input pin loads about 5.7 fF in its timing view, a cell's about 1 fF.
  set sink_load [expr {[llength $sinks] * 1.0}]
  foreach sink $sinks {
    if {[string match u_bank*/* [lindex $sink 0]]} {
      set sink_load [expr {$sink_load + 4.7}]
    }
  }
  set by_load [expr {int(ceil(($wire_load + $sink_load) / $load_reach)) - 1}]
  return [list [expr {max($by_length, $by_load, 0)}] $layer_reach $total]
}

proc layer_mix {lengths} {
  set total 0.0
  dict for {layer length} $lengths {
    set total [expr {$total + $length}]
  }
  set parts {}
  foreach {layer length} [lsort -stride 2 -index 1 -real -decreasing $lengths] {
    if {$total > 0 && $length / $total >= 0.05} {
      lappend parts [format "%s %.0f%%" $layer [expr {100.0 * $length / $total}]]
    }
  }
  return [join $parts ", "]
}

# Sort signals into buses by the names of their registers and block pins
proc bus_of {driver sinks} {
  set names [concat [list $driver] [lmap sink $sinks {lindex $sink 0}]]
  foreach {pattern bus} {
    {u_bank\d/ret_\w+} return
    {u_bank\d/wr_\w+} write
    {u_bank\d/cmd_\w+} command
    {^rd_\w+} egress
    {^st_\w+} status
    {u_bank\d/scan_\w+} scan
    {scan_\w+} scan
  } {
    foreach name $names {
      if {[regexp $pattern $name]} {
        return $bus
      }
    }
  }
  if {[regexp {^u_(rx|alloc|ctrl|read|sched)\.} $driver -> unit]} {
    return $unit
  }
  return other
}

# Report every repaired tree and the longest ones in full
set out [open $report_file w]
puts $out "# driver, farthest sink, um to it, routed um, layers, repair buffers, of them for timing, hold buffers, needed, bus"
set summary [dict create]
set rows {}
foreach tree [lsort -real -decreasing -index 0 $trees] {
  lassign $tree farthest driver sinks repair hold lengths far_sink timing
  lassign [needed_buffers $farthest $lengths $sinks] needed layer_reach routed
  set bus [bus_of $driver $sinks]
  puts $out [format "%s, %s, %.1f, %.1f, %s, %d, %d, %d, %d, %s" $driver $far_sink $farthest $routed \
    [layer_mix $lengths] $repair $timing $hold $needed $bus]
  foreach key [list all $bus] {
    dict incr summary "$key trees"
    dict incr summary "$key repair" $repair
    dict incr summary "$key timing" $timing
    dict incr summary "$key needed" $needed
    if {$repair - $timing > $needed} {
      dict incr summary "$key over"
      dict incr summary "$key excess" [expr {$repair - $timing - $needed}]
    }
  }
  if {[llength $rows] < $top_count} {
    lappend rows [list $farthest $routed [layer_mix $lengths] [signal_name $driver $far_sink $sinks] $repair $hold $needed $timing]
  }
}
close $out

puts [format "repaired wires: reference %s, %.1f fF of load within %.0f ps" $reference_buffer $load_reach $usable_slew]
puts "repaired wires: the $top_count longest, driver to farthest sink"
puts [format "%7s %7s  %-36s %6s %6s %6s %6s  %s" um routed layers repair timing needed hold signal]
foreach row $rows {
  lassign $row farthest routed mix name repair hold needed timing
  puts [format "%7.1f %7.1f  %-36s %6d %6d %6d %6d  %s" $farthest $routed $mix $repair $timing $needed $hold $name]
}
puts "repaired wires: by bus"
puts [format "%-8s %7s %8s %8s %8s %9s %8s" bus trees buffers timing needed over excess]
foreach bus {all write command return egress status scan rx alloc ctrl read sched other} {
  if {![dict exists $summary "$bus trees"]} {
    continue
  }
  set value {}
  foreach item {trees repair timing needed over excess} {
    lappend value [expr {[dict exists $summary "$bus $item"] ? [dict get $summary "$bus $item"] : 0}]
  }
  puts [format "%-8s %7d %8d %8d %8d %9d %8d" $bus {*}$value]
}
puts "repaired wires: wrote $report_file"
