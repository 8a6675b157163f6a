# Grinnell-AEQ

Grinnell-AEQ (`aeq`) is the adaptive 2x2 MIMO equalizer for one digital subcarrier of a
coherent DSP. Every `clk` cycle (1.0 GHz in releases 1.0 and 1.1, 1.2 GHz in releases 2.0 to 2.4) it takes a pair of half-symbol-spaced 6-bit samples per
polarization, filters them with a butterfly of four complex 5-tap FIRs and returns one
9-bit dual-polarization symbol. The taps adapt by a block gradient, pilot-referenced or
constant-modulus, and are restored from per-path snapshots when the line switches fiber.
The block is flat on ASAP7 with four SRAM macros and an APB register interface.

![Routed layout of release 2.4 (aeq_1200c, run R16c): the SRAM macros framed in blue and the 56 groups of spare cells in red](doc/aeq_1200c_layout.png)

This is **release 2.4** of the block (level `aeq_1200c`, revision C of the 1.2 GHz grade):
release 2.3's function with two faults of the APB crossing fixed, laid out anew from the
patched sources on revision B's die, pins, pin order, settings and copy plan
(`grade/aeq_1200c`, `runs/r16_release24.rst`). A read acknowledged before a core reset
now ends with its data or with `pslverr` = 1 and `prdata` = 0, never with `pslverr` = 0
and lost data (T4), and a transfer set up at the first `pclk` edge after a short core
reset is either performed with `pslverr` = 0 or ends with `pslverr` = 1 and no effect
(T5) (`doc/interface.rst`, Resets and Errata of earlier releases). The hand-off SDC views
of every release now count the port budgets from the reference register at the mean
clock arrival, as sign-off does, instead of from the clock pin (`doc/integration.rst`,
Views). Ports, pins, pin order, outline, clocks, port budgets, register map and latencies
are release 2.3's.

