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
