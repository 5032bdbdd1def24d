# Floorplan and scan check

set level $::env(LEVEL)
set results_dir [file normalize $::env(RESULTS_DIR)]
set kit_dir [file normalize $::env(KIT_DIR)]
set case [expr {[info exists ::env(CHECK_CASE)] ? $::env(CHECK_CASE) : ""}]
set failures 0

proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "check_floorplan: PASS $item: $detail"
  } else {
    puts "check_floorplan: FAIL $item: $detail"
    incr failures
  }
}

# Read the flow's settings without running a stage
proc set_thread_count {count} {}
set ::env(LAYOUT_THREADS) 1
source [file join [file dirname [info script]] .. flow $level setup.tcl]

# Read the views and the placed design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "ibw_top"} {
  read_lef [file join [file normalize $::env(BANK_DIR)] abstract.lef]
}
read_def [file join $results_dir place.def]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
if {$case ne ""} {
  puts "check_floorplan: applying $case"
  apply {{file} {source $file}} $case
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Sort instances into macros, cells and physical cells
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check utilization and shape
# The aspect ratio may miss 1.5 by 5%. The width is fixed by the lane row, so that tolerance alone moves
# the utilization by 2.6 points, the row grid by 0.8 and placement repair by about 1, hence 52% +/- 4 points.
set aspect_tolerance 0.05
set utilization_points 0.04
if {$level eq "ibw_bank"} {
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set low [expr {$target_utilization - $utilization_points}]
  set high [expr {$target_utilization + $utilization_points}]
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of %.0f um2 (target %.0f%%, %.0f%% to %.0f%%)" \
      [expr {100 * $utilization}] $core_area [expr {100 * $target_utilization}] [expr {100 * $low}] [expr {100 * $high}]]
  set aspect [expr {double([$die dy]) / [$die dx]}]
  verdict aspect [expr {abs($aspect / $aspect_ratio - 1) <= $aspect_tolerance}] \
    [format "1:%.3f (target 1:%.2f within %.0f%%)" $aspect $aspect_ratio [expr {100 * $aspect_tolerance}]]
}

# Check that macros lie inside the core, apart, with their keep-out free of cells
set problems {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$macro getName] outside the core"
  }
  if {![$macro isFixed]} {
    lappend problems "[$macro getName] not fixed"
  }
}
set keepout [expr {round($macro_keepout * $dbu)}]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set xlow [expr {[$box xMin] - $keepout}]
  set ylow [expr {[$box yMin] - $keepout}]
  set xhigh [expr {[$box xMax] + $keepout}]
  set yhigh [expr {[$box yMax] + $keepout}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $xlow && [$cell xMin] < $xhigh && [$cell yMax] > $ylow && [$cell yMin] < $yhigh} {
      incr intruders
      if {$intruders <= 5} {
        lappend problems "[$inst getName] within [$macro getName]'s keep-out"
      }
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] && [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict keepout [expr {[llength $problems] == 0}] \
  [expr {[llength $problems] ? [join $problems "; "] : "[llength $macros] macros inside the core, apart, $macro_keepout um keep-out clear"}]

# Check macro orientation and pin channels
# A memory's pins lie on its west edge in R0, so the free room beside that edge is its pin channel.
proc pin_channel {macro macros core} {
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if {$orientation in {R0 MX}} {
    set edge [$box xMin]
    set room [expr {$edge - [$core xMin]}]
    foreach other $macros {
      set ob [$other getBBox]
      if {$other ne $macro && [$ob yMax] > [$box yMin] && [$ob yMin] < [$box yMax] && [$ob xMax] <= $edge} {
        set room [expr {min($room, $edge - [$ob xMax])}]
      }
    }
  } elseif {$orientation in {MY R180}} {
    set edge [$box xMax]
    set room [expr {[$core xMax] - $edge}]
    foreach other $macros {
      set ob [$other getBBox]
      if {$other ne $macro && [$ob yMax] > [$box yMin] && [$ob yMin] < [$box yMax] && [$ob xMin] >= $edge} {
        set room [expr {min($room, [$ob xMin] - $edge)}]
      }
    }
  } else {
    return -1
  }
  return $room
}

if {$level eq "ibw_bank"} {
  set problems {}
  set least 1e9
  foreach macro $macros {
    set room [um [pin_channel $macro $macros $core]]
    if {$room < 0} {
      lappend problems "[$macro getName] turned to [$macro getOrient]"
    } elseif {$room < $lone_channel_min - 0.01} {
      lappend problems [format "%s (%s) has %.2f um before its pins" [$macro getName] [$macro getOrient] $room]
    }
    set least [expr {min($least, $room)}]
  }
  verdict orientation [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : [format "pins of every memory face a channel of %.2f um or more" $least]}]
} else {
  set problems {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "ibw_bank"} {
      continue
    }
    set box [$macro getBBox]
    set north [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2}]
    set expected [expr {$north ? "MX" : "R0"}]
    if {[$macro getOrient] ne $expected} {
      lappend problems "[$macro getName] is [$macro getOrient], expected $expected"
    }
  }
  verdict orientation [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "south row R0, north row MX, pins facing the spine"}]
}

