# Partition settings

source [file join [file dirname [info script]] .. common setup.tcl]

set design ibw_bank

# Outline
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin 0.54

# Snap macros and the core to 8 sites across and 8 rows up.
set x_grid 0.432
set y_grid 2.16

# Macro rows
set north_band 22.0
set west_margin 1.08
set pair_channel_share 2.0
set lone_channel_share 1.2
set pair_channel_min 4.752
set lone_channel_min 3.024
set file_channel 4.32
set macro_keepout 1.0
set acc_check_pattern *acc_check*

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set signal_layer_limit 6
set supply_layer_limit 6
set supply_pin_layer M6

# Power grid
# Clock leaf buffers gather in the narrow channels between the accumulator files and beside the map
# memory. M5 straps at half the M6 pitch, wide enough for six cuts a via, keep a via stack near every rail there.
set strap_m5_width 0.216
set strap_m5_pitch 2.16
set strap_m6_pitch 4.32

# Placement
set place_density 0.62
set io_band 12.0

# Spare cell groups
# Groups stand 36 sites wide, so that one fits between the end caps of a pin channel (42 sites).
set spare_threshold R
set spare_clock clk_core
set spare_pitch 28.0
set spare_group_width 1.944
set spare_region_exits {north_ports {north_ports south}}

# Scan chains: clock, then the scan_in bits of its chains
set scan_chains {clk_core {0 1 2 3}}
set scan_max_length 1500
set scan_exclude {}
set scan_no_end {}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 30
set clock_wire_layer M5
# The register files' write clocks lead the registers at the fast corner by about 30 ps, enough for
# their 50 ps hold with the flow's margin (specification, Clocks and resets).
set write_clock_root_buffer BUFx16f_ASAP7_75t_L
set write_clock_buffer BUFx12f_ASAP7_75t_L
set write_clock_lead 30.0
set write_clock_tolerance 15.0

# Timing repair after the tree
# Hold inside the partition reads 4 to 6 ps worse in flat timing, and sign-off's reference register
# reads a few ps worse again than the flow's, so repair aims 20 ps beyond the SDC's.
set hold_margin 20
set setup_margin 5
# Global-route estimates read slew a few percent under extraction, and the scan_en tree is not
# repaired after global route.
set groute_slew_margin 10

# Routing
# The vertical layers carry the memory pins up channels of the least width, so they keep a smaller reserve.
set global_route_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.25}
set diode_cell ""
# Every threshold flavour has its own fill, since the implant must run on beside each cell.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