**Release 2.4 is signed off.** In a clean clone with an empty build folder, releases 1.0,
1.1, 2.0.1, 2.1 and 2.2 were rebuilt to their recorded bytes and release 2.4 was built
beside them, equal to the working build byte for byte (run R16c); `make
signoff-aeq_1200c SIGNOFF_ARGS=--record` gave SIGNOFF PASS with 29 checks (the lock is
compared only inside the project's folder) and every own check passed, and the release
run (R16d, `signoff run signoff/aeq_1200c.toml --release` on the same build, lock
compared) gave SIGNOFF PASS with 31 checks. Release 2.4's final netlist is aed48150...
and its GDS 83c6b3df...; its LEF is release 2.2's, byte for byte. On the same build the configurations of releases 1.0, 1.1, 2.0.1, 2.1 and 2.2 gave SIGNOFF PASS again (30, 31, 31, 31 and 31 checks, R16e). The release
commit is `fe35ef3` (tag `v2.4`). CI (`.ci/run`) in a fresh clone of it, with an empty `HOME` on an
otherwise idle machine, passed 20 steps and failed none in 7 min 17 s, release 2.4's
function and bench steps included.

Release 2.3 (release commit `7a9299e`, tag `v2.3`, run R15) added the `COLDSTART`
register at 0x02C to release 2.2 by a change in metal alone on release 2.2's routed
database, rewiring 19 spare cells (`eco/eco3`, `runs/r15_release23.rst`). It was signed
off in R15d (SIGNOFF PASS, 31 checks), with its final netlist 6152d094... and GDS
a2e18567.... Release 2.4 takes the register from the RTL, so the ECO 3 stage
(`eco/eco3`: change list, spare plan, stage, reference netlist and checks) and
`signoff/aeq_1200b_eco3.toml` stay in the tree outside the build and CI; they run at
commit `7a9299e`, whose Makefile has their targets.

Release 2.2 (release commit `15373a9`, tag `v2.2`, run R14) is revision B of the grade
(level `aeq_1200b`): release 2.1's function laid out anew on the same die, core, pins and
pin order, with 33.8 mW against 48.4 mW and 8,982.5 um2 of placed standard cells against
9,225.4 um2, the SRAM macros clocked only in the cycles that access them, register copies
by a plan, empty macro channels and 56 groups of spare cells (`doc/plan.rst`, Revision B
of the grade; `runs/r14_release22.rst`). It was signed off in R14d (SIGNOFF PASS, 31
checks), with its final netlist 8db158ec... and GDS c1cc6707..., which R15 rebuilt byte
for byte.

Release 2.1 (release commit `f7b692e`, tag `v2.1`, run R13) is the grade of release 2.0.1
with three errata fixed by an ECO on its routed database (`eco/eco2`,
`doc/eco2_cells.png`, `runs/r13_release21.rst`): the resets may be released in any order
under the specification's two power-up rules (T1), the core's reset state reaches the
front end at the specification's edge (T2), and an automatic snapshot follows a
`SNAP_INTERVAL` lowered below the running count (T3) (`doc/interface.rst`, Errata of
earlier releases). It was signed off in R13 (SIGNOFF PASS, 31 checks), with its final
netlist d1aac90b... and GDS 160deb97..., and keeps the floorplan check's two listed misses
(starting utilization 55.04%, one cell in an SRAM channel), which release 2.2 closes.

Release 2.0.1 (release commit `5137b77`, tag `v2.0.1`, run R12) is the grade at 1.2 GHz
(`clk` at 833 ps), release 1.1's function cycle for cycle on the same die, pins and pin
order, laid out anew from release 1.1's sources with SLVT cells only where setup repair
needed them (`doc/plan.rst`, Speed grade aeq_1200; `runs/r10_aeq_1200.rst`,
`runs/r11_release20.rst`). It was signed off on a clean clone of `705a1af` (R12a to R12c),
with its final netlist d851e0a6... and GDS 0c2f73d9..., which R13 rebuilt byte for byte.

Release 2.0 (built from `d9921ab`, record `0292bfe`, release commit tagged `v2.0`, run
R11) was not signed off: four runs of release 1.1's testbench could not judge any design
at 0.833 ns, because the testbench made `pclk` from the core period but placed its APB
transfers by the latency at 10 `clk` periods to a `pclk` period. The testbench now takes
every such count from the ratio that it generates (commit `2883d14`), prints the same
lines at 1.0 ns as before, and passes on release 1.1's RTL at 0.833 ns and at 0.556 ns;
at 0.625, 0.714 and 1.25 ns five runs fail on two faults of the released RTL (T2 and T3,
fixed in release 2.1). The floorplan check's miss on the grade's starting utilization (54.77% against
54.5%) stays listed: it needs a new layout, not this release.

Releases 1.0 and 1.1 stay buildable and keep their records. Release 1.0 (commit
`7c96ef3`, tag `v1.0`, run R8) is the block at 1.0 GHz. Release 1.1 (commit `62dbc23`, tag
`v1.1`, run R9) adds the `EVENTS` register at 0x024 by an ECO on the routed release 1.0
(`eco/eco1`, `doc/eco1_cells.png`). A plain `make` still builds release 1.0 and `make
eco1` release 1.1, `make aeq_1200` builds the grade (release 2.0.1), `make eco2` release
2.1, `make aeq_1200b` release 2.2 and `make aeq_1200c` release 2.4; their SDC views now
carry the reference pin, and every other file is rebuilt to its recorded bytes. The
outline is fixed: a die of 180.144 x 112.590 um (1.600:1) around a core of 177.984 x
110.430 um.

## Targets and results

Figures of release 1.0 come from run R8a (the release build of commit `e4cb664`), those
of release 1.1 from run R9b (`signoff run signoff/aeq_eco1.toml --record` on the clean
build of `d59571d`), and those of release 2.0 from run R11b (`signoff run
signoff/aeq_1200.toml --record` on the clean build of `d9921ab`, record in `0292bfe`)
with the project's own scripts on that build (R11a), unless the row names another run.
Release 2.0.1 is release 2.0's layout and views byte for byte; its column changes only
where a figure changed, from run R12 (`make signoff` on a clean clone of `705a1af`, R12a,
then `--record`, R12b, and `--release`, R12c). Release 2.1's column comes from run R13c
(`signoff run signoff/aeq_1200_eco2.toml --release` on the clean build of R13) and the
project's own scripts on that build (R13b), with the mutants of `--seed 2` from a run of
their own on the same sources. Release 2.2's column comes from run R14c (`signoff run signoff/aeq_1200b.toml --record` on the clean build of R14) and the project's own scripts on that build, and its verdict from the release run R14d. Release 2.3's column comes from run R15c (`make signoff-aeq_1200b_eco3 SIGNOFF_ARGS=--record` on the clean build of R15: the sign-off command and the project's own scripts), and its verdict from the release run R15d; the ECO's own paths are timed by the flow on the final database. Release 2.4's column comes from run R16c (`make signoff-aeq_1200c SIGNOFF_ARGS=--record` on the clean build of R16c: the sign-off command and the project's own scripts), and its verdict from the release run R16d. The grade is timed at 1.2 GHz against the same limits with
the period at 0.833 ns.
Runs are described in `runs/`.

| Target (requirements) | Limit | Release 1.0 (R8a) | Release 1.1 (R9b) | Releases 2.0 and 2.0.1, aeq_1200 (R11b; R12 where named) | Release 2.1, aeq_1200 with ECO 2 (R13) | Release 2.2, aeq_1200b (R14) | Release 2.3, aeq_1200b_eco3, ECO 3 (R15) | Release 2.4, aeq_1200c, revision C (R16) |
|---|---|---|---|---|---|---|---|---|
| Setup slack at SS, 5% OCV, 30 ps uncertainty | >= 0 | +48.1 ps (func, 1.0 GHz), +247.6 ps (shift) | +48.1 ps (func, 1.0 GHz), +236.8 ps (shift, 10.8 ps less on the APB read crossing, see R9) | +24.9 ps (func, 1.2 GHz), +86.9 ps (shift, APB read crossing bounded to 833 ps) | +24.9 ps (func, 1.2 GHz), +86.1 ps (shift, 0.8 ps less); the ECO's own paths +76.8 ps at the flow's timing | +7.9 ps (func, 1.2 GHz, the `switch_path` input with two hold buffers; +17.1 ps inside the block), +99.6 ps (shift) | +8.3 ps (func, 1.2 GHz, the `switch_path` input as in 2.2), +77.5 ps (shift: the taps on the APB decode take 22 ps from the read crossing); the ECO's own paths +72.6 ps at the flow's timing | +20.2 ps (func, 1.2 GHz, the `switch_path` input), +112.1 ps (shift, the APB read crossing) |
| Hold slack at SS and FF, 8 ps uncertainty | >= 0 | +32.1 ps SS, +11.2 ps FF | +32.1 ps SS, +11.2 ps FF | +33.2 ps SS, +10.1 ps FF | +33.2 ps SS, +10.1 FF | +24.4 ps SS, +11.3 ps FF | +28.2 ps SS, +11.3 ps FF (a spare buffer gave back 1.2 ps that the new wires took from the `scan_in[6]` path); the ECO's own paths +21.9 ps FF at the flow's timing | +31.5 ps SS, +11.8 ps FF |
| Port budgets (400, 450, 550 ps, 4.5 ns) | in SDC | sdc, constrained, clocks checks pass; views read back | the same, R9b and `make eco1-check-views` | the same, R11b and `make aeq_1200-check-views`; the chip must clock carrier recovery with the block's insertion (`doc/integration.rst`) | the same, R13b and `make eco2-check-views`, which also holds the new setup arc from `presetn` to `clk` | the same, R14c and `make aeq_1200b-check-views` with the `presetn` arc; symbols 304.2 to 362.7 ps clock-to-output at SS | the same, R15c and `make eco3-check-views`; release 2.2's arcs and insertion | the same, R16 and `make aeq_1200c-check-views`, which now also holds the SDC views to the budgets and to a reference register at the mean arrival (worst 0.14 ps off); symbols 313.2 to 369.4 ps clock-to-output at SS |
| Clock insertion, every sink with SRAM pins | <= 350 ps | 245.0 ps | 245.0 ps, with the 5 new sinks (`check_clock`) | 253.3 ps (`check_clock`) | 253.3 ps, with the 3 new sinks (`check_clock`) | 236.7 ps (`check_clock`), the SRAM clock pins at 206 to 211 ps behind their gates | 236.7 ps (`check_clock`) | 255.5 ps (`check_clock`) |
| Clock skew, every sink with SRAM pins | <= 80 ps | 27.4 ps | 27.4 ps (`check_clock`) | 25.8 ps (`check_clock`) | 25.8 ps (`check_clock`) | 20.3 ps (`check_clock`) | 20.3 ps (`check_clock`) | 23.3 ps (`check_clock`) |
| Filter latency, port to port | <= 8 cycles | 5 | 5 | 5 | 5 | 5 | 5 | 5 |
| Update latency, oldest sample to tap in use | <= 16 cycles | 13 | 13 | 13 | 13 | 13 | 13 | 13 |
| Throughput | 1 symbol per cycle | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 | 1.000 |
| Register fan-out after placement | <= 24 loads | largest 24 | largest 24 (`check_fanout`) | largest 24 (`check_fanout`) | largest 24 (`check_fanout`); reset replicas at most 17 | largest 23 (`check_fanout`) | largest 23 (`check_fanout`) | largest 23 (`check_fanout`) |
| SLVT share | <= 25% of cells | 0% | 0% (`check_vt`) | 0.07%, 41 of 59,265 (`check_vt`) | 0.07%, 41 of 59,292 (`check_vt`) | 0.03%, 15 of 58,495 (`check_vt`) | 0.03%, 15 of 58,495 (`check_vt`) | 0.07%, 38 of 58,390 (`check_vt`) |
| Modes | func and scan shift | both timed at SS, TT and FF | the same | the same | the same | the same | the same | the same |
| Outline, fixed at RTL freeze | die 20,280 to 20,285 um2, 1.6:1 | die 180.144 x 112.590 um (20,282.4 um2), 53.92% at the start | the same die and core (frozen check) | the same die and core (frozen check); 54.77% at the start, over the floorplan check's own 54.5% (listed) | the same die and core (frozen check); 55.04% at the start, over the floorplan check's own 54.5% (listed) | the same die and core (frozen check against release 2.1); 53.21% at the start (floorplan check passes) | the same die and core, placement and base layers (frozen check against release 2.2); 53.21% at the start | the same die and core (frozen check against release 2.2, whose outline release 2.3 kept); 53.08% at the start |
| Pin edges | samples W, symbols E, APB and framer S | pass | pass, pins and their order frozen | pass, pins and their order those of release 1.0 (frozen check) | pass, pins and their order those of release 2.0.1 (frozen check) | pass, pins and their order those of release 2.1 (frozen check) | pass, pins and their order those of release 2.2 (frozen check) | pass, pins and their order those of releases 2.2 and 2.3 (frozen check) |
| Macro channels | 5 um keep-out on pin edges | no logic inside | no logic inside (`check_floorplan`) | no logic inside (`check_floorplan`) | one cell of release 2.0.1 in the south-east template SRAM's channel on the final database, as in 2.0.1's (listed) | no cell inside, on the placed and the final database (`check_floorplan`) | no cell inside (`check_floorplan` on the final database) | no cell inside (`check_floorplan` on the placed and final database) |
| Routing layers | signals M1 to M7, M8 and M9 power | pass | pass (sign-off and `check_floorplan`) | pass (sign-off and `check_floorplan`) | pass (sign-off and `check_floorplan`) | pass (sign-off and `check_floorplan`) | pass (sign-off and `check_floorplan`) | pass (sign-off and `check_floorplan`) |
| Static IR drop | <= 2% per rail | 0.83% (5.8 mV) | 0.83% (5.8 mV) | 0.95% (6.7 mV) | 0.95% (6.7 mV) | 0.67% (4.7 mV) | 0.67% (4.7 mV) | 0.68% (4.75 mV) |
| Size | about 50,000 placed cells | 57,568 placed, 52,242 synthesized | 57,611 placed (43 added), 52,848 synthesized with the register copies of 1.0 | 59,265 placed, 53,670 synthesized | 59,292 placed (27 added), 54,730 synthesized with the register copies of 2.0.1 | 58,495 placed, 52,333 synthesized with 1,732 register copies (release 2.1: 2,354) and 784 spare cells | 58,495 placed, none added; 19 of the 784 spare cells used | 58,390 placed, 51,897 synthesized with 784 spare cells |
| ECO targets (own) | ECO 1: added <= 1,204, none moved, rerouted <= 95 | | 43 added, 0 moved, 0 removed, 0 resized, 79 nets rerouted | | 27 added, 0 moved, 0 removed, 0 resized, 57 nets rerouted (limits 2,120, 0 and 71) | no ECO; the ECO stage found nothing to repair; 56 spare groups, every row point within 13.9 um (`check_floorplan`) | 0 added, 0 removed, 0 moved, 0 resized, 50 nets rerouted (bound 53: 49 in the change list); masks M1, V1, M2, V2, M3, V3 and M4, M5 to M9 and base layers held; 765 spare cells left | no ECO; the ECO stage found nothing to repair; 56 spare groups unused, every row point within 13.9 um (`check_floorplan`) |
| DRC, LVS | clean | 0 judged markers in 170 of 228 windows (nine draws), LVS pass | 0 judged markers in the default 46 windows, LVS pass | 0 judged markers in the default 46 windows, LVS pass | 0 judged markers in the default 46 windows, LVS pass | 0 judged markers in the default 46 windows, LVS pass | 0 judged markers in the default 46 windows, LVS pass | 0 judged markers in the default 46 windows, LVS pass |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and branches, 100% and 90% | pass (11 runs with `events`), 100% lines and branches, 100% and 90% | 2.0.1: all 11 runs pass at 0.833 ns on the RTL and both netlists, 100% lines and branches, 100% and 90% (R12a); in 2.0 four runs could not judge that period | pass (11 locked runs, and 12 of the release 2.1 bench), 100% lines and branches, 100% and 90%; `--seed 2` 96.7% and 100% | pass (11 locked runs, and 12 of the release 2.1 bench), 100% lines and branches, 100% and 90% | pass (11 locked runs, 12 of the release 2.1 bench, 28 of the cold-start bench), 100% lines and branches, 100% and 90%; no mutant of the draw in a changed line | pass (11 locked runs, 12 of the release 2.1 bench, 28 of the cold-start bench, 4 of the crossing bench), 100% lines and branches, 100% and 90%; no mutant of the draw in a changed line |
| Bench time, all runs | 40 s | 24.1 s (ten runs, R8b); 26.5 s with the restored samples (R9a) | 28.3 s (eleven runs with `events`) | 33.0 s at 0.833 ns (R12c); 42 s in R12a beside other checks, noted by the command over its 40 s aim | 36.9 s at 0.833 ns for the eleven locked runs (R13c); the release 2.1 bench adds about 70 s of its own (12 runs, loaded machine) | 33.7 s at 0.833 ns for the eleven locked runs (R14d, the runs' wall times added) | 17.7 s at 0.833 ns for the eleven locked runs (R15d, the runs' wall times added) | 24.7 s at 0.833 ns for the eleven locked runs (R16d, the runs' wall times added, beside two other sign-off runs); 16.7 s in R16c |
| RTL against final netlist | proved | rtl check passes (258 of 31,894 points on random cycles) | rtl check passes (257 of 31,909 points on random cycles) | rtl check passes (272 of 31,981 points on random cycles) | rtl check passes (269 of 31,987 points on random cycles) | rtl check passes (270 of 30,092 points on random cycles) | rtl check passes (118 of 30,098 points on random cycles) | rtl check passes (9,831 of 9,949 registers proved, the rest by 64 random runs of 20,000 cycles) |
| Equivalence with the synthesized netlist | proved | equiv check and own proof pass | equiv check and own proof pass | equiv check and own proof pass | equiv check and own proof pass | equiv check and own proof pass, with the spare cells | equiv check passes against release 2.2's synthesized netlist with the change list applied; own proof against the patched sources passes | equiv check and own proof pass, with the spare cells |
| Scan | 8 chains, shift through each | 7 x 1,396 or 1,397 on clk, 90 on pclk | chain 5 has 1,401 with the 5 new flip-flops; every chain flushed | 7 x 1,400 or 1,401 on clk, 90 on pclk; every chain flushed | chain 5 has 1,403 with the 3 new flip-flops; every chain flushed | 7 x 1,310 or 1,311 on clk, 90 on pclk; every chain flushed; the 56 spare flip-flops off the chains | chains 5 and 6 one longer (1,311 and 1,312) with the two new flip-flops; every chain flushed | 7 x 1,312 or 1,313 on clk, 91 on pclk; every chain flushed; the 56 spare flip-flops off the chains |
| Power in the sustained window | none | 40.9 mW (29.6 mW with the specification's SRAM figures alone) | 40.9 mW (29.6 mW) | 48.4 mW (35.0 mW) | 48.4 mW (35.0 mW) | 33.8 mW (32.6 mW with the specification's SRAM figures alone), goal <= 46.0 mW | 33.8 mW (goal <= 46.0 mW) | 34.3 mW (goal <= 46.0 mW) |
| Placed standard-cell area | release 2.2: <= 9,200 um2 (spare cells included) | 9,038.1 um2 | 9,043.4 um2 | 9,222.2 um2 | 9,225.4 um2 | 8,982.5 um2, 91.4 um2 of them spare cells | 8,982.5 um2 (no cell added) | 8,989.4 um2, 91.4 um2 of them spare cells |

The signed-off power holds the SRAMs' own Liberty power, about 2.8 mW for each macro at
1.0 GHz and 3.4 mW at 1.2 GHz, with the specification's 1.2 and 0.7 mW added on top for
each instance, so the SRAMs count 15.1 mW (17.2 mW in release 2.0). With the
specification's macro figures alone the block draws 29.6 mW (35.0 mW) in the sustained
window (`doc/integration.rst`, Power). Paths through the SRAMs are estimates,
because the kit's macro views are typical only. ASAP7 has one set of extraction rules, so
the SS and FF parasitics are the same. The design is flat, so flat timing across a
hierarchy has nothing to judge.

## Closed for release 2.4

- A read acknowledged before a core reset keeps its data: the core holds the read data
  and the error flag from the acknowledge until it sees the request low, through the
  reset, changes them only with a new acknowledge, and after the reset repeats the answer
  it gave (T4). The crossing entry of the sign-off configuration says so, and that of each
  earlier release now states the clear that those releases make.
- A transfer set up at the first `pclk` edge after a short core reset is no longer
  performed and ended with `pslverr` = 1: the front end no longer ends a waiting transfer
  on a reset state sampled before its request rose, and the core answers with an error
  every request that it first sees within two edges of leaving reset (T5). The
  specification states the outcome at that edge in Resets.
- A crossing bench (`grade/aeq_1200c/aeq_crossing_tb.sv`), written from the
  specification apart from the RTL: register and template reads met by core resets of 3,
  12 and 40 edges at every edge over five `pclk` periods after the acknowledge, and writes
  set up just after core resets of 3 edges and of a little over one `pclk` period, at 10:1
  and 12:1. It fails on release 2.3's RTL (64, 72, 11 and 13 failed cases in its four
  runs) and passes on release 2.4's; a fault case of the sign-off configuration shows the
  first. A review of the patches found four points, fixed or stated (`doc/design_review.rst`,
  D1 to D4).
- The hand-off SDC views are written with the reference of the signed-off timing, and
  `check_views_sdc` holds every port delay to its budget and to a reference register
  within 5 ps of the mean clock arrival at SS and FF. It fails on the views as releases
  1.0 to 2.3 wrote them and passes on the new ones; a fault case shows it.
- Release 2.4 is laid out anew, so the metal change of release 2.3 leaves the build and
  CI (it runs at `7a9299e`).

## Closed for release 2.3

The `eco3` targets named here are those of commit `7a9299e`.

- `COLDSTART` at 0x02C (RW1C): bit 0 is set one edge after every centre-spike load of a
  switch sequence, holds until a write of 1 clears it, and is cleared through the core
  reset state, with every meeting on the register stated (`doc/interface.rst`, Cold
  starts). A model patch adds only the register; the RTL patch applies over release 2.2's
  sources.
- A cold-start bench of 28 runs (`eco/eco3/aeq_eco3_tb.sv`), written from the
  specification apart from the RTL, fails every run on release 2.2's RTL and passes on the
  patched sources; the locked benches, the survivors' bench, release 2.1's bench and `make
  eco3-bench-periods` (66 of 66) pass there, and the mutants keep 100% and 90%. A review
  by concrete cases found three bench gaps and three wording points, all fixed
  (`doc/design_review.rst`, C1 to C6).
- The change in metal (`make eco3`): the cone was found by random simulation of release
  2.2's final netlist (`make eco3-cone`), the spares by `make eco3-spares` from a plan of
  each gate's connections, and a scripted stage rewires 19 spares on a copy of release
  2.2's routed database and routes only the changed nets, on M2 and M3. Both new
  flip-flops are stitched into the nearest chains. Setup and hold keep release 2.2's worst
  (+8.3 and +11.3 ps), with one spare buffer as hold repair. A review of the change list,
  script and spare choice found seven points, fixed or stated (E1 to E7).
- The floorplan check's spare rule reads the ECO's list of used spares and fails a used
  spare that the list lacks (a fault case shows it).

## Closed for release 2.2

- Where release 2.1's power and area go, by group, unit and kind, and what synthesis at
  833 ps adds (`scripts/power_area_breakdown.py`, run R14a; `doc/plan.rst`, Revision B of
  the grade), with each recovery's cause, expected gain and slack cost.
- Power: 33.8 mW against 48.4 mW in the sustained window (goal 46.0 mW). The SRAM macros
  are clocked only in the cycles that access them (12.2 mW, an estimate on the macros'
  typical-only views), and 578 fewer flip-flops and a smaller clock tree give 2.4 mW in
  the standard cells (35.0 to 32.6 mW with the specification's SRAM figures alone).
- Area: 8,982.5 um2 of placed standard cells against 9,225.4 um2, with 91.4 um2 of spare
  cells (goal 9,200 um2). Synthesis copies the delay line's samples and the tap registers
  by a plan counted in the mapped netlist, repeated until no planned register passes 21
  readers (nine rounds), so the design has 1,732 register copies against 2,354 and every
  register drives at most 23 loads after placement.
- Floorplan: the netlist starts at 53.21% of the frozen core (release 2.1: 55.04%), and
  the floorplan check, now also run on the final database, passes there. The cell
  `_062225_` stood in the south-east channel because the tree stage turned the channel
  blockages soft and its legalization moved the cell in; revision B keeps the blockages
  hard through every stage, and no cell stands in any channel.
- Spare cells: 56 groups of two inverters, a buffer, NAND2, NOR2, AOI21, OAI21, AOI22,
  OAI22, AO22, XOR2 and a scan flip-flop, fixed, inputs tied, outputs open, every point of
  the rows within 13.9 um of a group; the flip-flops are clocked by the tree and stand off
  the scan chains (`doc/integration.rst`, Spare cells; `make aeq_1200b-spares`).
- Setup gives up 17.0 ps against release 2.1 (+7.9 ps, on the `switch_path` input, whose
  hold repair took two buffers), hold at FF gains 1.2 ps (+11.3 ps).
- A review of the flow change and the spare-cell plan by a reader who wrote none of it
  found two high faults in the first layout (the SRAM gates' clock 100 ps late, the spare
  flip-flops failing the scan checks), three medium and two low ones, all fixed; a second
  reading of the RTL patch found four points, stated (`doc/design_review.rst`, Revision B
  of the grade).

## Closed for release 2.1

- T1, start-up: the core synchronizes `presetn` into `clk` by an `aeq_sync` of its own and
  takes no request, and makes no start-up decision, until it has seen `presetn` high after
  its reset. The specification's Power-up paragraph states what remains: `rst_n` low at two
  `clk` edges at least, and either `presetn` low at six `pclk` edges or `rst_n` held low
  until the front end's first edge in reset; the resets may then be released in any order.
  The integration notes' earlier request (hold `rst_n` until `presetn` has been low at five
  `pclk` edges) is gone for release 2.1 and kept for releases 1.0 to 2.0.1.
- T2: the core's reset state is taken one stage after the reset replicas, so it is 1 after
  exactly the edges at which the core is in reset.
- T3: the snapshot timer compares its count as a bound.
- A new bench file (`eco/eco2/aeq_eco2_tb.sv`, 12 runs, an extra bench of
  `signoff/aeq_1200_eco2.toml`) tests start-up in every allowed order at three ratios,
  four-state on the RTL and both netlists (`make eco2-startup`), a core reset released at
  every `pclk` phase at the six ratios of `make bench-periods` (which also covers the phase
  that the resets run misses, T8), `SNAP_INTERVAL` lowered below the running count at 10:1
  and 12:1, and a short core reset that meets a pending transfer during an APB reset. Each
  of the first three fails on release 2.0.1; the fourth fails on the first version of the
  patch.
- `make eco2-bench-periods`: the locked testbench passes all eleven runs at all six periods
  on the fixed RTL, with no listed miss. The rows of release 1.1's RTL stay listed.
- A review of the patch by a reader who wrote none of it found one medium fault in its
  first version (P1, fixed), one medium and one low point in the power-up figures (P2, P3,
  stated), two wording points (P4 fixed, P5 kept) and, from the new bench, the two-edge
  minimum of `rst_n` (P6, stated) (`doc/design_review.rst`, Release 2.1 fixes).
- The ECO on release 2.0.1's routed database adds 27 cells by query at named registers,
  moves and removes none, routes 57 nets again, and gives away no margin of release 2.0.1.

## Closed for release 2.0.1

- The top-level testbench takes every count of `clk` edges that places a transfer, a
  reset or an event against `pclk` edges from the ratio that it generates (`pclk_half`),
  in `tb/aeq_tb.sv` and in the `events` run of `eco/eco1/tb.patch`. Nothing was removed
  or eased, and every `hazard_require` keeps its offsets. At 1.0 ns every run prints the
  same lines as before, traces included, on release 1.0's RTL (10 runs) and release
  1.1's (11 runs). On release 1.1's RTL all eleven runs pass at 0.556, 0.833 and 1.0 ns,
  with the same hazard offsets met at every period tried (`runs/r12_release201.rst`).
- A review of the change by a reader who wrote none of it found one high, four medium
  and five low points in the bench; all are fixed or listed (`doc/design_review.rst`, T4
  to T14). The lock-window run now checks that its read falls inside the restore, which
  it did not at 0.714 ns.
- `make bench-periods` runs the testbench on release 1.1's RTL at 0.556, 0.625, 0.714,
  0.833, 1.0 and 1.25 ns and counts its listed misses as open; it runs with release
  1.1's own checks in `make signoff`. With release 1.0's RTL under release 1.1's
  testbench it fails the `events` run (a fault case of `signoff/aeq_eco1.toml`).
- The stand-in `make aeq_1200-apb-runs` (four runs at 1 ns on the grade's netlist) is
  gone: the grade's own configuration now runs the bench, gatesim, coverage and mutants
  at 0.833 ns.
- The grade's `design.json` names its own SDC under `flow.sdc`.
- The X on `pready` and `pslverr` in four-state netlist runs of the testbench comes from
  the block's start-up, not from the testbench: see T1 under the open points.
- CI's sign-off steps fail when a check that ran is left open, so the grade's bench step
  passes only on a passing bench.

## Closed for release 2.0

- The grade's starting point: release 1.1's routed database timed at 833 ps failed by
  124.3 ps on 2,308 endpoints, every group limited by logic depth (run R10a). The plan
  says how each group closes, and a review of it by concrete cases found six faults, all
  fixed or stated (`doc/design_review.rst`, G1 to G6).
- Synthesis for 833 ps and setup repair with SLVT on failing paths closed every group on
  the first layout, so the RTL is release 1.1's, file for file, and needs no
  `[[retimed]]` entry. 41 of 59,265 cells are SLVT.
- The grade keeps release 1.0's ports, pins, pin order and outline (the `frozen` check),
  and its LEF abstract differs from release 1.1's only by the SLVT implant layers in its
  obstruction.
- A new testbench file (`tb/aeq_survivors_tb.sv`, an extra bench of both release 1.1
  configurations) kills two mutants that the earlier draws left: a bit of the lock
  detector's error sum (`--seed 2`, 15) and the APB front end's pending state (`--seed 2`,
  108). The `--seed 2` draw on release 1.1's sources went from 90% and 95% to 93.3% and
  100%.
- The fault cases of the own checks name the large files they need, since the sign-off
  command leaves them out of its copies once the project passes 3 GB.

## Closed for release 1.1

What release 1.0 closed is listed in its README (tag `v1.0`) and in `runs/r8_release.rst`.

- `EVENTS` is specified with the edge of every set and the outcome of every meeting on
  the register, reviewed by concrete cases (`doc/design_review.rst`, E1 to E4) and
  checked by a new bench run, `events`, on the patched RTL, with both resets alone, in
  mid-traffic and with an access in the first cycle after each reset.
- The ECO script adds the register to the routed release 1.0 and signs off with its own
  configuration: 43 cells added, none moved or removed, 79 nets routed again, no margin
  of release 1.0 given away.
- The ECO stage of the flow now fails when violations remain after repair.
- The bench sections that sent no samples in release 1.0 (the longer reset pulses of
  `reset_during_write`, the snapshot-slot reads and 1,000 cycles of random reads on path 1
  in `contention`) send them again, and their symbols are compared.
- A plain `make` rebuilds release 1.0 byte for byte: `synth.v` a640f1a2..., `final.v`
  462c7026..., `final.gds` 3d52e923..., as in R8.

## Open points and known limits

For release 2.4:

- The crossing bench runs integer clock ratios (10:1 and 12:1) with `presetn` high, so the
  acknowledge meets the `pclk` edges at one phase and only the reset edge is swept; APB
  resets around a core reset are covered only by a random bench of the review (90 runs of
  3,000 transfers at asynchronous clock ratios, all passing), which is not part of the
  project's runs.
- The guard that keeps a stale reset state from clearing `prdata` while a transfer waits
  cannot be seen at `pready`, since the read data is written again before the transfer
  ends; no bench fails without it (design review, Release 2.4).
- At start-up the model repeats an earlier answer by transfer number and the RTL by the
  request level; no run can tell them apart (D4).
- The read data's load on `mem_done` now needs the request seen (D3); no simulation
  reached the edge where it mattered.
- No mutant of the draw lies in a changed line; the changes are held by the crossing
  bench, the planted faults of its author and the proofs.
- `check_views_sdc` accepts a reference register within 5 ps of the mean at SS and FF; it
  does not prove that it is the register that sign-off picked.
- The copy plan settles in round 19 of at most 24 on these sources (about 16 minutes of
  synthesis); a source change may need more rounds.
- The SDC views delivered with releases 1.0 to 2.3 count the port budgets from the clock
  pin (`doc/integration.rst`, Known limits). Rebuilt at this commit, those releases' SDC
  views carry the reference; every other file of theirs is rebuilt to its recorded bytes.
- CI runs release 2.4's function step, not its layout.

For release 2.3 (no longer built at this commit; `7a9299e`):

- The taps on the APB decode slow the read crossing into `acknowledge_rdata`: the shift
  mode's worst setup at SS is +77.5 ps against +99.6 ps (review E6). The spare groups
  stand 18 um apart, so no nearer spare would shorten the branches.
- M4 and V3 are masks of the change: the second row's tie net bridges each spare
  flip-flop's D and SI pins over M4 in 55 of the 56 groups. The router also routed again
  two tie nets and two existing nets on M2 and M3 and dropped their M4 hops. Three other
  ways of holding the layers changed M4 too.
- After the change, the farthest point of the rows lies 28.7 um from a complete spare
  group (in the south-east corner, where the change took its spares), against 13.9 um
  from any group.
- The sign-off equivalence check compares the final netlist with release 2.2's
  synthesized netlist with the change list applied, because a fresh synthesis of the
  patched sources picks other ones of equal registers and copies; the `rtl` check and the
  project's proof (`make eco3-equiv`) hold the final netlist to the patched sources.
- No mutant of the draw lies in a changed line; the changed logic is held by the
  cold-start bench, eleven planted faults of the review and the proofs.
- A clearing write performed at the first edge in reset clears the RTL's register there,
  one edge before the model does; no read can tell (C4).
- CI runs release 2.3's function steps, not its layout.

For release 2.2:

- The SRAM clock gates' saving rests on the kit's typical-only macro views, which charge
  their access energy on every clock edge whatever the enable; on a production macro the
  gain is smaller. The chip should plan with 32.6 mW, the figure with the specification's
  SRAM figures alone.
- The SRAM model's unknown output after an idle edge no longer acts, since an idle cycle
  has no edge; release 2.1's four-state runs covered the same logic with it (V1).
- The copy plan takes nine syntheses of about three and a half minutes each.
- 3,334 hold buffers (263 um2), most on scan paths, were not recovered; chains ordered by
  clock leaf might save them. Clock gates inferred by synthesis were judged and not taken.
- CI runs revision B's function step but not its placement, which takes the nine
  syntheses.

For release 2.1:

- The floorplan check fails twice on release 2.1's final database: the patched netlist
  starts at 55.04% of the frozen core against the check's own bound of 54.5% (release
  2.0.1: 54.77%), and one cell of release 2.0.1 (`_062225_`, an OR5x1) stands in the
  keep-out channel of the south-east template SRAM. The 2.0.1 flow put it there after its
  placement, where the grade's own check ran, and release 2.0.1's final database shows it
  too; the ECO may not move it. The block routes clean with it. Listed in
  `signoff/pending`.
- The locked testbench's own start-up (`presetn` low at three `pclk` edges, `rst_n`
  released 12 `clk` periods later) lies one `clk` edge outside the Power-up rules: the
  core's first decision samples the request half a `clk` period before the front end's
  first edge in reset. Four-state the RTL takes the else arm; in silicon an error
  acknowledge could be raised that the front end, still in reset, never sees (P3). The
  bench is locked and stays as it is.
