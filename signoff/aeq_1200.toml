include = "signoff/aeq_1200.limits.toml"
design = "build/aeq_1200/src/design.json"

[files]
synth = "build/aeq_1200/flow/synth.v"
def = "build/aeq_1200/flow/final.def"
gds = "build/aeq_1200/flow/final.gds"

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
files = ["sim/fakeram7_256x32.v", "sim/fakeram_256x64.v", "build/aeq_1200/src/model/aeq_model.sv", "build/aeq_1200/src/tb/aeq_tb_pkg.sv", "build/aeq_1200/src/tb/aeq_survivors_tb.sv"]
plusargs = ["+test=lock_threshold", "+test=pending_reset", "+test=snapshot_after_abort"]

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

# POWER
# Power and drop are taken over the workload run's sustained window, where a symbol leaves every cycle. The bench prints its ends in ns, which move with the period.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

# SAME PLACE ON THE CHIP
# The grade is laid out anew from the RTL, and keeps release 1.0's die, pins and pin order, so that the chip can take it in place of release 1.1.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade takes release 1.1's place on the chip, so its outline, ports, pin shapes and pin order are release 1.0's"

# FAULT CASES OF THE OWN CHECKS
# With three builds the project passes 3 GB, and the sign-off command then copies large built files into a fault's copy of the build only when the fault names them.
[[fault]]
name = "events_view_release_netlist"
needs = ["build/views/aeq.v", "build/aeq_1200/views/aeq.v", "build/models/asap7_cells.v"]
build = "cp build/views/aeq.v build/aeq_1200/views/aeq.v"
command = "make aeq_1200-events-view"
says = "EVENTS VIEW FAIL"
