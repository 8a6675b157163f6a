# Grinnell-AEQ

Grinnell-AEQ (`aeq`) is the adaptive 2x2 MIMO equalizer for one digital subcarrier of a
coherent DSP. Every 1.0 GHz cycle it takes a pair of half-symbol-spaced 6-bit samples per
polarization, filters them with a butterfly of four complex 5-tap FIRs and returns one
9-bit dual-polarization symbol. The taps adapt by a block gradient, pilot-referenced or
constant-modulus, and are restored from per-path snapshots when the line switches fiber.
The block is flat on ASAP7 with four SRAM macros and an APB register interface.

![Routed layout of aeq, release 1.0 (run R8)](doc/layout.png)

This is **release 1.0** of the block, signed off at the frozen outline. The release run R8b
(`signoff run signoff/aeq.toml --release` at commit `34a671f` on a clean build of `e4cb664`)
gave SIGNOFF PASS with nothing open, and the project's own scripts pass on the same build
(`runs/r8_release.rst`). The RTL is frozen at commit `b5dfaa2`. The outline is fixed: a
die of 180.144 x 112.590 um (1.600:1) around a core of 177.984 x 110.430 um, which the
current netlist fills to 53.92% at the start (the plan, sections Floorplan and RTL
freeze). The hand-off views and how to integrate the block are in `doc/integration.rst`.

## Targets and results

Figures come from run R8a (`signoff run signoff/aeq.toml --record` on the release build of
commit `e4cb664`, whose figures are in `runs/signoff.csv`) and the project's own scripts on
the same build, unless the row names another run. R8b, the release run on the same build,
gave the same verdict. Runs are described in `runs/`.

| Target (requirements) | Limit | Result | Run |
|---|---|---|---|
| Setup slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | +48.1 ps (func), +247.6 ps (shift) | R8a sign-off |
| Hold slack at SS and FF, 8 ps uncertainty | >= 0 | +32.1 ps SS, +11.2 ps FF | R8a sign-off |
| Port budgets (400, 450, 550 ps, 4.5 ns) | in SDC | sdc, constrained, clocks checks pass; views read back against them | R8a sign-off, `make check-views` |
| Clock insertion, every sink with SRAM pins | <= 350 ps | 245.0 ps | R8, `scripts/check_clock.tcl` |
| Clock skew, every sink with SRAM pins | <= 80 ps | 27.4 ps (sign-off, registers: 27.0 ps) | R8, `scripts/check_clock.tcl` |
| Filter latency, port to port | <= 8 cycles | 5 | R8a bench, workload run |
| Update latency, oldest sample to tap in use | <= 16 cycles | 13 | R8a bench, workload run |
| Throughput | 1 symbol per cycle | 1.000 | R8a bench, workload run |
| Register fan-out after placement | <= 24 loads | largest 24 | R8, `scripts/check_fanout.tcl` |
| SLVT share | <= 25% of cells | 0% | R8, `scripts/check_vt.tcl` |
| Modes | func and scan shift | both timed at SS, TT and FF | R8a sign-off |
| Outline, fixed at RTL freeze | die 20,280 to 20,285 um2, 1.6:1 | die 180.144 x 112.590 um (20,282.4 um2), core 177.984 x 110.430 um, 53.92% at the start | R8a sign-off goal, `scripts/check_floorplan.tcl` |
| Pin edges | samples W, symbols E, APB and framer S | pass | R8, `scripts/check_floorplan.tcl`, `make check-views` |
| Macro channels | 5 um keep-out on pin edges | every span blocked, no logic inside | R8, `scripts/check_floorplan.tcl` |
| Routing layers | signals M1 to M7, M8 and M9 power | pass | R8a sign-off |
| Static IR drop | <= 2% per rail | 0.83% (5.8 mV) | R8a sign-off |
| Size | about 50,000 placed cells | 57,568 placed, 52,242 synthesized, TAPS = 5 | R8a sign-off, R1 trial |
| DRC, LVS | clean | 0 judged markers in 170 of the die's 228 windows, LVS pass | R8a, nine draws of the deck (release record) |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and branches, 100% and 90% | R8a sign-off |
| Bench time, all ten runs | 40 s | 23.4 s on an idle machine, 24.1 s in the whole release run | bench check alone on `e4cb664`, R8b |
| RTL against final netlist | proved | rtl check passes (258 of 31,894 points rest on random cycles) | R8a sign-off |
| Scan | 8 chains, shift through each | 7 x 1,396 or 1,397 on clk, 90 on pclk; every chain flushed | R8, `make scan-sim` on the final netlist |
| Power in the sustained window | none | 40.9 mW | R8a sign-off |

