# Kit views test

set kit [expr {[info exists ::env(KIT_DIR)] ? $::env(KIT_DIR) : "build/kit"}]
set platform [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set cases tests/cases
set used {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28}
set failures 0

proc check {name passed detail} {
    puts [format "%-4s %s (%s)" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

# Sum the macro power of each instance, in watts
proc macro_power {} {
    set total 0.0
    foreach cell [get_cells u_*] {
        with_output_to_variable text [list report_power -instances $cell]
        set line [lindex [split [string trim $text] \n] end]
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+$} $line -> internal switching leakage all]} {
            error "unparsed power line: $line"
        }
        set total [expr {$total + $internal + $leakage}]
    }
    return $total
}

# Link a design and tell whether every cell was found
proc links {top} {
    set failed [catch {link_design -no_black_boxes $top} result]
    return [expr {!$failed && $result == 1}]
}

# Read every library of one corner from the kit copies
foreach path [lsort [glob -directory [file join $kit lib] *_TT_*.lib]] {
    read_liberty $path
}
foreach path [lsort [glob -directory [file join $kit lib] fake*.lib]] {
    read_liberty $path
}
puts "read [llength [get_libs *]] libraries from $kit"

# Link the withdrawn macro against the kit copies
read_verilog [file join $cases kit_withdrawn.v]
check "fakeram_256x128 does not link against the kit copies" [expr {![links kit_withdrawn]}] "no black box allowed"

# Link the used macros and sum their power
read_verilog [file join $cases kit_macros.v]
check "the four used macros link" [links kit_macros] "[llength [get_cells u_*]] instances"
create_clock -name clk -period 1000 [get_ports clk]
set_power_activity -input -activity 0.5
set power [macro_power]
check "macro internal and leakage power is zero in the kit copies" [expr {$power == 0.0}] "$power W"

# Repeat both on the platform views, where the test must see the difference
foreach name [concat $used fakeram_256x128] {
    read_liberty [file join $platform $name.lib]
}
read_verilog [file join $cases kit_withdrawn.v]
check "fakeram_256x128 links against the platform views" [links kit_withdrawn] "control case"
read_verilog [file join $cases kit_macros.v]
link_design -no_black_boxes kit_macros
create_clock -name clk -period 1000 [get_ports clk]
set_power_activity -input -activity 0.5
set power [macro_power]
check "macro power is not zero in the platform views" [expr {$power > 0.0}] "$power W"

puts "kit test: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
