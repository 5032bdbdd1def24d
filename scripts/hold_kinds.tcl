# Hold buffer kinds

set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "groute"}]
set database [file join [file normalize $::env(RESULTS_DIR)] $stage.odb]

proc fail {text} {
  puts "hold kinds $::level $::stage: FAIL ($text)"
  exit 1
}

if {![file readable $database]} {
  fail "no database $database"
}
read_db $database
set block [ord::get_db_block]
puts "hold kinds $level $stage: read $database"

# Hold buffers carry the name that the hold repair gives them.
proc is_hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Scan inputs: SI of a scan flop and a partition's scan_in, scan outputs: the level's scan_out ports
proc is_scan_input {iterm} {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[is_scan_flop $inst]} {
    return [expr {$pin eq "SI"}]
  }
  return [expr {[[$inst getMaster] isBlock] && [string match scan_in* $pin]}]
}

# Output net of a buffer or inverter
proc buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Pins and ports that a net reaches through buffers and inverters
proc net_ends {net} {
  set ends {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    if {$index > 100000} {
      fail "buffer loop below [$net getName]"
    }
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ends [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [buffer_output $inst]
      } else {
        lappend ends [list pin $iterm]
      }
    }
  }
  return $ends
}

# Driver of a net behind buffers and inverters: a pin, a port, or nothing
proc net_source {net} {
  for {set depth 0} {$depth < 1000} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  fail "buffer chain over 1000 deep above [$net getName]"
}

# Clock leaf of a register: the cell or port that drives its clock pin
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no clock"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  fail "nothing drives the clock of [$inst getName]"
}

# Count the scan flops and their hops
set scan_flops 0
set hops 0
set crossing_hops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  incr scan_flops
  set source [net_source [[$inst findITerm SI] getNet]]
  if {[lindex $source 0] eq "pin" && [is_scan_flop [[lindex $source 1] getInst]]} {
    incr hops
    if {[clock_leaf [[lindex $source 1] getInst]] ne [clock_leaf $inst]} {
      incr crossing_hops
    }
  }
}
if {$scan_flops == 0} {
  fail "no scan flops, so scan paths cannot be told apart"
}
puts "hold kinds $level $stage: $scan_flops scan flops, $hops flop to flop scan hops, $crossing_hops of them across clock leaves"

# Sort each hold buffer by the pins that it reaches
set counts [dict create scan 0 functional 0 mixed 0]
set scan_counts [dict create same_leaf 0 across_leaves 0 port 0]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr total
  if {![is_buffer $inst]} {
    fail "hold cell [$inst getName] is a [[$inst getMaster] getName], not a buffer"
  }
  set ends [net_ends [buffer_output $inst]]
  if {[llength $ends] == 0} {
    fail "hold buffer [$inst getName] reaches no pin"
  }
  set scan_ends 0
  foreach end $ends {
    lassign $end type object
    if {($type eq "port" && [string match scan_out* $object]) || ($type eq "pin" && [is_scan_input $object])} {
      incr scan_ends
    }
  }
  if {$scan_ends == 0} {
    dict incr counts functional
    continue
  }
  if {$scan_ends < [llength $ends]} {
    dict incr counts mixed
    continue
  }
  dict incr counts scan

  # Tell a hop inside one clock leaf from one across leaves
  set source [net_source [[$inst findITerm A] getNet]]
  lassign [lindex $ends 0] type object
  if {[lindex $source 0] ne "pin" || ![is_scan_flop [[lindex $source 1] getInst]] || $type ne "pin" || ![is_scan_flop [$object getInst]]} {
    dict incr scan_counts port
  } elseif {[clock_leaf [[lindex $source 1] getInst]] eq [clock_leaf [$object getInst]]} {
    dict incr scan_counts same_leaf
  } else {
    dict incr scan_counts across_leaves
  }
}

# Report
puts "hold kinds $level $stage: $total hold buffers"
puts [format "hold kinds %s %s: scan %d (%d in one clock leaf, %d across leaves, %d at ports or partitions)" \
  $level $stage [dict get $counts scan] [dict get $scan_counts same_leaf] [dict get $scan_counts across_leaves] [dict get $scan_counts port]]
puts "hold kinds $level $stage: functional [dict get $counts functional]"
puts "hold kinds $level $stage: scan and functional [dict get $counts mixed]"
