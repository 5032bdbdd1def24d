#!/usr/bin/env tclsh
# Netlist copy without scan outputs

# eqcheck compares the scan outputs that the RTL ties low against the stitched chains, so they are
# taken off both designs. The ports become plain wires of the top module.
lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source]
set text [read $channel]
close $channel

# Take the ports out of the module header
set header_end [string first ");" $text]
if {$header_end < 0} {
    error "strip_ports: no module header in $source"
}
set header [string range $text 0 $header_end+1]
foreach port $ports {
    set before $header
    regsub "(\[(,\]\\s*)$port\\s*,\\s*" $header {\1} header
    if {$header eq $before} {
        regsub ",\\s*$port\\s*\\)" $header ")" header
    }
    if {$header eq $before} {
        error "strip_ports: $port is not a port of the first module in $source"
    }
}
set body [string range $text $header_end+2 end]

# Turn the declarations into wires
foreach port $ports {
    if {![regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;)" $body {\1wire\2} body]} {
        error "strip_ports: no output declaration of $port in $source"
    }
}

set channel [open $target w]
puts -nonewline $channel $header$body
close $channel
puts "strip_ports: wrote $target without [join $ports {, }]"