# Check pin sides and layers
proc side_of {bterm die} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]
  return [list [lindex [lsort -integer -index 1 $distances] 0 0] $x $y [[$box getTechLayer] getName]]
}

set layer_numbers [dict create M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9]
set signal_top [dict get $layer_numbers [lindex [split $signal_layers -] 1]]
set layer_problems {}
set side_problems {}
set placed_pins [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] == 0} {
    lappend side_problems "$name has no pin"
    continue
  }
  lassign [side_of $bterm $die] side x y layer
  dict set placed_pins $name [list $side [um $x] [um $y] $layer]
  set number [dict get $layer_numbers $layer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} {
      lappend layer_problems "supply pin $name on $layer"
    }
  } elseif {$number > $signal_top} {
    lappend layer_problems "$name on $layer"
  }
}
set most_layer [lindex [split $signal_layers -] 1]
if {[dict get $layer_numbers $most_layer] > $signal_layer_limit} {
  lappend layer_problems "the flow routes signals up to $most_layer"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [dict get $layer_numbers [$layer getName]] > $supply_layer_limit} {
        lappend layer_problems "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
}
verdict layers [expr {[llength $layer_problems] == 0}] \
  [expr {[llength $layer_problems] ? [join [lrange $layer_problems 0 9] "; "] : "signals $signal_layers, supply up to M$supply_layer_limit, supply pins on $supply_pin_layer"}]

proc pins_matching {pattern} {
  global placed_pins
  return [lmap name [dict keys $placed_pins] {
    if {![string match $pattern $name]} continue
    set name
  }]
}

# Check that the pins of a pattern lie on a side within a span
proc expect_side {pattern side low high} {
  global placed_pins side_problems
  set names [pins_matching $pattern]
  if {[llength $names] == 0} {
    lappend side_problems "no pin matches $pattern"
  }
  foreach name $names {
    lassign [dict get $placed_pins $name] actual x y
    set along [expr {$side in {north south} ? $x : $y}]
    if {$actual ne $side || $along < $low - 0.01 || $along > $high + 0.01} {
      lappend side_problems [format "%s on the %s edge at %.1f, expected %s %.1f to %.1f" $name $actual $along $side $low $high]
    }
  }
  return [llength $names]
}

set die_width [um [$die dx]]
set die_height [um [$die dy]]
if {$level eq "ibw_bank"} {
  # Expect data bits above their lane memory, the rest on the north edge
  foreach {master lanes} {fakeram_256x64 {0 1 2 3} fakeram7_256x32 {4}} {
    foreach macro [instances_of $master] lane $lanes {
      set box [$macro getBBox]
      set low [expr {[um [$box xMin]] - 2.0}]
      set high [expr {[um [$box xMax]] + 2.0}]
      set count [expr {$lane < 4 ? 64 : 32}]
      for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + $count} {incr bit} {
        expect_side "wr_data\\\[$bit\\\]" north $low $high
        expect_side "ret_data\\\[$bit\\\]" north $low $high
      }
    }
  }
  foreach pattern {cmd_* ret_* scan_* clk_core rst_core_n} {
    expect_side $pattern north 0 $die_width
  }
  expect_side clk_core north [expr {$die_width / 2 - 5}] [expr {$die_width / 2 + 5}]
} else {
  set spine_low 0.0
  set spine_high $die_height
  foreach bank [instances_of ibw_bank] {
    set box [$bank getBBox]
    if {[$bank getOrient] eq "MX"} {
      set spine_high [expr {min($spine_high, [um [$box yMin]])}]
    } else {
      set spine_low [expr {max($spine_low, [um [$box yMax]])}]
    }
  }
  expect_side rx_* west $spine_low $spine_high
  expect_side rd_* east $spine_low $spine_high
  expect_side st_* north 0 [expr {[um [$core xMin]] + $west_column_width}]
  expect_side clk_core south [expr {$die_width / 2 - 10}] [expr {$die_width / 2 + 10}]
  expect_side clk_rx west $spine_low $spine_high
  expect_side rst_* west $spine_low $spine_high
  expect_side scan_* south 0 $die_width
}
verdict pin_side [expr {[llength $side_problems] == 0}] \
  [expr {[llength $side_problems] ? "[llength $side_problems] misplaced: [join [lrange $side_problems 0 5] {; }]" : "[dict size $placed_pins] pins on their edges"}]

