# ibw_top with the core clock at 500 ps

set core_period 500
set rx_period 1280
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_rx -period $rx_period [get_ports clk_rx]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] .. .. constraints ibw_top.sdc]
