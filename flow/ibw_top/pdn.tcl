# Top power grid

source [file join [file dirname [info script]] setup.tcl]

open_stage floorplan

# Connect supply pins of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and M5/M6 straps for the top's own cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_m6_pitch -offset 0.5

# Cross everything with M7 straps, which also land on the partitions' M6 pins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch $strap_m7_pitch -offset 1.0

# Build the M8 and M9 mesh
# Each bump column holds one rail, so the M9 straps of a rail are gathered under its columns in threes.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing [expr {$mesh_pitch / 2 - 1.6}] -pitch $mesh_pitch -offset 2.0
foreach {net column} [list VDD $bump_x0 VSS [expr {$bump_x0 + $bump_pitch / 2}]] {
  foreach shift {-6.0 0.0 6.0} {
    add_pdn_stripe -grid core -layer M9 -nets $net -width 1.6 -pitch $bump_pitch \
      -offset [expr {$column + $shift}]
  }
}

# Connect the layers
# V6 and V8 arrays take wider cut pitches, since the default ones break the deck's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Land the M7 straps on the partitions' M6 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells ibw_bank -halo [lrepeat 4 $macro_keepout]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
