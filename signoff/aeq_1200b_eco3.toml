include = "signoff/aeq_1200b.limits.toml"
design = "build/aeq_1200b_eco3/src/design.json"

[files]
synth = "build/aeq_1200b_eco3/flow/reference.v"
def = "build/aeq_1200b_eco3/flow/final.def"
gds = "build/aeq_1200b_eco3/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/aeq_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aeq_1200/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

# MUTANT SURVIVORS
# A second bench of the same top, with one run for each mutant of the draws that the main bench left: the lock decision at and one below an exactly known error power, a core reset that meets the first transfer after an APB reset, and snapshots taken soon after an aborted automatic one.
[[extra_bench]]
top = "aeq_survivors_tb"
files = ["sim/fakeram7_256x32.v", "sim/fakeram_256x64.v", "build/aeq_1200b_eco3/src/model/aeq_model.sv", "build/aeq_1200b_eco3/src/tb/aeq_tb_pkg.sv", "build/aeq_1200b_eco3/src/tb/aeq_survivors_tb.sv"]
plusargs = ["+test=lock_threshold", "+test=pending_reset", "+test=snapshot_after_abort"]

# RESETS, CROSSING AND SNAPSHOT INTERVAL
# A third bench of the same top for release 2.1's fixes: start-up in every order of the two resets, a core reset released at every pclk phase, a short core reset that ends while presetn is low, and SNAP_INTERVAL lowered below the running count in lock, at several clock ratios.
[[extra_bench]]
top = "aeq_eco2_tb"
files = ["sim/fakeram7_256x32.v", "sim/fakeram_256x64.v", "build/aeq_1200b_eco3/src/model/aeq_model.sv", "build/aeq_1200b_eco3/src/tb/aeq_tb_pkg.sv", "eco/eco2/aeq_eco2_tb.sv"]
plusargs = ["+test=startup +pclk_half=5", "+test=startup +pclk_half=6 +rotate=1", "+test=startup +pclk_half=4 +rotate=2",
    "+test=release_phases +pclk_half=5", "+test=release_phases +pclk_half=9", "+test=release_phases +pclk_half=8",
    "+test=release_phases +pclk_half=7", "+test=release_phases +pclk_half=6", "+test=release_phases +pclk_half=4",
    "+test=snap_interval +pclk_half=5", "+test=snap_interval +pclk_half=6", "+test=reset_overlap +pclk_half=5"]

