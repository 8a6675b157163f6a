R14: revision B of the grade and release 2.2
============================================

Release 2.2 (level ``aeq_1200b``) lays release 2.1's function out anew on the grade's die,
core, pins and pin order, with its power and area recovered, the macro channels kept
empty through every stage, and spare cells for fixes in metal alone (plan, Revision B of
the grade). Sign-off 1.6d, 8 threads.

R14a: where release 2.1's power and area go
-------------------------------------------

``scripts/power_area_breakdown.py`` read release 2.1's sign-off report of run R13c (its
instance power and activity), the final netlist and DEF, and the synthesized netlists of
releases 1.0, 2.0.1 and 2.1 from R13's clean build, and wrote the tables that the plan
quotes (Revision B of the grade). It attributed every one of the 59,296 cells, 48,623 of
them by the registers that their output reaches, and its group totals equal the report's
to 0.001 mW::

   python3 scripts/power_area_breakdown.py --report SIGNOFF/report.json \
       --instances SIGNOFF/power/instances.tsv --activity SIGNOFF/activity/activity.tcl \
       --final build/eco2/flow/final.v --def build/eco2/flow/final.def \
       --placed-from build/aeq_1200/flow/synth.v --synth 1.0 build/flow/synth.v \
       --synth 2.0.1 build/aeq_1200/flow/synth.v --synth 2.1 build/eco2/flow/synth.v \
       --lef LEF... --limits signoff/aeq_1200.limits.toml --out OUT

The macros' power holds the specification's 3.80 mW on top of their Liberty power, as the
sign-off counts it, and rests on typical-only macro views, so it is an estimate.

The reading also found that ``scripts/register_copies.py`` matches only escaped names, so
release 2.1's list of release 2.0.1's copies misses the 12 copies of the three top-level
reset registers (``reset_adapt``, ``reset_delay_line``, ``reset_regs``). Release 2.1's
synthesized reference has 12 copies fewer than its final netlist, which keeps release
2.0.1's; its equivalence checks pass because they prove against the netlist without
copies. The script stays as it is, because release 2.1 must build to its recorded bytes.

R14b: the layouts that led to revision B
----------------------------------------

