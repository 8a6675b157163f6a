# Speed grade of aeq at 1.2 GHz: the limits of aeq at 1.0 GHz with the core clock
# period cut to 0.833 ns. Uncertainty, port budgets in ns, scan shift, APB, drop,
# layers and the die are the same, so the grade drops into the same place on the chip.
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

[limits]
ir_drop_pct = 2.0               # per rail

[routing]
top_layer = "M7"                # signals and clocks on M1 to M7
top_supply_layer = "M9"         # M8 and M9 for power

[power]
macro_mw = { fakeram_256x64 = 1.2, fakeram7_256x32 = 0.7 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833               # 1.2 GHz speed grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# SAMPLES, WEST NEIGHBOUR
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 0.4]

# SYMBOLS, CARRIER RECOVERY
[[timing.port]]
name = "symbol_*"
modes = ["func"]
output_ns = [0.0, 0.45]

# FRAMER
[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "switch_*"
modes = ["func"]
input_ns = [0.0, 0.55]

# APB
[[timing.port]]
name = "psel"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "penable"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pwrite"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "paddr*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pwdata*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "prdata*"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "pready"
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "pslverr"
modes = ["func"]
output_ns = [0.0, 4.5]

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

[[goal]]
figure = "bench_filter_latency_cycles"
max = 8

[[goal]]
figure = "bench_update_latency_cycles"
max = 16

# OUTLINE, THE SAME DIE AS AT 1.0 GHZ
# The die is 180.144 x 112.590 um (1.6:1), the outline that 54% starting utilization gave at the frozen RTL.
[[goal]]
figure = "die_area_um2"
min = 20280
max = 20285
