#!/usr/bin/env tclsh
# Netlist copy with cells in name order

# eqcheck's diagnosis pairs registers that act alike in its runs by their order in the files, not by
# name. Synthesis writes cells in its own order and the router in name order, so both copies are
# written in name order to make that pairing fall on registers of the same name.
lassign $argv source target

set channel [open $source]
set text [read $channel]
close $channel

# Split the single module into its header, declarations and cells
if {[regexp -all {(?n)^\s*module\s} $text] != 1} {
    error "order_cells: $source does not hold exactly one module"
}
set header_end [string first ");" $text]
set body_end [string last "endmodule" $text]
if {$header_end < 0 || $body_end < $header_end} {
    error "order_cells: no module header or end in $source"
}
set header [string range $text 0 $header_end+1]
set body [string range $text $header_end+2 $body_end-1]
set trailer [string range $text $body_end end]

set declarations {}
set cells {}
foreach statement [split [string map [list ";\n" "\x01"] $body] "\x01"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
        continue
    }
    if {[regexp {^(input|output|inout|wire|assign|supply0|supply1)\s} $statement]} {
        lappend declarations "  $statement;"
    } elseif {[regexp {^\S+\s+\\?(\S+)} $statement -> name]} {
        lappend cells [list $name "  $statement;"]
    } else {
        error "order_cells: can't read a statement of $source: [string range $statement 0 80]"
    }
}

# Write the cells sorted by instance name
set channel [open $target w]
puts $channel $header
puts $channel [join $declarations "\n"]
foreach cell [lsort -index 0 $cells] {
    puts $channel [lindex $cell 1]
}
puts $channel $trailer
close $channel
puts "order_cells: wrote $target with [llength $cells] cells in name order"
