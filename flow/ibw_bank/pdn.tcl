# Partition power grid

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps, with the supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Land the M5 straps on the macros' M4 supply bars
# The bars are 96 nm tall, an even multiple of the M4 width, which the deck rejects (M4.W.3), and the
# memories' layouts are empty, so each via pad on a bar stands alone in the stream. One cut a via
# leaves room to trim its pad below. Where a strap crosses only part of a bar's end, no via rule
# fits and the array of fixed vias there would fill the bar, so those crossings get no via.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid macros -layers {M4 M5} -max_rows 1 -dont_use_vias VIA45

pdngen

# Trim the pads of the vias on the supply bars to three M4 widths
set trimmed 0
foreach via [[ord::get_db_block] getVias] {
  if {[string match via4_5_*_96_* [$via getName]]} {
    set params [$via getViaParams]
    $params setYBottomEnclosure 24
    $via setViaParams $params
    incr trimmed
  }
}
if {$trimmed == 0} {
  error "layout: no via on the macros' supply bars to trim"
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
