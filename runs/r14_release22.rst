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
