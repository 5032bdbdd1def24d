# SLVT share of cells at each level

# Arguments: the limit in percent, then LEVEL=NETLIST for each level
set limit [lindex $argv 0]
set levels [lrange $argv 1 end]
if {![string is double -strict $limit] || [llength $levels] == 0} {
  puts "vt share: FAIL (usage: vt_share.tcl LIMIT_PCT LEVEL=NETLIST ...)"
  exit 1
}

# Physical-only cells have no function and no threshold choice
set physical {TAPCELL* FILLER* DECAP*}

set failed 0
set worst 0.0
foreach pair $levels {
  lassign [split $pair =] level netlist
  if {![file readable $netlist]} {
    puts "vt share $level: no netlist $netlist"
    incr failed
    continue
  }
  puts "vt share $level: reading $netlist"

  # Count standard cells by flavor
  set counts [dict create L 0 R 0 SL 0]
  set others 0
  set channel [open $netlist]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\S+)\s+\S+\s*\(} $line -> master]} {
      continue
    }
    if {[regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} $master -> base flavor]} {
      set skip 0
      foreach pattern $physical {
        if {[string match $pattern $base]} {
          set skip 1
        }
      }
      if {!$skip} {
        dict incr counts $flavor
      }
    } elseif {![regexp {^(module|input|output|inout|wire|assign|reg)$} $master]} {
      incr others
    }
  }
  close $channel

  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    puts "vt share $level: no standard cells found in $netlist"
    incr failed
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  set worst [expr {max($worst, $share)}]
  puts [format "vt share %s: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%), %d other instances" \
    $level $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $others]
  if {$share > $limit} {
    puts [format "vt share %s: SLVT %.1f%% is over the limit of %s%%" $level $share $limit]
    incr failed
  }
}

if {$failed} {
  puts [format "vt share: FAIL (worst SLVT %.1f%%, limit %s%%, %d of %d levels failed)" $worst $limit $failed [llength $levels]]
  exit 1
}
puts [format "vt share: PASS (worst SLVT %.1f%%, limit %s%%)" $worst $limit]
