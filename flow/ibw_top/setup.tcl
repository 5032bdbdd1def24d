# Top settings

source [file join [file dirname [info script]] .. common setup.tcl]

set design ibw_top

# Partition views from the partition's own run
set bank_dir [file normalize $::env(BANK_DIR)]
set bank_lef [file join $bank_dir abstract.lef]
foreach corner [dict keys $timing_libs] {
  dict lappend timing_libs $corner [file join $bank_dir ibw_bank_$corner.lib]
}

# Floorplan
set core_margin 4.32
set x_grid 0.432
set y_grid 0.27
# The spine holds most of the top's 41,000 cells beside the write, command and return buses.
# At 40 um its global route overflowed on M2, M4 and M6, and at 60 um it did not.
set spine_height 60.0
set channel_width 10.0
set west_column_width 30.0
set east_column_width 12.0
set macro_keepout 1.0

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set signal_layer_limit 7
set supply_layer_limit 9
set supply_pin_layer M9

# Power grid
set strap_m5_pitch 4.32
set strap_m6_pitch 4.32
# M7 straps stand in VDD and VSS pairs, twelve pairs to a partition column pitch (8.352 um).
set strap_m7_pairs 12
# M8 and M9 straps stay under the deck's 2 um maximum width. The grid generator drops an M9 strap
# less than about 4 um from another of its rail, so four fit under a pad.
set strap_m8_width 1.36
set strap_m8_pitch 4.8
set strap_m9_width 1.8
set strap_m9_shifts {-6.75 -2.25 2.25 6.75}
set bump_pitch 40.0
set bump_pad 16.0
# Each partition centre lies between a VDD and a VSS bump column, 10.4 to 11.1 um east of the VDD
# one, and the last VDD column still fits inside the core.
set bump_x0 24.4
set bump_y0 20.0

# Placement
set place_density 0.60
# Wide complex gates packed side by side left the router no way into their pins in the spine.
set padded_masters {AO33* OA33* AO222* OA222* AO331* OA331* AO332* OA332*}
set output_register_reach 20.0
set output_register_band 12.0
set output_band_margin 1.0
set input_register_band 16.0
set channel_limit 12.0

# Spare cell groups
# Groups of the east port bands stand at the two ends of the output band, beyond the rd_ pins,
# since the worst path (rd_req_valid to the read unit) runs inside the bands.
set spare_threshold R
set spare_clock clk_core
set spare_pitch 30.0
set spare_group_width 1.944
set spare_region_exits {east_outputs {east_outputs {north south}} east_inputs {east_outputs {north south}}}
set revision_pattern u_ctrl.u_revision.*
set revision_width 1.728

# Scan chains: clock, then the scan_in bits of its chains
# The partitions' own chains pass through scan_in[12] and up, so they are not stitched here.
# The reset synchronizers stay out of the chains, and no chain may end on a synchronizer's
# first stage (stage[0] of every ibw_sync), whose input is asynchronous.
set scan_chains {clk_rx {0 1 2 3} clk_core {4 5 6 7 8 9 10 11}}
set scan_max_length 1500
set scan_exclude {*u_core_reset.* *u_rx_reset.*}
set scan_no_end {*.stage?\[0?\]* *.stage\[0\]*}

# Clock tree
# The trunk runs up the centre channel from the clk_core pin, and the H-tree along the spine ends in
# one tap for each partition column.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 70.0
set clock_max_skew 30
set clock_wire_layer M5

# Tree balance after the tree is built
# Each delay stage is assumed to take balance_step ps at the slow corner until it is measured.
set balance_buffer BUFx2_ASAP7_75t_L
set balance_step 18.0
set balance_percentile 90
set bank_pin_slew 20.0

# Timing repair after the tree
# Hold is repaired 10 ps beyond the SDC's. The partition keeps 20, since flat timing finds its own
# hold a few ps worse than its views show.
set hold_margin 10
set setup_margin 5
# Global-route estimates read slew a few percent under extraction, and the scan_en tree is repaired
# again only in the ECO.
set groute_slew_margin 10

# Timing ECO on the routed database
# Routing takes a few ps of the hold margin from port inputs, which the ECO repairs on extracted wires.
set eco_hold_margin 5
# The ECO repairs setup to 25 ps, so that sign-off keeps the release's 20 ps on the east port paths,
# whose hold buffers come and go between builds.
set eco_setup_margin 25
# Hold repair before routing leaves the rd_req_ input paths, the top's slowest at the slow corner, with
# 15 to 40 ps of hold in hand on the extracted wires. The ECO takes out their hold buffers down to 8 ps.
set eco_trim_hold_ports {rd_req_*}
set eco_trim_hold_margin 8

# Routing
set global_route_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.25 M7 0.25}
set diode_cell ""
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

