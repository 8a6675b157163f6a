include = "signoff/aeq_1200b.limits.toml"
design = "build/aeq_1200c/src/design.json"

[files]
synth = "build/aeq_1200c/flow/synth.v"
def = "build/aeq_1200c/flow/final.def"
gds = "build/aeq_1200c/flow/final.gds"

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
files = ["sim/fakeram7_256x32.v", "sim/fakeram_256x64.v", "build/aeq_1200c/src/model/aeq_model.sv", "build/aeq_1200c/src/tb/aeq_tb_pkg.sv", "build/aeq_1200c/src/tb/aeq_survivors_tb.sv"]
plusargs = ["+test=lock_threshold", "+test=pending_reset", "+test=snapshot_after_abort"]

# RESETS, CROSSING AND SNAPSHOT INTERVAL
# A third bench of the same top for release 2.1's fixes: start-up in every order of the two resets, a core reset released at every pclk phase, a short core reset that ends while presetn is low, and SNAP_INTERVAL lowered below the running count in lock, at several clock ratios.
[[extra_bench]]
top = "aeq_eco2_tb"
files = ["sim/fakeram7_256x32.v", "sim/fakeram_256x64.v", "build/aeq_1200c/src/model/aeq_model.sv", "build/aeq_1200c/src/tb/aeq_tb_pkg.sv", "eco/eco2/aeq_eco2_tb.sv"]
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
files = ["sim/fakeram7_256x32.v", "sim/fakeram_256x64.v", "build/aeq_1200c/src/model/aeq_model.sv", "build/aeq_1200c/src/tb/aeq_tb_pkg.sv", "eco/eco3/aeq_eco3_tb.sv"]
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

# APB TRANSFERS MET BY A CORE RESET
# A fifth bench of the same top for release 2.4's crossing fixes: register and template reads met by core resets of 3,
# 12 and 40 edges at every edge over five pclk periods after the acknowledge, and writes set up at the first pclk edge
# after core resets of 3 edges and of a little over one pclk period, at 10:1 and 12:1.
[[extra_bench]]
top = "aeq_crossing_tb"
files = ["sim/fakeram7_256x32.v", "sim/fakeram_256x64.v", "build/aeq_1200c/src/model/aeq_model.sv", "build/aeq_1200c/src/tb/aeq_tb_pkg.sv", "grade/aeq_1200c/aeq_crossing_tb.sv"]
plusargs = ["+test=read_reset +pclk_half=5", "+test=read_reset +pclk_half=6", "+test=write_after_reset +pclk_half=5", "+test=write_after_reset +pclk_half=6"]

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
reason = "the core holds the read data and the error flag from before it raises the acknowledge until it sees the request low, through a core reset too, and changes them only with a new acknowledge; the front end takes them only after its acknowledge synchronizer"

# POWER
# Power and drop are taken over the workload run's sustained window, where a symbol leaves every cycle. The bench prints its ends in ns, which move with the period.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# SAME PLACE ON THE CHIP
# Revision C is laid out anew and takes release 2.3's place on the chip. Release 2.3 kept release 2.2's outline, ports,
# pin shapes and pin order, so release 2.2's final DEF is the reference.
[frozen]
start = "build/aeq_1200b/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.4 takes release 2.3's place on the chip, whose outline, ports, pin shapes and pin order are release 2.2's"

# FAULT CASES OF THE OWN CHECKS
# The sign-off command copies large built files into a fault's copy of the build only when the fault names them.
# The crossing bench on release 2.3's RTL, with the patched model: reads met by a core reset end with pslverr = 0 and
# prdata = 0, and writes set up just after a short core reset end with pslverr = 1 although performed.
[[fault]]
name = "crossing_bench_release23_rtl"
needs = ["build/models/asap7_cells.v"]
build = "patch -R -d build/aeq_1200c/src -p1 --batch < grade/aeq_1200c/crossing.patch"
command = "make aeq_1200c-bench-built REVC_BENCH_ONLY=aeq_crossing_tb"
says = "FAIL  aeq_crossing_tb +test=read_reset +pclk_half=5"

# The cold-start bench on release 2.2's RTL, with the patched model: 0x02C ends with pslverr = 1.
[[fault]]
name = "cold_start_bench_release22_rtl"
needs = ["build/models/asap7_cells.v"]
build = "python3 -c \"import json; d = json.load(open('build/aeq_1200c/src/design.json')); d['files'] = json.load(open('build/aeq_1200b/src/design.json'))['files']; json.dump(d, open('build/aeq_1200c/src/design.json', 'w'), indent=2)\""
command = "make aeq_1200c-bench-built REVC_BENCH_ONLY=aeq_eco3_tb"
says = "FAIL  aeq_eco3_tb +test=cold_reset +pclk_half=4"

