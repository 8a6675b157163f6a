# CLOCKS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl

# SAMPLES, WEST NEIGHBOUR
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -min 0 [get_ports sample_*]
set_input_delay {*}$core_clock -max 400 [get_ports sample_*]

# SYMBOLS, CARRIER RECOVERY
set_output_delay {*}$core_clock -min 0 [get_ports symbol_*]
set_output_delay {*}$core_clock -max 450 [get_ports symbol_*]

# FRAMER
set_input_delay {*}$core_clock -min 0 [get_ports {frame_start switch_event switch_path}]
set_input_delay {*}$core_clock -max 550 [get_ports {frame_start switch_event switch_path}]

# APB
set apb_clock [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_input_delay {*}$apb_clock -max 4500 $apb_inputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs
set_output_delay {*}$apb_clock -max 4500 $apb_outputs

# RESETS
# rst_n and presetn are asynchronous and enter through two-flop synchronizers. A zero delay on their own clock only puts the pins on timed paths, the wire to the first stage is bounded to half a core period, and hold is not checked there.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay 416.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB TO CORE CROSSING
# The request and acknowledge levels pass two-flop synchronizers, and the held address, data and read data are stable for at least two cycles of the receiving clock before they are copied. Paths between the clocks are bounded to one core period, and hold between them has no meaning.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# SCAN PORTS
# Chains 0 to 6 shift on clk and chain 7 on pclk. Their ports get 40% of the period outside in both modes.
set core_period [get_property [get_clocks clk] period]
set apb_period [get_property [get_clocks pclk] period]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_input_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_in
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$core_clock -max [expr {0.4 * $core_period}] $core_scan_out
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -max [expr {0.4 * $apb_period}] [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -max [expr {0.4 * $apb_period}] [get_ports {scan_out[7]}]
