# Grinnell-AEQ

Grinnell-AEQ (`aeq`) is the adaptive 2x2 MIMO equalizer for one digital subcarrier of a
coherent DSP. Every 1.0 GHz cycle it takes a pair of half-symbol-spaced 6-bit samples per
polarization, filters them with a butterfly of four complex 5-tap FIRs and returns one
9-bit dual-polarization symbol. The taps adapt by a block gradient, pilot-referenced or
constant-modulus, and are restored from per-path snapshots when the line switches fiber.
The block is flat on ASAP7 with four SRAM macros and an APB register interface.

![Routed layout of aeq, run R6](doc/layout.png)

The block is **signed off**: run R6b of the sign-off command on the routed block gave
SIGNOFF PASS in both modes at SS, TT and FF (`runs/r6_signoff.rst`), and the project's
own scripts pass on the same build. The RTL is **frozen** at commit `b5dfaa2`; a later RTL
change needs a reason from a report, a review or a failing test. The frozen outline is a
die of 180.144 x 112.590 um (1.600:1) around a core of 177.984 x 110.430 um at 53.92%
starting utilization (the plan, sections Floorplan and RTL freeze).

## Targets and results

Figures come from run R6 (commit `83cf7e4`, build of the RTL at `b5dfaa2`;
`signoff run signoff/aeq.toml --record`, whose figures are in `runs/signoff.csv`, and the
project's own scripts on the same build) unless the row names another run. Runs are
described in `runs/`.

| Target (requirements) | Limit | Result | Run |
|---|---|---|---|
| Setup slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | +48.1 ps (func), +247.6 ps (shift) | R6 sign-off |
| Hold slack at SS and FF, 8 ps uncertainty | >= 0 | +32.1 ps SS, +11.2 ps FF | R6 sign-off |
| Port budgets (400, 450, 550 ps, 4.5 ns) | in SDC | sdc, constrained, clocks checks pass | R6 sign-off |
| Clock insertion, every sink with SRAM pins | <= 350 ps | 245.0 ps | R6, `scripts/check_clock.tcl` |
| Clock skew, every sink with SRAM pins | <= 80 ps | 27.4 ps (sign-off, registers: 27.0 ps) | R6, `scripts/check_clock.tcl` |
| Filter latency, port to port | <= 8 cycles | 5 | R6 bench, workload run |
| Update latency, oldest sample to tap in use | <= 16 cycles | 13 | R6 bench, workload run |
| Throughput | 1 symbol per cycle | 1.000 | R6 bench, workload run |
| Register fan-out after placement | <= 24 loads | largest 24 | R6, `scripts/check_fanout.tcl` |
| SLVT share | <= 25% of cells | 0% | R6, `scripts/check_vt.tcl` |
| Modes | func and scan shift | both timed at SS, TT and FF | R6 sign-off |
| Outline | 1.6:1 at 54% start | die 180.144 x 112.590 um, core 177.984 x 110.430 um, 53.92% | R6, `scripts/check_floorplan.tcl` |
| Pin edges | samples W, symbols E, APB and framer S | pass | R6, `scripts/check_floorplan.tcl` |
| Macro channels | 5 um keep-out on pin edges | every span blocked, no logic inside | R6, `scripts/check_floorplan.tcl` |
| Routing layers | signals M1 to M7, M8 and M9 power | pass | R6 sign-off |
| Static IR drop | <= 2% per rail | 0.82% (5.8 mV) | R6 sign-off |
| Size | about 50,000 placed cells | 57,568 placed, 52,242 synthesized, TAPS = 5 | R6 sign-off, R1 trial |
| DRC, LVS | clean | 0 judged markers, LVS pass | R6 sign-off |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and branches, 100% and 90% | R6 sign-off |
| RTL against final netlist | proved | rtl check passes (258 of 31,894 points rest on random cycles) | R6 sign-off |
| Scan | 8 chains, shift through each | 7 x 1,396 or 1,397 on clk, 90 on pclk; every chain flushed | R6, `make scan-sim` on the final netlist |
| Power at the workload | none | 37.1 mW | R6 sign-off |

Paths through the SRAMs are estimates, because the kit's macro views are typical only,
and the power and drop figures rest on the macro powers of the requirements. ASAP7 has
one set of extraction rules, so the SS and FF parasitics are the same. The design is
flat, so flat timing across a hierarchy has nothing to judge.

## Open points and known limits

- Scan capture is not tested: the scan simulation shifts a pattern through every chain of
  the final netlist, but no pattern set for stuck-at faults (ATPG) exists yet.
- The SRAM timing views are typical only, so paths through the macros are estimates
  (the SDC derates them by 10%); the SS and FF parasitics are the same file.
- The sign-off DRC deck runs on 46 of the die's 228 windows, which the command draws.
- In the rtl check, 258 of 31,894 compare points rest on random cycles rather than a
  proof (the error units' E1 registers with their synthesis copies). In R5 the same check
  left 545 RTL registers unpaired; the cause was not found, and the R6 netlist pairs.
- Two mutants survive (90% of the control draw), argued unreachable in the bench's notes.
- The bench takes 26 to 32 s of the 40 s that the sign-off command allows for all runs
  together on an idle machine, more under load.
- The equivalence proof's fault test on a broken netlist ended without an answer (counted
  as a failure) rather than with a counterexample.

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
`place`, `clock`, `global-route`, `route`, `final`, `gds` and `views`. `make signoff`
rebuilds the block and runs the whole sign-off and the project's own scripts.
`make check-views` reads the views back as the chip takes them (a top with one `aeq`,
linked against the LEF and both Liberty files) and holds them to the RTL ports, the pin
plan and the port budgets. `CHECK_VIEWS=DIR` points it at another folder of views, and
the scripts in `tests/cases/` show it failing on damaged copies.

The project needs these installed tools: `signoff` (the sign-off command, configured in
`signoff/aeq.toml` with the locked limits in `signoff/aeq.limits.toml`), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD and KLayout, and the ASAP7 platform of the OpenROAD flow. `build/` holds every
built file and is never committed.