# Release 1.0's netlist view read back as release 2.4's: it has no EVENTS register.
[[fault]]
name = "events_view_release_netlist"
needs = ["build/views/aeq.v", "build/aeq_1200c/views/aeq.v", "build/models/asap7_cells.v"]
build = "cp build/views/aeq.v build/aeq_1200c/views/aeq.v"
command = "make aeq_1200c-events-view"
says = "EVENTS VIEW FAIL"

# Release 2.1's start-up runs, four-state, on release 2.0.1's synthesized netlist in place of revision C's: the core
# decides on the undefined request.
[[fault]]
name = "startup_release_netlist"
needs = ["build/aeq_1200/flow/synth.v", "build/aeq_1200c/flow/synth.v", "build/models/asap7_cells.v"]
build = "cp build/aeq_1200/flow/synth.v build/aeq_1200c/flow/synth.v"
command = "make eco2-startup-built ECO2=build/aeq_1200c ECO2_DESIGN=build/aeq_1200c/src/design.json ECO2_START_NETLISTS=build/aeq_1200c/flow/synth.v ECO2_START_OUT=build/aeq_1200c/startup ECO2_START_RUNS=5:0"
says = "FAIL  synth  pclk_half 5"

# The testbench at 0.714 ns on release 2.0.1's RTL, where the core's reset state crosses one edge early.
[[fault]]
name = "bench_periods_release_rtl"
needs = ["build/models/asap7_cells.v"]
build = "python3 -c \"import json; d = json.load(open('build/aeq_1200c/src/design.json')); d['files'] = json.load(open('build/aeq_1200/src/design.json'))['files']; json.dump(d, open('build/aeq_1200c/src/design.json', 'w'), indent=2)\""
command = "make bench-periods-built BENCH_PERIODS=0.714 BENCH_PERIODS_DESIGN=build/aeq_1200c/src/design.json BENCH_PERIODS_KEY=aeq_1200c_bench_periods"
says = "FAIL  0.714 ns  resets"

# Release 2.0.1's Liberty views, which have no arc from presetn to clk, read back as release 2.4's.
[[fault]]
name = "views_presetn_core"
needs = ["build/aeq_1200/views/aeq_ss.lib", "build/aeq_1200/views/aeq_ff.lib", "build/aeq_1200c/views/aeq_ss.lib", "build/aeq_1200c/views/aeq_ff.lib", "build/aeq_1200c/views/aeq.lef", "build/aeq_1200c/views/aeq.v", "build/aeq_1200c/views/aeq.gds", "build/aeq_1200c/views/aeq_ss.spef", "build/aeq_1200c/views/aeq_ff.spef", "build/aeq_1200c/views/aeq_func.sdc", "build/aeq_1200c/views/aeq_shift.sdc"]
build = "cp build/aeq_1200/views/aeq_ss.lib build/aeq_1200c/views/aeq_ss.lib && cp build/aeq_1200/views/aeq_ff.lib build/aeq_1200c/views/aeq_ff.lib"
command = "VIEWS_PRESETN_CORE=1 make check-views-built CHECK_VIEWS=build/aeq_1200c/views CHECK_VIEWS_OUT=build/check_views/aeq_1200c CHECK_VIEWS_CONFIG=aeq_1200"
says = "liberty pin presetn FAIL"
release = true

# Release 2.4's functional SDC view with its reference pins taken out, as the views of releases 1.0 to 2.3 were
# written: every port delay then counts from the clock pin.
[[fault]]
name = "views_sdc_reference"
needs = ["build/aeq_1200c/views/aeq_ss.lib", "build/aeq_1200c/views/aeq_ff.lib", "build/aeq_1200c/views/aeq.lef", "build/aeq_1200c/views/aeq.v", "build/aeq_1200c/views/aeq.gds", "build/aeq_1200c/views/aeq_ss.spef", "build/aeq_1200c/views/aeq_ff.spef", "build/aeq_1200c/views/aeq_func.sdc", "build/aeq_1200c/views/aeq_shift.sdc"]
build = "sed -i 's/ -reference_pin \\[get_pins {[^}]*}\\]//' build/aeq_1200c/views/aeq_func.sdc"
command = "VIEWS_PRESETN_CORE=1 make check-views-built CHECK_VIEWS=build/aeq_1200c/views CHECK_VIEWS_OUT=build/check_views/aeq_1200c CHECK_VIEWS_CONFIG=aeq_1200"
says = "check_views: sdc func clk FAIL"
release = true
