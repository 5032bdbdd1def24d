# ibw_top scan shift mode

# Create the clocks
set core_period 10000
set rx_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]
# Scan mode holds the reset synchronizers released, so the chains shift through them.
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] ibw_top.sdc]
