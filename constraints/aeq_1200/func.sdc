# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
# Scan shift is off in the functional mode, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] aeq.sdc]
