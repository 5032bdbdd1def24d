# ibw_top functional mode

# Create the clocks
set core_period 1000
set rx_period 1280
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is idle in functional mode, with clock gates enabled by their function and the reset synchronizers live.
set_case_analysis 0 [get_ports scan_en]
# Scan mode is off, so the reset synchronizers assert from the reset pins.
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] ibw_top.sdc]
