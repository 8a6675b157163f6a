include = "signoff/aeq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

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

# FAULT CASES OF THE OWN CHECKS
# Each case damages the copy of the build that the sign-off command makes for it, and the check then runs on that copy as it stands. With three builds the project passes 3 GB, so each case names the large built files that its copy needs. Cases on the routed database run only in a release run.
[[fault]]
name = "floorplan_die"
needs = ["build/flow/place.odb", "build/flow/synth.v"]
build = "make case-check_floorplan_die"
command = "make check-built-check_floorplan"
says = "check_floorplan: outline FAIL"

[[fault]]
name = "fanout_copy_dropped"
needs = ["build/flow/place.odb"]
build = "make case-check_fanout_copy"
command = "make check-built-check_fanout"
says = "registers over 24 loads"

[[fault]]
name = "placed_supply_open"
needs = ["build/flow/place.odb"]
build = "make case-check_placed_supply"
command = "make check-built-check_placed"
says = "check_placed: supplies FAIL"

[[fault]]
name = "clock_leaf_resistance"
needs = ["build/flow/final.odb", "build/flow/final_ss.spef"]
build = "python3 tests/cases/check_clock_leaf_resistance.py"
command = "make check-built-check_clock"
says = "check_clock: FAIL"
release = true

[[fault]]
name = "vt_slvt_share"
needs = ["build/flow/final.odb"]
build = "make case-check_vt_slvt"
command = "make check-built-check_vt"
says = "check_vt: FAIL"
release = true

[[fault]]
name = "equiv_output_inverted"
needs = ["build/flow/place.v", "build/flow/synth_hints/*", "build/flow/synth_hints/copies/*", "build/flow/synth_hints/copies/alike/*", "build/flow/synth_stages/*"]
build = "python3 tests/cases/equiv_output_inverted.py"
command = "make equiv-built"
says = "equivalence copies: FAIL"

[[fault]]
name = "scan_enable_tied"
needs = ["build/flow/place.v", "build/models/asap7_cells.v"]
build = "python3 tests/cases/scan_enable_tied.py"
command = "make scan-sim-built"
says = "SCAN FAIL"

[[fault]]
name = "xcheck_state_unreset"
needs = ["build/flow/synth.v", "build/models/asap7_cells.v"]
build = "python3 tests/cases/xcheck_state_unreset.py"
command = "make xcheck-built"
says = "XCHECK FAIL"

[[fault]]
name = "views_lef_pin"
needs = ["build/views/*"]
build = "python3 tests/cases/check_views_lef_pin.py"
command = "make check-views-built"
says = "check_views: lef pin symbol_x_q[3] FAIL"
release = true

[[fault]]
name = "views_hold_arc"
needs = ["build/views/*"]
build = "python3 tests/cases/check_views_hold_arc.py"
command = "make check-views-built"
says = "check_views: ff liberty pin sample_valid FAIL"
release = true

[[fault]]
name = "views_corner_swap"
needs = ["build/views/*"]
build = "python3 tests/cases/check_views_corner_swap.py"
command = "make check-views-built"
says = "check_views: ss/ff clock-to-output FAIL"
release = true

# POWER
# Power and drop are taken over the workload run's sustained window, where a symbol leaves every cycle, rather than over the whole run with its start-up.
[power]
from_ns = 7094
to_ns = 10094