All in the working build of ``/work/main`` at 8 threads, each judged at placement or on
the routed database.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Run
     - Change
     - Result
   * - 1
     - Copy plan for every register from the probe at 21 readers (``SYNTH_COPIES``),
       SRAM gates, hard channels, 52 spare groups
     - Starting utilization 51.4%, 947 copies, placement -7.0 ps; ``check_fanout`` 68
       registers over 24 loads, up to 31. The early sign-off check found the spare
       flip-flops' clock pins open (the script skipped pins of type CLOCK), fixed.
   * - Trials C to E
     - Synthesis only, the plan raised from each netlist
     - Readers move between copies and equal replicas at each mapping: the step replicas
       and the E1 registers of the error units came back over 22 in every round
       (SEQ-021, "too few readers that can be parted"). The plan was narrowed to the
       delay line's samples and the tap registers, where 1,300 of release 2.1's copies
       sit, and the other registers keep the bound of 14.
   * - 3, 4
     - Narrowed plan, three and four syntheses
     - Run 3: two registers at 25 and 26 loads; run 4: ``check_fanout`` passes at 24.
       Run 4 routed with +12.1 ps at SS in the flow's timing, but ``check_clock`` failed:
       insertion 360.7 ps and skew 127.7 ps, the SRAM clock pins at 332 to 337 ps behind
       ICGx1 gates, and the floorplan check failed on the 52 spare flip-flops off the
       chains.
   * - 5
     - SRAM gates swapped to ICGx4 and hung two buffers above the leaf
     - ``check_clock`` 253.4 ps, skew 23.9 ps, SRAM pins at 219 to 225 ps. A sign-off run
       of this build with a scratch copy of the configuration passed every check but the
       fault cases (the copy's paths did not match the make targets) and the record:
       power 33.9 mW, cell area 8,963 um2, setup +21.8 ps, hold +12.8 ps.
   * - 6
     - Review fixes B2 and B4 to B7: the plan repeated until settled (nine rounds), spare
       groups moved along rows beyond the grid, the wire rule on the gates' nets, the
       checks' spare rules
     - 1,732 copies, starting utilization 53.21%, placement -17.8 ps, tree stage -40.0 ps
       (repaired at global route to +2.1 ps), routed +8.1 ps at SS and +10.6 ps of hold
       at FF in the flow's timing, no violation for the ECO stage; every own check passes.
       This is the build that R14c repeats in a clean clone.

R14c: clean build and the recorded sign-off
-------------------------------------------

A clean clone of ``700091c`` (pulled to ``15d0615`` before the sign-off run, with no change to a build input) with an empty build folder built releases 1.0, 1.1, 2.0.1 and
2.1 (``make all``, ``make eco1``, ``make aeq_1200``, ``make eco2``) to their recorded bytes
with the changed shared scripts, and revision B beside them (``make aeq_1200b-synth``, nine
rounds of the copy plan, then ``make aeq_1200b``). Revision B's synthesized netlist, final
netlist, DEF and GDS equal those of R14b's run 6 byte for byte. Then ``make
signoff-aeq_1200b SIGNOFF_ARGS=--record`` ran the sign-off command and the own checks.

The command passed 29 checks and failed one: the fault case ``floorplan_release21_final``
could not be built, because its build step copies release 2.1's synthesized netlist, which
the command leaves out of a fault's copy of the build unless the fault names it::

   ERROR faults       3 of 4 items passed, 48 s
           error floorplan_release21_final: the fault's build failed, which is no catch ...
           cp: cannot stat 'build/eco2/flow/synth.v': No such file or directory

The fault now names it (``37a12e0``), and ``signoff run --only faults`` on the same
build passed 4 of 4. Every own check passed: ``check_floorplan`` on the placed and the final
database, ``check_fanout`` (largest 23 loads), ``check_placed``, ``check_clock``,
``check_vt``, the equivalence proof, the scan shift, the four-state check, the views'
read-back (46 checks), the ``EVENTS`` read through the netlist view, release 2.1's
start-up runs on the RTL and both netlists (9 of 9), and the testbench at six periods (66
passed, 0 open, 0 failed). Release 2.1's configuration, run on the same clean build with
the current scripts, gave SIGNOFF PASS with 31 checks. The scan trace's rule for spare
flip-flops was seen to fail once by hand, on a copy of the final netlist in which one
spare flip-flop's output drives another's D ("1 flip-flops are on no chain, such as
spare_0_2_flop_13"), and the floorplan check's spare and channel rules fail on release
2.1's final database (the fault case).

.. list-table:: Release 2.1 (R13c) against release 2.2 (R14c)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup at SS, ``func`` / ``shift``
     - +24.9 / +86.1 ps
     - +7.9 / +99.6 ps
   * - Hold at FF / SS
     - +10.1 / +33.2 ps
     - +11.3 / +24.4 ps
   * - Power in the sustained window
     - 48.44 mW
     - 33.83 mW
   * - of which SRAM macros (Liberty and the specification's 3.80 mW)
     - 17.24 mW
     - 5.03 mW
   * - without the SRAMs' Liberty power
     - 35.00 mW
     - 32.60 mW
   * - Flip-flops, logic, clock tree (mW)
     - 13.13, 12.64, 5.43
     - 11.72, 11.98, 5.09
   * - Placed standard-cell area
     - 9,225.4 um2
     - 8,982.5 um2 (91.4 of them spare cells)
   * - Placed cells, synthesized cells
     - 59,292, 54,726
     - 58,495, 52,333
   * - Flip-flops, register copies
     - 9,896, 2,366
     - 9,318 (56 spare), 1,732
   * - Hold buffers
     - 3,474 (277.2 um2)
     - 3,334 (262.7 um2)
   * - Starting utilization
     - 55.04%
     - 53.21%
   * - Clock insertion, skew (``check_clock``)
     - 253.3, 25.8 ps
     - 236.7, 20.3 ps
   * - SLVT cells
     - 41
     - 15
   * - Static drop
     - 0.95%
     - 0.67% (4.7 mV)
   * - Wire
     - 394,431 um
     - 369,585 um

By recovery, measured on the sign-off reports (``scripts/power_area_breakdown.py`` with
``--release 2.2`` on R14c's report):

* SRAM clock gates: the macros' Liberty power fell from 13.44 to 1.23 mW (-12.2 mW). This
  rests on the kit's typical-only views, which charge their access energy on every clock
  edge, so it is an estimate (design review V4).
* Register copies: 1,732 in place of 2,366, so 578 fewer flip-flops with the 56 spare
  ones counted (-211 um2 of flip-flops, -231 um2 of copies). The delay line fell from
  3,396 cells and 4.63 mW to 1,899 cells and 2.68 mW, the tap bank from 1.43 to 1.30 mW,
  and the flip-flops as a group from 13.13 to 11.72 mW. The clock tree fell from 4.57 to
  4.25 mW with 9,236 sinks against 9,811.
* Spare cells: 784 cells, 91.4 um2 and 0.085 mW (their flip-flops' clock pins).
* Keep-outs: no cell in any channel of the placed or the final database.

Setup gives up 17.0 ps against release 2.1. The worst path is the ``switch_path`` input
to ``u_tap_ctrl.current_path`` (+7.9 ps): its budget of 550 ps counts from the mean clock
arrival, and hold repair put two buffers (50 ps) on it for the input's zero minimum delay
against the register's later clock. The worst path inside the block is the gradient's G1
to G2 stage (+17.1 ps, release 2.1 +25.2 ps), a layout of its own with fewer copies in
front of it. Hold at FF gains 1.2 ps.

R14d: the release run
---------------------

``signoff run signoff/aeq_1200b.toml -j 8 --release --out OUT`` on R14c's build, with the
clone pulled to ``b0c3c0c`` (the fixed fault case and the record), gave::

   PASS  faults       5 of 5 items passed, 67 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aeq_1200b: 31 passed; not applicable: antenna, rebuilt, levels

The eleven locked runs took 33.7 s of simulation (their wall times added), and the
mutants killed 100% of the draw and 90% of the control draw, with release 2.1's two
survivors (98 and 100); 12 mutants that touch only a RAM's idle pins or scan mode were set
aside by the command's rule. The rtl check left 270 of 30,092 compare points on random
cycles (the error units' E1 registers with their copies), where release 2.1 left 269 of
31,987.

CI
--

``.ci/run`` in a fresh clone of the release commit ``15373a9``, with an empty ``HOME`` on an
otherwise idle machine, took 17 min 25 s: 17 passed, 0 failed, release 2.2's sources step
1 s and its function step 79 s.

Hashes
------

Release 2.2, from R14c's clean build:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/aeq_1200b/flow/synth.v``
     - d1c1538420472b9ba73c2e11ff4fd6f92364d05f1210861e0a02b90a01721cf7
   * - ``build/aeq_1200b/flow/final.v``, ``views/aeq.v``
     - 8db158ec417805480ce58fd4fc60fb779508328deaebac395fda1d40013f13ea
   * - ``build/aeq_1200b/flow/final.gds``, ``views/aeq.gds``
     - c1cc6707fc4765c2d8d8432858856f0c0a998def78cf083ceb676a9e25aded9f
   * - ``views/aeq.lef`` (release 2.1's, byte for byte)
     - 22daff330b9eacd1f03002025cac33a6d05f6b02f5b9ef08b71d2284bf266a28
   * - ``views/aeq_ss.lib``
     - 49cac3e97949aa56c402d2e4d02e6e81dc1a9880ccb25375b23417b9246e7801
   * - ``views/aeq_ff.lib``
     - 6f9645e1947161dfd2949f021005cfb6a23dcf3fa89f74faebd87521ecaf0e8d
   * - ``views/aeq_ss.spef``, ``views/aeq_ff.spef``
     - 8d1070c50881c863b1b5f7ee34a50b55fcdd1e60824854b0b789602c23b04679

The earlier releases, rebuilt in the same clean build, gave their recorded bytes: release
1.0's synthesized netlist a640f1a2..., final netlist 462c7026... and GDS 3d52e923...;
release 1.1's final netlist f6f44211... and GDS 4fd237e6...; release 2.0.1's synthesized
netlist 54e50b88..., final netlist d851e0a6... and GDS 0c2f73d9...; release 2.1's
synthesized netlist 180ea6cd..., final netlist d1aac90b... and GDS 160deb97..., with its
LEF, Liberty and SPEF views as recorded in R13.

R14e: the earlier releases' configurations
------------------------------------------

On the same clean build, with the current scripts, each earlier configuration ran in a
run of its own (``signoff run signoff/NAME.toml -j 8 --out OUT``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``signoff/aeq.toml`` (release 1.0)
     - SIGNOFF PASS, 30 passed
   * - ``signoff/aeq_eco1.toml`` (release 1.1)
     - SIGNOFF PASS, 31 passed
   * - ``signoff/aeq_1200.toml`` (release 2.0.1)
     - SIGNOFF PASS, 31 passed
   * - ``signoff/aeq_1200_eco2.toml`` (release 2.1)
     - SIGNOFF PASS, 31 passed

Not run or not checked
----------------------

* No ATPG; the SRAM views are typical only; the SS and FF parasitics are one extraction;
  the DRC deck ran on its default 46 of 228 windows.
* The equivalence of the patched sources with release 2.1's was proved with the macro
  clock pins cut in both; the clock pins themselves were read and simulated.
