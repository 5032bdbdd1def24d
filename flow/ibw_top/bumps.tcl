# Bump source points for the IR analysis

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $results_dir pdn.odb]
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Collect the M9 straps of each rail
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \
          [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
      }
    }
  }
}

# Spread points over the straps under each pad
# One point a bump reads about twice the drop of a pad-wide feed, so every strap under the pad gets a point every 2 um.
set half [expr {$bump_pad / 2}]
set step 2.0
set sources [dict create VDD {} VSS {}]
set bumps [dict create VDD 0 VSS 0]
foreach {net_name column_offset} [list VDD $bump_x0 VSS [expr {$bump_x0 + $bump_pitch / 2}]] {
  set x_low [expr {[$core xMin] / $dbu}]
  set x_high [expr {[$core xMax] / $dbu}]
  set y_low [expr {[$core yMin] / $dbu}]
  set y_high [expr {[$core yMax] / $dbu}]
  for {set x [expr {$x_low + $column_offset}]} {$x + $half <= $x_high} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$y_low + $bump_y0}]} {$y + $half <= $y_high} {set y [expr {$y + $bump_pitch}]} {
      set points 0
      foreach strap [dict get $straps $net_name] {
        lassign $strap sx0 sy0 sx1 sy1
        if {$sx1 <= $x - $half || $sx0 >= $x + $half} {
          continue
        }
        set sx [expr {($sx0 + $sx1) / 2}]
        for {set py [expr {$y - $half + $step / 2}]} {$py < $y + $half} {set py [expr {$py + $step}]} {
          if {$py >= $sy0 && $py <= $sy1} {
            dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $sx $py]
            incr points
          }
        }
      }
      if {$points == 0} {
        error "bumps: the $net_name pad at $x $y lies on no $net_name strap"
      }
      dict incr bumps $net_name
    }
  }
}

# Write the sources for the sign-off configuration
set file [file join $results_dir power_sources.toml]
set channel [open $file w]
foreach net_name {VDD VSS} {
  puts $channel "sources.$net_name = \["
  puts $channel "  [join [dict get $sources $net_name] ",\n  "]"
  puts $channel "\]"
  puts "bumps: $net_name [dict get $bumps $net_name] bumps, [llength [dict get $sources $net_name]] points"
}
close $channel
puts "bumps: wrote $file"