# Follow a net through buffers to the scan inputs and ports that it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Trace a flop's clock back through buffers and clock gates to a port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# Trace every chain from its scan input
set chain_problems {}
set length_problems {}
set chained [dict create]
set summary {}
dict for {clock ports} $scan_chains {
  foreach port $ports {
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      lappend chain_problems "scan_in\[$port\] missing or unconnected"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set ended 0
    set first ""
    set last ""
    while {!$ended} {
      set loads [scan_loads $net]
      set flops [lsearch -all -inline -index 0 $loads flop]
      set outs [lsearch -all -inline -index 0 $loads port]
      if {[llength $flops] + [llength $outs] != 1} {
        lappend chain_problems "chain $port branches or stops after $length flops ([llength $flops] flops, [llength $outs] ports)"
        break
      }
      if {[llength $outs]} {
        set out [lindex $outs 0 1]
        if {$out ne "scan_out\[$port\]"} {
          lappend chain_problems "chain $port ends at $out"
        }
        set ended 1
        break
      }
      set inst [lindex $flops 0 1]
      if {[dict exists $chained [$inst getName]]} {
        lappend chain_problems "[$inst getName] is in two chains"
        break
      }
      dict set chained [$inst getName] $port
      if {$first eq ""} {
        set first [$inst getName]
      }
      set last [$inst getName]
      lappend domains [clock_port $inst]
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    if {$domains ne [list $clock]} {
      lappend chain_problems "chain $port clocked by {$domains}, expected $clock"
    }
    foreach end [list $first $last] {
      foreach pattern $scan_no_end {
        if {[string match $pattern $end]} {
          lappend chain_problems "chain $port ends on $end"
        }
      }
    }
    if {$length > $scan_max_length || $length == 0} {
      lappend length_problems "chain $port has $length flops"
    }
    lappend summary "$port:$length"
  }
}

# Count the spare flops apart, chained like any register
set unchained 0
set unchained_spares 0
set spares 0
foreach inst $cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set spare [string match spare_* [$inst getName]]
  incr spares $spare
  if {![dict exists $chained [$inst getName]]} {
    incr unchained
    incr unchained_spares $spare
  }
}
if {$unchained} {
  lappend chain_problems "$unchained scan flops in no chain, $unchained_spares of them spares"
}
set expected_chains [llength [concat {*}[dict values $scan_chains]]]
verdict chains [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 5] "; "] : "$expected_chains chains, one clock each, [dict size $chained] flops, [expr {$spares - $unchained_spares}] of them spares"}]
verdict chain_length [expr {[llength $length_problems] == 0}] \
  [expr {[llength $length_problems] ? [join $length_problems "; "] : "lengths [join $summary { }], at most $scan_max_length"}]

# Check the top's east output registers, channels and partition shape
if {$level eq "ibw_top"} {
  set far {}
  set worst 0.0
  foreach name [pins_matching rd_*] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    lassign [dict get $placed_pins $name] side x y
    set registers [port_registers $bterm 2]
    if {[llength $registers] == 0} {
      lappend far "$name has no output register"
      continue
    }
    foreach register $registers {
      set box [$register getBBox]
      set distance [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - $x) + abs([um [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
      set worst [expr {max($worst, $distance)}]
      if {$distance > $output_register_reach} {
        lappend far [format "%s register %.1f um away" $name $distance]
      }
    }
  }
  verdict output_registers [expr {[llength $far] == 0}] \
    [expr {[llength $far] ? [join [lrange $far 0 5] "; "] : [format "every rd_ output register within %.1f um of its pin (limit %.0f)" $worst $output_register_reach]}]

  # Measure gaps between neighbouring partitions in each row, and their shape
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [instances_of ibw_bank]]
  set problems {}
  set widths {}
  foreach row {south north} {
    set members [lmap inst $banks {
      set north [expr {[[$inst getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2}]
      if {($row eq "north") != $north} continue
      set inst
    }]
    for {set i 1} {$i < [llength $members]} {incr i} {
      set left [[lindex $members [expr {$i - 1}]] getBBox]
      set right [[lindex $members $i] getBBox]
      set gap [um [expr {[$right xMin] - [$left xMax]}]]
      lappend widths [format %.1f $gap]
      if {$gap > $channel_limit || $gap < 0} {
        lappend problems [format "%s row channel %d is %.1f um" $row $i $gap]
      }
    }
  }
  if {[llength $banks] != 8} {
    lappend problems "[llength $banks] partitions"
  }
  verdict channels [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems "; "] : "channels [join $widths { }] um, at most $channel_limit"}]
  set box [[lindex $banks 0] getBBox]
  set aspect [expr {double([$box getDY]) / [$box getDX]}]
  verdict partition_aspect [expr {abs($aspect / 1.5 - 1) <= $aspect_tolerance}] \
    [format "1:%.3f (target 1:1.5 within %.0f%%)" $aspect [expr {100 * $aspect_tolerance}]]
}

if {$failures} {
  puts "check_floorplan: $level FAILED, $failures items"
  exit 1
}
puts "check_floorplan: $level PASSED"
exit 0