- T1 shows only in four-state simulation; the sign-off command's bench and netlist runs are
  two-state, where the start-up runs pass on release 2.0.1 too. `make eco2-startup` (RTL,
  synthesized and final netlists, four-state) is the check that tells the releases apart.
- In `reset_overlap`, a `presetn` pulse that a `pclk` edge samples puts the front end in
  reset before the core's error acknowledge can reach it, so `pready` never rises and only
  "not performed again" is checked there. The model has no cycle-exact answer for these
  cases, so the bench compares outcomes.
- Neither mutant draw put a mutant into the changed lines; the changed logic is held by the
  new bench and by the equivalence proof.
- The constraints' comment on the reset pins (P5) is release 2.0.1's and was left as it is.

For releases 1.0 to 2.0.1 (errata T1 to T3, fixed in release 2.1; `doc/interface.rst`,
Errata of earlier releases):

- T1, start-up: a core that leaves reset before the front end's first edge in reset
  decides on its undefined request. Hold `rst_n` low until that edge.
- T2: the core's reset state reaches the front end one `clk` edge early at both ends, so a
  transfer can end with `pslverr` = 1 although it was performed. `make bench-periods`
  shows it at 0.714 and 1.25 ns on release 1.1's RTL (listed in `signoff/pending`).
- T3: a write that lowers `SNAP_INTERVAL` in lock below the running count gives no
  automatic snapshot until the timer wraps; shown at 0.625 and 0.714 ns (listed).

