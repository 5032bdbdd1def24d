# ibw_bank scan shift mode

# Create the clock
set core_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift holds every scan flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] ibw_bank.sdc]
