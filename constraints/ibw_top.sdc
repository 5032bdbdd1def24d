# ibw_top ports and exceptions

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports *]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set rx_clock [at_mean_arrival clk_rx]

# MAC stream (clk_rx, west edge)
set rx_inputs [get_ports rx_* -filter "direction == input"]
set_input_delay {*}$rx_clock -max 575 $rx_inputs
set_input_delay {*}$rx_clock -min 0 $rx_inputs
set_output_delay {*}$rx_clock -max 575 [get_ports rx_ready]
set_output_delay {*}$rx_clock -min 0 [get_ports rx_ready]

# Egress read interface (clk_core, east edge)
set rd_inputs [get_ports rd_* -filter "direction == input"]
set rd_outputs [get_ports rd_* -filter "direction == output"]
set_input_delay {*}$core_clock -max 650 $rd_inputs
set_input_delay {*}$core_clock -min 0 $rd_inputs
set_output_delay {*}$core_clock -max 650 $rd_outputs
set_output_delay {*}$core_clock -min 0 $rd_outputs

# Status stream (clk_core, north edge)
set_input_delay {*}$core_clock -max 400 [get_ports st_ready]
set_input_delay {*}$core_clock -min 0 [get_ports st_ready]
set st_outputs [get_ports st_* -filter "direction == output"]
set_output_delay {*}$core_clock -max 400 $st_outputs
set_output_delay {*}$core_clock -min 0 $st_outputs

# Scan chains, a fifth of the period at each end
set rx_chains {0 1 2 3}
set core_chains {}
for {set chain 4} {$chain < 44} {incr chain} {
    lappend core_chains $chain
}
set rx_scan_in [get_ports [lmap chain $rx_chains {format {scan_in[%d]} $chain}]]
set rx_scan_out [get_ports [lmap chain $rx_chains {format {scan_out[%d]} $chain}]]
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$rx_clock -max [expr {0.2 * $rx_period}] $rx_scan_in
set_input_delay {*}$rx_clock -min 0 $rx_scan_in
set_output_delay {*}$rx_clock -max [expr {0.2 * $rx_period}] $rx_scan_out
set_output_delay {*}$rx_clock -min 0 $rx_scan_out
set_input_delay {*}$core_clock -max [expr {0.2 * $core_period}] $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_output_delay {*}$core_clock -max [expr {0.2 * $core_period}] $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Resets (asynchronous assertion)
set core_reset [get_ports rst_core_n]
set rx_reset [get_ports rst_rx_n]

# The core reset enters its own synchronizer and the one into clk_rx at any time.
# Bound its wire to one core period and leave hold to the synchronizers.
set_max_delay -ignore_clock_latency $core_period -from $core_reset
# Removal and hold from an asynchronous reset are covered by the synchronizers.
set_false_path -hold -from $core_reset

# The raw core reset forces rd_req_ready and st_valid low after their registers, so that no request or
# status word is taken at the edge where the reset asserts. Give the gate one core period less the port budget.
set_max_delay -ignore_clock_latency $core_period -from $core_reset -to [get_ports {rd_req_ready st_valid}]

# The rx reset enters its own synchronizer and the one into clk_core at any time.
# Bound its wire to one core period and leave hold to the synchronizers.
set_max_delay -ignore_clock_latency $core_period -from $rx_reset
# Removal and hold from an asynchronous reset are covered by the synchronizers.
set_false_path -hold -from $rx_reset

# The raw rx reset forces rx_ready low after its register, so that no beat is taken at the edge
# where the reset asserts. Give the gate one rx period less the port budget.
set_max_delay -ignore_clock_latency $rx_period -from $rx_reset -to [get_ports rx_ready]

# Clock domain crossings
# The rx FIFO's Gray pointers and words and the reset synchronizers cross between the asynchronous clocks.
# Bound each crossing to one core period, so that a pointer's bits arrive within one cycle of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Hold across the asynchronous clocks has no meaning; the synchronizers take the crossing.
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]
# Bound the pointer and reset crossings into clk_rx to one core period as well.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_rx]
# Hold across the asynchronous clocks has no meaning; the synchronizers take the crossing.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]
