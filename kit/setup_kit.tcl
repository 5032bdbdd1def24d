#!/usr/bin/env tclsh
# Memory release kit setup

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [file join $::env(FLOW_HOME) platforms asap7]
set out [file join $root build kit]
if {[llength $argv] > 0} {
    set out [file normalize [lindex $argv 0]]
}

# Collect the standard-cell views
# The SIMPLE RVT FF view is taken from its 250407 release by name. The platform's 211120 name for it is a
# link to that file, which holds every arc of the other corners' views and adds one XOR2, XNOR2 and HAxp5
# arc without a condition. The timer passes that arc by (STA-1122) and times the conditional ones.
set inputs {}
foreach corner {SS TT FF} {
    foreach vt {LVT RVT SLVT} {
        set simple_release [expr {$vt eq "RVT" && $corner eq "FF" ? "250407" : "211120"}]
        foreach name [list \
                asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_${simple_release}.lib.gz \
                asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
            lappend inputs [file join $platform lib NLDM $name] lib
        }
    }
}
lappend inputs [file join $platform lef asap7_tech_1x_201209.lef] lef
foreach vt {L R SL} {
    lappend inputs [file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef] lef
}

# Collect the macro views, less the withdrawn one
set withdrawn fakeram_256x128
set used {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28}
set macros {}
foreach path [lsort [glob -directory [file join $platform lef] fake*.lef]] {
    set name [file rootname [file tail $path]]
    if {$name eq $withdrawn} {
        continue
    }
    lappend macros $name
    lappend inputs $path lef [file join $platform lib NLDM $name.lib] lib
}
foreach name $used {
    if {$name ni $macros} {
        error "macro $name is missing from $platform"
    }
}

# Hash the inputs and this script
set listing [exec sha256sum [info script] {*}[dict keys $inputs]]
set digest [lindex [exec sha256sum << $listing] 0]
set stamp [file join $out inputs.sha256]
if {[file exists $stamp]} {
    set channel [open $stamp]
    set previous [string trim [read $channel]]
    close $channel
    if {$previous eq $digest} {
        puts "kit: $out is up to date"
        exit 0
    }
}

# Zero the internal and leakage power of a macro Liberty text
proc zero_power {text} {
    set result {}
    set in_power 0
    foreach line [split $text \n] {
        if {[regexp {^\s*(rise_power|fall_power)\s*\(} $line]} {
            set in_power 1
        } elseif {$in_power && [regexp {^(\s*values\s*\()(.*)(\).*)$} $line -> head body tail]} {
            regsub -all {[-+0-9.eE]+} $body 0 body
            set line $head$body$tail
            set in_power 0
        }
        regsub {^(\s*cell_leakage_power\s*:\s*)[-+0-9.eE]+} $line {\10} line
        lappend result $line
    }
    return [join $result \n]
}

# Write the copies into a fresh folder
set staging $out.tmp
file delete -force $staging
file mkdir [file join $staging lib] [file join $staging lef]
dict for {path kind} $inputs {
    set name [file tail $path]
    if {[file extension $name] eq ".gz"} {
        set name [file rootname $name]
        set channel [open $path rb]
        set text [zlib gunzip [read $channel]]
        close $channel
    } else {
        set channel [open $path rb]
        set text [read $channel]
        close $channel
    }
    set macro [file rootname $name]
    if {$kind eq "lib" && $macro in $used} {
        set text [zero_power $text]
        puts "kit: zeroed power of $macro"
    }
    set channel [open [file join $staging $kind $name] wb]
    puts -nonewline $channel $text
    close $channel
}

# Check that the withdrawn macro is gone
foreach path [glob -directory $staging */*] {
    set channel [open $path rb]
    set found [string first $withdrawn [read $channel]]
    close $channel
    if {$found >= 0} {
        error "$withdrawn is still named in $path"
    }
}

# List the views and publish them
set channel [open [file join $staging macros.txt] w]
puts $channel [join $macros \n]
close $channel
set channel [open [file join $staging inputs.txt] w]
puts $channel $listing
close $channel
set channel [open [file join $staging inputs.sha256] w]
puts $channel $digest
close $channel
file delete -force $out
file rename $staging $out
puts "kit: wrote [llength [glob -directory $out */*]] views to $out ([llength $macros] macros, $withdrawn left out)"
