# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

# MODE
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] aeq.sdc]