Paths through the SRAMs are estimates, because the kit's macro views are typical only,
and the power and drop figures rest on the macro powers of the requirements. ASAP7 has
one set of extraction rules, so the SS and FF parasitics are the same. The design is
flat, so flat timing across a hierarchy has nothing to judge.

## Closed for the release

- The outline is fixed at the frozen die and core, and the floorplan check and the
  sign-off goal hold it.
- A rebuild repeats: two clean builds gave equal netlists, DEF, SPEF, views and GDS
  bytes (run R7).
- The ECO stage runs in the flow on the routed database. In the release build nothing
  violated, and it kept the database unchanged.
- The hand-off views (GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC of both modes) are
  read back by `make check-views`.
- Every own check has a fault case that the sign-off command runs, the routed ones in a
  release run.
- The SRAM read-return hazards have directed cases, and the bench takes 23 s of its 40 s.

## Open points and known limits

- Scan capture is not tested: the scan simulation shifts a pattern through every chain of
  the final netlist, but no pattern set for stuck-at faults (ATPG) exists.
- The SRAM timing views are typical only, so paths through the macros are estimates
  (the SDC derates them by 10%). The SS and FF parasitics are the same file.
- The sign-off DRC deck checks a draw of 46 of the die's 228 windows. Nine draws on the
  release GDS covered 170 windows; 58 were never checked.
- In the rtl check, 258 of 31,894 compare points rest on random cycles rather than a
  proof (the error units' E1 registers with their synthesis copies). In R5 the same check
  left 545 RTL registers unpaired. The cause was not found; every later netlist pairs, and
  the flow now repeats exactly.
- Two mutants survive (90% of the control draw). The directed read-return cases were run
  against them, and the testbench notes (`model/readings.rst`) argue why they cannot reach
  a port.
- Some bench sections run without samples since the bench was shortened (the longer reset
  pulses of `reset_during_write`, the snapshot-slot reads, and 2,000 instead of 3,000
  cycles of random reads on path 1 in `contention`), so no symbols are compared there.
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
own simulations (four-state reset check, scan shift). A failing own check that is listed
in `signoff/pending` is reported as open. The last line is `N passed, N failed`.

A plain `make` builds the block to GDS and the hand-off views (GDS, LEF, SS and FF
Liberty, netlist, SPEF, SDC) in `build/`. Stage targets are `synth`, `floorplan`,
`place`, `clock`, `global-route`, `route`, `eco`, `final`, `gds` and `views`. `make signoff`
rebuilds the block with its ECO stage and runs the whole sign-off and the project's own
scripts (placed and routed checks, equivalence, scan shift on the final netlist,
four-state check, view read-back). `SIGNOFF_ARGS` passes one of `--record` or `--release`
to the command, which takes them only in runs of their own.
`make check-views` reads the views back as the chip takes them (a top with one `aeq`,
linked against the LEF and both Liberty files) and holds them to the RTL ports, the pin
plan and the port budgets. `CHECK_VIEWS=DIR` points it at another folder of views.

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

The cases on the routed database and the views are marked `release = true`, so they run
in a release run (`--release` refuses `--only`).

The project needs these installed tools: `signoff` (the sign-off command, configured in
`signoff/aeq.toml` with the locked limits in `signoff/aeq.limits.toml`), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD and KLayout, and the ASAP7 platform of the OpenROAD flow. `build/` holds every
built file and is never committed.
