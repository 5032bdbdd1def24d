# ibw_bank functional mode

# Create the clock
set core_period 1000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is idle in functional mode, so the scan flops take their data inputs and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] ibw_bank.sdc]