# COLD STARTS
# A fourth bench of the same top for release 2.3's COLDSTART register: cold starts after the core reset and during
# restores, switches to a path with a valid set, clearing writes at every edge around the set, both resets around the
# set and the clear, and writes to the neighbouring registers, at several clock ratios.
[[extra_bench]]
top = "aeq_eco3_tb"
files = ["sim/fakeram7_256x32.v", "sim/fakeram_256x64.v", "build/aeq_1200b_eco3/src/model/aeq_model.sv", "build/aeq_1200b_eco3/src/tb/aeq_tb_pkg.sv", "eco/eco3/aeq_eco3_tb.sv"]
plusargs = ["+test=cold_reset +pclk_half=4", "+test=cold_reset +pclk_half=5", "+test=cold_reset +pclk_half=6",
    "+test=cold_reset +pclk_half=7", "+test=warm_switch +pclk_half=4", "+test=warm_switch +pclk_half=5",
    "+test=warm_switch +pclk_half=6", "+test=restore_cut +pclk_half=4", "+test=restore_cut +pclk_half=5",
    "+test=restore_cut +pclk_half=6", "+test=cold_cut +pclk_half=5", "+test=cold_cut +pclk_half=6",
    "+test=cold_cut +pclk_half=7", "+test=clear_race +pclk_half=4", "+test=clear_race +pclk_half=5",
    "+test=clear_race +pclk_half=6", "+test=clear_race +pclk_half=7", "+test=core_reset +pclk_half=4",
    "+test=core_reset +pclk_half=5", "+test=core_reset +pclk_half=6", "+test=core_reset +pclk_half=7",
    "+test=apb_reset +pclk_half=4", "+test=apb_reset +pclk_half=5", "+test=apb_reset +pclk_half=6",
    "+test=apb_reset +pclk_half=7",
    "+test=neighbours +pclk_half=4", "+test=neighbours +pclk_half=5", "+test=neighbours +pclk_half=6"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in after the floorplan and the chains stitched after global placement, so only the layout drives scan_out"

# PORTS
# The boundary that the SDC assumes beyond the specification's budgets: every input, the clocks too, driven by a BUFx2 and every output loaded with 2 fF. The scan ports get 40% of their clock's period outside, and the shift mode keeps the functional budgets.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 2

[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 40.0]

[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "symbol_*"
modes = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "switch_*"
modes = ["shift"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = "psel"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "penable"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pwrite"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "paddr*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "pwdata*"
modes = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "prdata*"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "pready"
modes = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "pslverr"
modes = ["shift"]
output_ns = [0.0, 4.5]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the APB byte address is word aligned, so its two low bits are not decoded"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["core_reset_sync.first_stage"]
modes = ["func"]
reason = "the core reset pin is asynchronous and enters the clk domain through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["apb_reset_sync.first_stage"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and enters the pclk domain through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_regs.apb_active_sync.first_stage"]
modes = ["func"]
reason = "the core watches the APB reset pin through a two-flop synchronizer of its own, and takes no request until it has seen presetn high after its reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_regs.core_in_reset"]
reason = "the four-phase request and acknowledge levels and the core's reset state are levels, and each passes a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_address", "u_apb.held_wdata", "u_apb.held_write"]
reason = "the APB holding registers are stable from before the request rises until the acknowledge is seen, and the core copies them only after its request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acknowledge_error", "u_regs.acknowledge_rdata"]
reason = "the core holds the read data and the error flag from before it raises the acknowledge until the request falls, except across a core reset, which clears the error flag at its first edge and the read data from the next while the front end may still be taking them (Interface and behaviour, Errata of earlier releases, T4, fixed in release 2.4); the front end takes them only after its acknowledge synchronizer"

# POWER
# Power and drop are taken over the workload run's sustained window, where a symbol leaves every cycle. The bench prints its ends in ns, which move with the period.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# METAL-ONLY ECO
# Release 2.3 keeps every base layer of release 2.2: the same cells, fill, taps and ties in the same places, and the
# pins and outline. Only spare cells and their tie cells change connections. The ECO's masks are M1, V1, M2, V2, M3, V3
# and M4, whose reasons the integration notes give, so every other metal and via layer is held here.
[frozen]
start = "build/aeq_1200b/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.3 is a metal-only change of release 2.2 made from its spare cells, on seven masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change list names 49 nets (19 new and 30 existing, 11 of them tie nets). The router may move a few neighbours to
# make way, so the bound takes four more.
[[goal]]
figure = "nets_rerouted"
max = 53

# FAULT CASES OF THE OWN CHECKS
# With six builds the project passes 3 GB, and the sign-off command then copies large built files into a fault's copy
# of the build only when the fault names them.
# The floorplan check with the ECO's list of used spares short of one gate: the spare that the gate took is used but
# not listed.
[[fault]]
name = "spares_list_short"
needs = ["build/aeq_1200b_eco3/flow/final.odb", "build/aeq_1200b/flow/synth.v"]
build = "sed -i '/^G16 /d' eco/eco3/spares.txt"
command = "make eco3-check-final-floorplan"
says = "used but not listed"