For releases 2.0 to 2.1:

- The resets run releases its core resets at nine of the ten `pclk` phases at 1.0 ns
  (T8); changing the sweep would change release 1.1's runs at 1.0 ns, so it stays.
- The model ends a transfer with an error as soon as it sees a core reset at the setup
  edge, where the block looks again at the next `pclk` edge; no run reaches that case
  (T14). The events run's fixed leads hold up to 12 `clk` periods in half a `pclk`
  period, beyond which its placement fails loudly (T12).
- The grade's eleven runs took 42 s at 0.833 ns in R12a, beside the command's other checks,
  over its 40 s aim (a note, not a failure), and 33.0 s in R12c.
- The floorplan check fails on the grade's starting utilization, 54.77% against its own
  bound of 54.5% for a netlist in the frozen outline, because synthesis for 833 ps adds
  1.5% of area. Die, core, macros, pins and keep-outs pass on the grade's placed database,
  and the grade places and routes clean. Listed in `signoff/pending`.
- Mutants 5 (`--seed 2`, a switch's clear of the upper snapshot word select) and 17
  (`--seed 2`, the schedule's reset replica stuck at 0) survive; no input sequence makes
  them visible at a port (`runs/r11_release20.rst`). The default draw's survivors 98 and
  100 stand as argued in `model/readings.rst`.
- Carrier recovery must clock its symbol registers with the block's insertion at 1.2
  GHz: clocked at the edge on the block's `clk` pin they would be 4.2 ps short
  (`doc/integration.rst`, Speed grade aeq_1200).

For releases 1.0 and 1.1:

- Scan capture is not tested: the scan simulation shifts a pattern through every chain of
  the final netlist, but no pattern set for stuck-at faults (ATPG) exists.
- The SRAM timing views are typical only, so paths through the macros are estimates
  (the SDC derates them by 10%). The SS and FF parasitics are the same file.
- The sign-off DRC deck checks a draw of 46 of the die's 228 windows. Nine draws on the
  release 1.0 GDS covered 170 windows; 58 were never checked. Release 1.1 was checked on
  the default draw only.
- In the rtl check, about 257 of 31,900 compare points rest on random cycles rather than a
  proof (the error units' E1 registers with their synthesis copies).
- Two mutants survive (90% of the control draw), the same in release 1.0 and 1.1. The
  testbench notes (`model/readings.rst`) argue why they cannot reach a port. An extra draw
  on the patched RTL (`--seed 2`) left four survivors in release 1.0 logic; two now fail
  the new testbench and two cannot reach a port (see release 2.0 above).
- Two set edges of `EVENTS` cannot be seen at the ports (bit 0 after a `CTRL.RESTART`
  write, bit 3 after a dropped `CTRL.SNAPSHOT` write), so the bench checks them at a
  later read only. The equivalence proof holds the implemented edge.
- A switch sequence replaced at R - 1 still restarts the schedule and clears lock at its
  own R, one edge after the new event. Release 1.1 keeps this behaviour of release 1.0,
  and the specification states it.
- The bench now takes 26.6 to 29.2 s on an idle machine, near its 30 s aim, and 31.0 s
  on a busy one. Some bench sections still stop the samples where no symbol check needs
  them (the snapshot-read sweeps of `restore_apb_reset`, the path-0 reads and bad-address
  checks of `contention`, the template reads at the end of `reset_during_write`).
- The request after an APB transfer that a core reset cut off rises only once the
  acknowledge is seen low (F + 3 at the earliest); whether the core's error acknowledge is
  high at F cannot be seen at the pins. STATUS bit 4 follows the pilot alignment one edge
  late. Both are stated in the specification.
- An internal gate swap in a broken netlist left the equivalence proof undecided (counted
  as a failure). Its kept fault case, an inverted output driver, ends with a
  counterexample at `symbol_x_i[0]`.
- The timing views cover the functional mode only; shift mode has its SDC view.

## Documents

- `doc/plan.rst`: the plan (pipeline, clocking, floorplan, power grid, budgets).
- `doc/interface.rst`: ports, registers and behaviour, bit-exact, for verification.
- `doc/units.rst`: the RTL units and the signals between them.
- `doc/design_review.rst`: review findings, fixes and the runs that cover them.
- `doc/integration.rst`: notes for the chip team.
- `model/readings.rst`: how the reference model reads the open points.
- `runs/runs.rst`: the table of runs, with a record of each run that decided something.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command on the function checks (lock, design, bench, coverage,
mutants), the flow through placement with the placed-design checks, the equivalence
proof of the placed netlist, the early sign-off of the placed design, and the project's
own simulations (four-state reset check, scan shift), then the bench of release 1.1
(`make eco1-sources`, then `signoff run signoff/aeq_eco1.toml --only lock,design,bench`)
the same bench on the grade's sources at 0.833 ns (`make aeq_1200-sources`, then
`signoff run signoff/aeq_1200.toml --only lock,design,bench`) and on release 2.1's fixed
sources (`make eco2-sources`, then `signoff run signoff/aeq_1200_eco2.toml --only
lock,design,bench`), on release 2.2's sources (`make aeq_1200b-sources`, then `signoff
run signoff/aeq_1200b.toml --only lock,design,bench`) and on release 2.4's (`make
aeq_1200c-sources`, then `signoff run signoff/aeq_1200c.toml --only lock,design,bench`,
which also runs release 2.1's, the cold-start and the crossing benches), and the
cold-start and crossing benches once more through `make aeq_1200c-bench`. A sign-off step passes
only when every check that ran passed. A failing own check that is listed in
`signoff/pending` is reported as open. The last line is `N passed, N failed`. On an otherwise idle machine, `.ci/run` in a fresh
clone of the release commit `15373a9` with an empty `HOME` took 17 min 25 s: 17 passed, 0
failed (release 2.2's function step 79 s). For release 2.1 (`f7b692e`) it took 13 min 37 s.

A plain `make` builds the block to GDS and the hand-off views (GDS, LEF, SS and FF
Liberty, netlist, SPEF, SDC) in `build/`. Stage targets are `synth`, `floorplan`,
`place`, `clock`, `global-route`, `route`, `eco`, `final`, `gds` and `views`.

`make eco1` builds release 1.1 in `build/eco1`: it applies the patches of `eco/eco1` to a
copy of the sources (`make eco1-sources`), synthesizes the copy with the project's script,
runs `eco/eco1/eco.tcl` on a copy of the released database and writes the final database,
GDS and views with the release's own scripts. `make signoff` rebuilds six releases
and runs the whole sign-off of `signoff/aeq.toml`, `signoff/aeq_eco1.toml`,
`signoff/aeq_1200.toml`, `signoff/aeq_1200_eco2.toml`, `signoff/aeq_1200b.toml` and
`signoff/aeq_1200c.toml` with the project's own scripts on each (placed and routed checks,
equivalence, scan shift on the final netlist, four-state check, view read-back, for
releases 1.1 and 2.0 an APB read of `EVENTS` on the netlist view, and for release 1.1
the testbench at six clock periods, `make bench-periods`). `make signoff-release`, `make signoff-eco1`, `make
signoff-aeq_1200`, `make signoff-eco2`, `make signoff-aeq_1200b` and `make
signoff-aeq_1200c` run one of them. `SIGNOFF_ARGS` passes one of `--record` or `--release`
to the command, which takes them only in runs of their own.

`make aeq_1200` builds release 2.0, the speed grade, in `build/aeq_1200`: it applies
the patches of `eco/eco1` and `grade/aeq_1200` to a copy of the sources, synthesizes it
for 833 ps and runs the release's flow with the grade's settings
(`flow/grade_aeq_1200.tcl`) and constraints (`constraints/aeq_1200`) in
`build/aeq_1200/work`. `make aeq_1200-start` times release 1.1's routed database at
833 ps, and `make aeq_1200-timing` the grade's own, by unit and stage. `make
signoff-aeq_1200` signs off the grade with its own scripts.
`make eco2` builds release 2.1 in `build/eco2`: it applies the patches of `eco/eco1`,
`grade/aeq_1200` and `eco/eco2` to a copy of the sources (`make eco2-sources`),
synthesizes it for 833 ps with the grade's register copies (`make eco2-synth`), runs
`eco/eco2/eco.tcl` on a copy of the grade's final database and writes the final database,
GDS and views with the grade's own scripts in `build/eco2/work`. `make eco2-image` draws
the ECO's cells (`doc/eco2_cells.png`). `make signoff-eco2` signs it off with
`signoff/aeq_1200_eco2.toml` and the ECO's own checks: the placed and routed checks on the
final database (`make eco2-checks`), the equivalence proof, scan shift, four-state reset
check, view read-back with the new `presetn` arc, the four-state start-up runs on the RTL
and both netlists (`make eco2-startup`) and the testbench at six periods on the fixed RTL
(`make eco2-bench-periods`), where no run may fail.
`make aeq_1200b` builds release 2.2 in `build/aeq_1200b`: it applies the patches of
`eco/eco1`, `grade/aeq_1200`, `eco/eco2` and `grade/aeq_1200b` to a copy of the sources
(`make aeq_1200b-sources`), synthesizes a probe and then the copy plan's rounds (`make
aeq_1200b-synth`), and runs the grade's flow with revision B's settings
(`flow/grade_aeq_1200b.tcl`) in `build/aeq_1200b/work`. `make aeq_1200b-image` draws
`doc/aeq_1200b_layout.png`, `make aeq_1200b-spares SPARE_AT="x y"` lists the nearest
spare of each kind, and `make signoff-aeq_1200b` signs it off with
`signoff/aeq_1200b.toml` and its own checks (the floorplan check on the placed and the
final database among them).
`make aeq_1200c` builds release 2.4 in `build/aeq_1200c` in the same way, from the
patches of release 2.2, of `eco/eco3` (the RTL and model patches) and of `grade/aeq_1200c`,
with revision B's settings. `make aeq_1200c-image` draws `doc/aeq_1200c_layout.png`, `make
aeq_1200c-bench` runs the cold-start and crossing benches run by run as the sign-off
configuration lists them, and `make signoff-aeq_1200c` signs it off with
`signoff/aeq_1200c.toml` and its own checks. `make signoff` rebuilds and signs off six
releases; release 2.3 is signed off at its own commit.
`make bench-periods` runs every run of release 1.1's testbench on its patched RTL at
0.556, 0.625, 0.714, 0.833, 1.0 and 1.25 ns (9 to 4 `clk` periods in half a `pclk`
period, `pclk` at 10 ns each time), one simulation at a time, and prints a line per run;
a failing run whose `bench_periods:period=P/test=T` row stands in `signoff/pending` counts
as open, any other fails the target. `BENCH_PERIODS_DESIGN` names another design.json.
`make check-views` reads the views back as the chip takes them (a top with one `aeq`,
linked against the LEF and both Liberty files) and holds them to the RTL ports, the pin
plan and the port budgets, and the SDC views to the budgets and to a reference register
at the mean clock arrival. `CHECK_VIEWS=DIR` points it at another folder of views.

Each own check has a fault case in `tests/cases/`, a short script that damages the copy of
the build that the sign-off command makes for it. The `[[fault]]` entries of
`signoff/aeq.toml` name the case, the check as make runs it and a line that the failing
check prints, and `signoff run signoff/aeq.toml --only faults --out build/so-faults` shows
every check passing on a clean copy and failing on its case. The checks run there through
the `check-built-%`, `equiv-built`, `scan-sim-built`, `xcheck-built` and
`check-views-built` targets, which judge the files already built and never rebuild them.

| Check | Case | Damage |
|---|---|---|
| `scripts/check_floorplan.tcl` | `check_floorplan_die.tcl` | die 6.4 um wider and 4 um taller, still 1.6:1 |
| `scripts/check_fanout.tcl` | `check_fanout_copy.tcl` | the loads of every synthesis copy of one register moved back to it |
| `scripts/check_placed.tcl` | `check_placed_supply.tcl` | the VDD pin of one scan flip-flop left unconnected |
| `scripts/check_clock.tcl` | `check_clock_leaf_resistance.py` | 50 times the resistance on one clock leaf net in the SS SPEF |
| `scripts/check_vt.tcl` | `check_vt_slvt.tcl` | every third logic cell of the routed database swapped to SLVT |
| `make equiv` | `equiv_output_inverted.py` | the buffer that drives `symbol_x_i[0]` replaced by an inverter |
| `make scan-sim` | `scan_enable_tied.py` | the scan enable of one filter flip-flop tied low |
| `make xcheck` | `xcheck_state_unreset.py` | the APB front end's state register without its reset |
| `make check-views` | `check_views_lef_pin.py` | `symbol_x_q[3]` dropped from the LEF abstract |
| `make check-views` | `check_views_hold_arc.py` | the hold arc of `sample_valid` dropped from the FF Liberty |
| `make check-views` | `check_views_corner_swap.py` | the SS Liberty written over the FF one |
| `make eco1-events-view` | (in `signoff/aeq_eco1.toml`) | the netlist view of release 1.0, which has no `EVENTS`, in place of release 1.1's |
| `make aeq_1200-events-view` | (in `signoff/aeq_1200.toml`) | the netlist view of release 1.0 in place of the grade's |
| `make bench-periods` | `bench_periods_release_rtl` (in `signoff/aeq_eco1.toml`) | release 1.0's RTL, which has no `EVENTS`, under release 1.1's testbench at 0.833 ns |
| `make eco2-events-view` | (in `signoff/aeq_1200_eco2.toml`) | the netlist view of release 1.0 in place of release 2.1's |
| `make eco2-startup` | `startup_release_netlist` (in `signoff/aeq_1200_eco2.toml`) | release 2.0.1's synthesized netlist in place of release 2.1's, four-state |
| `make bench-periods` on release 2.1 | `bench_periods_release_rtl` (in `signoff/aeq_1200_eco2.toml`) | release 2.0.1's RTL at 0.714 ns, with no listed miss allowed |
| `make eco2-check-views` | `views_presetn_core` (in `signoff/aeq_1200_eco2.toml`) | release 2.0.1's Liberty views, which have no `presetn` arc to `clk` |
| `make aeq_1200b-check-final-floorplan` | `floorplan_release21_final` (in `signoff/aeq_1200b.toml`) | release 2.1's final database and netlist in place of release 2.2's: logic in every channel, 55.04% at the start, no spare cells |
| `make aeq_1200b-events-view`, `aeq_1200b-startup`, bench at six periods, `aeq_1200b-check-views` | (in `signoff/aeq_1200b.toml`) | the cases of release 2.1's configuration, on release 2.2's files |
| `make aeq_1200c-bench` | `crossing_bench_release23_rtl` (in `signoff/aeq_1200c.toml`) | release 2.3's RTL under the crossing bench: reads met by a core reset end with `pslverr` = 0 and `prdata` = 0 |
| `make aeq_1200c-bench` | `cold_start_bench_release22_rtl` (in `signoff/aeq_1200c.toml`) | release 2.2's RTL under the cold-start bench: 0x02C ends with `pslverr` = 1 |
| `make check-views` (`check_views_sdc`) | `views_sdc_reference` (in `signoff/aeq_1200c.toml`) | release 2.4's functional SDC view without its reference pins, as releases 1.0 to 2.3 wrote them |
| `make aeq_1200c-events-view`, `eco2-startup`, bench at six periods, `aeq_1200c-check-views` | (in `signoff/aeq_1200c.toml`) | the cases of release 2.2's configuration, on release 2.4's files |

The cases on the routed database and the views are marked `release = true`, so they run
in a release run (`--release` refuses `--only`).

The project needs these installed tools: `signoff` (the sign-off command, configured in
`signoff/aeq.toml`, `signoff/aeq_eco1.toml`, `signoff/aeq_1200.toml` and
`signoff/aeq_1200_eco2.toml`, `signoff/aeq_1200b.toml` and `signoff/aeq_1200c.toml` with the locked
limits in `signoff/aeq.limits.toml`, `signoff/aeq_1200.limits.toml` and `signoff/aeq_1200b.limits.toml`), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD and KLayout, and the ASAP7 platform of the OpenROAD flow. `build/` holds every
built file and is never committed.
