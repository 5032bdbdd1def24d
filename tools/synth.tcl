# Synthesis script

# Read the settings (NAME=VALUE words)
set settings [dict create top "" out "" sdc "" files "" kit build/kit threads 4 \
    parameters "" defines "" resets "" blackboxes "" block_libs "" slvt_limit 0.32]
foreach word $argv {
    set at [string first = $word]
    if {$at < 1 || ![dict exists $settings [string range $word 0 $at-1]]} {
        error "synth.tcl: unknown setting $word"
    }
    dict set settings [string range $word 0 $at-1] [string range $word $at+1 end]
}
dict for {name value} $settings {
    set $name $value
}
foreach name {top out sdc files} {
    if {[set $name] eq ""} {
        error "synth.tcl: $name is not set"
    }
}
file mkdir $out
set_thread_count $threads

# Read the standard cells at the slow corner
foreach vt {LVT RVT SLVT} {
    foreach path [lsort [glob -directory $kit/lib asap7sc7p5t_*_${vt}_SS_*.lib]] {
        read_liberty $path
    }
}

# Read the macros last
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28}
foreach name $macros {
    read_liberty $kit/lib/$name.lib
}
foreach path $block_libs {
    read_liberty $path
}

# Bar cells that the layout can't scan or that stand behind wrappers
# DFFHQN flops become SDFH scan flops after the floorplan, so no other edge flop may be chosen. DFFASRHQN stays
# for the reset synchronizers, which are not scanned. Clock gates come only from ibw_clock_gate.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*}

# Keep every register of the RTL
# Equivalence and sign-off pair registers by name, so none may be merged or dropped for being constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_gates -where_needed
if {$resets ne ""} {
    set_reset_inputs $resets
}

# Read the RTL
foreach name $blackboxes {
    read_rtl -blackbox $name
}
foreach parameter $parameters {
    read_rtl -parameter $parameter
}
foreach define $defines {
    read_rtl -define $define
}
read_rtl -top $top {*}$files
link_design $top

# Keep the revision field's tie cells whole
# A metal-only change rewires a bit to the other cell of its pair, whose output is open and would be swept.
set revision_ties [get_cells -quiet -hierarchical *u_revision.tie_*]
if {[llength $revision_ties]} {
    set_dont_touch $revision_ties
}

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Synthesize and write
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/$top.v

# Count cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set flops {}
set async_flops {}
set gates {}
set ties 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr counts $vt
    }
    if {[string match DFFASRHQN* $master]} {
        lappend async_flops [get_full_name $cell]
    } elseif {[string match DFF* $master] || [string match SDF* $master]} {
        lappend flops $master
    } elseif {[string match ICG* $master]} {
        lappend gates [get_full_name $cell]
    }
    if {[string match *u_revision.tie_* [get_full_name $cell]]} {
        incr ties
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set share [expr {$total ? double([dict get $counts SL]) / $total : 0.0}]

# Check threshold voltages, flops and clock gates
set problems {}
if {$share > $slvt_limit} {
    lappend problems [format "SLVT share %.1f%% is over %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
}
foreach master [lsort -unique $flops] {
    if {![string match DFFHQN* $master]} {
        lappend problems "flop $master has no scan twin"
    }
}
foreach name $gates {
    if {![string match *.u_icg $name]} {
        lappend problems "clock gate $name is outside ibw_clock_gate"
    }
}
if {$ties != [llength $revision_ties]} {
    lappend problems "$ties of [llength $revision_ties] revision tie cells are left"
}

# Write the summary
set channel [open $out/summary.txt w]
puts $channel "top $top"
puts $channel "parameters $parameters $defines"
puts $channel "cells $total"
puts $channel "macros [llength [get_cells -filter is_macro==true *]]"
puts $channel "flops [llength $flops]"
puts $channel "reset_sync_flops [llength $async_flops]"
puts $channel "clock_gates [llength $gates]"
puts $channel "revision_ties $ties"
puts $channel "lvt [dict get $counts L]"
puts $channel "rvt [dict get $counts R]"
puts $channel "slvt [dict get $counts SL]"
puts $channel [format "slvt_share %.3f" $share]
puts $channel "problems [llength $problems]"
close $channel
puts "synthesis: $top, $total cells, [format %.1f [expr {100 * $share}]]% SLVT, [llength $flops] flops"
foreach problem $problems {
    puts "synthesis: FAIL $problem"
}
if {[llength $problems]} {
    exit 1
}
