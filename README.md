# Grinnell-AEQ

Grinnell-AEQ (`aeq`) is the adaptive 2x2 MIMO equalizer for one digital subcarrier of a
coherent DSP. Every 1.0 GHz cycle it takes a pair of half-symbol-spaced 6-bit samples per
polarization, filters them with a butterfly of four complex 5-tap FIRs and returns one
9-bit dual-polarization symbol. The taps adapt by a block gradient, pilot-referenced or
constant-modulus, and are restored from per-path snapshots when the line switches fiber.
The block is flat on ASAP7 with four SRAM macros and an APB register interface.

![Routed layout of aeq, run R5](doc/layout.png)

The block is **not signed off**. The last whole run of the sign-off command (R5) gave
SIGNOFF FAIL on one check, `rtl`, which left 545 RTL registers unpaired with the final
netlist, while every other check passed and the equivalence proof of the placed netlist
against the RTL passed. Two of the project's own checks also fail and are listed in
`signoff/pending`: two registers over the fan-out limit, and the channel rule at the two
template SRAMs. The RTL is not frozen yet, because the fan-out miss calls for one more
RTL replica.

## Targets and results

Figures come from run R5 (commit 02602ce, `signoff run signoff/aeq.toml --record`
and the project's own scripts on the same build) unless the row names another run. Runs
are described in `runs/`.

| Target (requirements) | Limit | Result | Run |
|---|---|---|---|
| Setup slack at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | >= 0 | +50.6 ps (func), +217.3 ps (shift) | R5 sign-off |
| Hold slack at SS and FF, 8 ps uncertainty | >= 0 | +27.9 ps SS, +9.1 ps FF | R5 sign-off |
| Port budgets (400, 450, 550 ps, 4.5 ns) | in SDC | sdc, constrained, clocks checks pass | R5 sign-off |
| Clock insertion, every sink with SRAM pins | <= 350 ps | 237.4 ps | R5, `scripts/check_clock.tcl` |
| Clock skew, every sink with SRAM pins | <= 80 ps | 22.1 ps (sign-off, registers: 20.3 ps) | R5, `scripts/check_clock.tcl` |
| Filter latency, port to port | <= 8 cycles | 5 | R5 bench, workload run |
| Update latency, oldest sample to tap in use | <= 16 cycles | 13 | R5 bench, workload run |
| Throughput | 1 symbol per cycle | 1.000 | R5 bench, workload run |
| Register fan-out after placement | <= 24 loads | 2 registers over (28 and 25), **open** | R5, `scripts/check_fanout.tcl` |
| SLVT share | <= 25% of cells | 0% | R5, `scripts/check_vt.tcl` |
| Modes | func and scan shift | both timed at SS, TT and FF | R5 sign-off |
| Outline | 1.6:1 at 54% start | die 180.14 x 112.59 um, core 177.98 x 110.43 um, 53.97% | R5, `scripts/check_floorplan.tcl` |
| Pin edges | samples W, symbols E, APB and framer S | pass | R5, `scripts/check_floorplan.tcl` |
| Macro channels | 5 um keep-out on pin edges | no logic inside; blockage rule **open** at the template SRAMs | R5, `scripts/check_floorplan.tcl` |
| Routing layers | signals M1 to M7, M8 and M9 power | pass | R5 sign-off |
| Static IR drop | <= 2% per rail | 0.82% (5.7 mV) | R5 sign-off |
| Size | about 50,000 placed cells | 58,093 placed, 52,736 synthesized, TAPS = 5 | R5 sign-off, R1 trial |
| DRC, LVS | clean | 0 judged markers, LVS pass | R5 sign-off |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and branches, 100% and 90% | R5 sign-off |
| RTL against final netlist | proved | **fails** in R5 (545 RTL registers unpaired); the equivalence proof covers the placed netlist | R5 sign-off |
| Power at the workload | none | 36.8 mW | R5 sign-off |

Paths through the SRAMs are estimates, because the kit's macro views are typical only,
and the power and drop figures rest on the macro powers of the requirements. ASAP7 has
one set of extraction rules, so the SS and FF parasitics are the same. The design is
flat, so flat timing across a hierarchy has nothing to judge.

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

The project needs these installed tools: `signoff` (the sign-off command, configured in
`signoff/aeq.toml` with the locked limits in `signoff/aeq.limits.toml`), the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, Verilator,
OpenROAD and KLayout, and the ASAP7 platform of the OpenROAD flow. `build/` holds every
built file and is never committed.