# The cold-start bench on release 2.2's RTL, with the patched model: 0x02C ends with pslverr = 1.
[[fault]]
name = "cold_start_bench_release22_rtl"
needs = ["build/models/asap7_cells.v"]
build = "python3 -c \"import json; d = json.load(open('build/aeq_1200b_eco3/src/design.json')); d['files'] = json.load(open('build/aeq_1200b/src/design.json'))['files']; json.dump(d, open('build/aeq_1200b_eco3/src/design.json', 'w'), indent=2)\""
command = "make eco3-bench-built"
says = "FAIL  +test=cold_reset +pclk_half=4"

# Release 1.0's netlist view read back as release 2.3's: it has no EVENTS register.
[[fault]]
name = "events_view_release_netlist"
needs = ["build/views/aeq.v", "build/aeq_1200b_eco3/views/aeq.v", "build/models/asap7_cells.v"]
build = "cp build/views/aeq.v build/aeq_1200b_eco3/views/aeq.v"
command = "make eco3-events-view"
says = "EVENTS VIEW FAIL"

# Release 2.1's start-up runs, four-state, on release 2.0.1's synthesized netlist in place of the ECO's reference: the
# core decides on the undefined request.
[[fault]]
name = "startup_release_netlist"
needs = ["build/aeq_1200/flow/synth.v", "build/aeq_1200b_eco3/flow/reference.v", "build/models/asap7_cells.v"]
build = "cp build/aeq_1200/flow/synth.v build/aeq_1200b_eco3/flow/reference.v"
command = "make eco2-startup-built ECO2=build/aeq_1200b_eco3 ECO2_DESIGN=build/aeq_1200b_eco3/src/design.json ECO2_START_NETLISTS=build/aeq_1200b_eco3/flow/reference.v ECO2_START_OUT=build/aeq_1200b_eco3/startup ECO2_START_RUNS=5:0"
says = "FAIL  reference  pclk_half 5"

# The testbench at 0.714 ns on release 2.0.1's RTL, where the core's reset state crosses one edge early.
[[fault]]
name = "bench_periods_release_rtl"
needs = ["build/models/asap7_cells.v"]
build = "python3 -c \"import json; d = json.load(open('build/aeq_1200b_eco3/src/design.json')); d['files'] = json.load(open('build/aeq_1200/src/design.json'))['files']; json.dump(d, open('build/aeq_1200b_eco3/src/design.json', 'w'), indent=2)\""
command = "make bench-periods-built BENCH_PERIODS=0.714 BENCH_PERIODS_DESIGN=build/aeq_1200b_eco3/src/design.json BENCH_PERIODS_KEY=aeq_1200b_eco3_bench_periods"
says = "FAIL  0.714 ns  resets"

# Release 2.0.1's Liberty views, which have no arc from presetn to clk, read back as release 2.3's.
[[fault]]
name = "views_presetn_core"
needs = ["build/aeq_1200/views/aeq_ss.lib", "build/aeq_1200/views/aeq_ff.lib", "build/aeq_1200b_eco3/views/aeq_ss.lib", "build/aeq_1200b_eco3/views/aeq_ff.lib", "build/aeq_1200b_eco3/views/aeq.lef", "build/aeq_1200b_eco3/views/aeq.v", "build/aeq_1200b_eco3/views/aeq.gds", "build/aeq_1200b_eco3/views/aeq_ss.spef", "build/aeq_1200b_eco3/views/aeq_ff.spef", "build/aeq_1200b_eco3/views/aeq_func.sdc", "build/aeq_1200b_eco3/views/aeq_shift.sdc"]
build = "cp build/aeq_1200/views/aeq_ss.lib build/aeq_1200b_eco3/views/aeq_ss.lib && cp build/aeq_1200/views/aeq_ff.lib build/aeq_1200b_eco3/views/aeq_ff.lib"
command = "VIEWS_PRESETN_CORE=1 make check-views-built CHECK_VIEWS=build/aeq_1200b_eco3/views CHECK_VIEWS_OUT=build/check_views/aeq_1200b_eco3 CHECK_VIEWS_CONFIG=aeq_1200"
says = "liberty pin presetn FAIL"
release = true
