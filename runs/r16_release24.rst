R16: the crossing fixes and release 2.4
=======================================

Release 2.4 (level ``aeq_1200c``) is revision C of the grade: release 2.3's function with
two faults of the APB crossing fixed in the RTL, laid out anew on revision B's die, pins,
settings and copy plan (``grade/aeq_1200c``). The same work writes the hand-off SDC views
with the reference of the signed-off timing. Sign-off 1.6d, 8 threads.

R16a: the function
------------------

Two faults of release 2.3 (errata T4 and T5 of the interface specification):

* T4. The core reset cleared ``acknowledge_error`` at its first edge and
  ``acknowledge_rdata`` from the next, while the front end could still copy them two
  ``pclk`` edges after its synchronizer first sampled the acknowledge. A register read
  then ended with ``pslverr`` = 0 and ``prdata`` = 0. The core now holds both from the
  acknowledge until it sees the request low, through the reset, and changes them only
  with a new acknowledge. A register ``answered`` without reset remembers that the
  request in hand had its acknowledge, and start-up repeats that answer instead of an
  error.
* T5. The front end raised a request on a reset state sampled before a short core reset
  and then ended it on the next sample, taken one ``pclk`` edge before the request rose,
  which showed that reset; the core, out of reset, performed it. A write set up at the
  first ``pclk`` edge after the reset ended with ``pslverr`` = 1 although performed.

The first version of the T5 fix counted only reset states sampled after the request rose.
It passed the crossing bench, but the locked testbench's ``resets`` run failed at 0.556,
0.714 and 0.833 ns (design review D1): a write set up as ``rst_n`` falls now ended
through the core's error acknowledge two ``pclk`` edges later, and the next request rose
one ``pclk`` period earlier than the testbench places its ``STATUS`` read::

   CHECK FAILED at cycle 22164: STATUS read after a cut-off transfer, edges after the aligning mark 4: STATUS bit 4 is 0

The sample taken at the edge where the request rises shows the core in reset only if it
was in reset at the last ``clk`` edge before the rise; the core then sees the request
within two edges of leaving reset at the latest. The fix therefore lets the front end
take that sample (from the second edge after the rise) and makes the core answer with an
error every request that it first sees within two edges of leaving reset. Only the sample
taken one edge before the rise is ignored.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Crossing bench on release 2.3's RTL (``read_reset`` and ``write_after_reset`` at
       ``pclk_half`` 5 and 6)
     - all four fail: 64, 72, 11 and 13 failed cases, in the windows of T4 and T5
   * - The same on release 2.4's sources
     - all pass: 324, 384, 20 and 24 cases
   * - ``make aeq_1200c-bench-periods`` (the locked testbench's 11 runs at six periods)
     - 66 passed, 0 open, 0 failed (the first version: ``resets`` failed at three)
   * - ``make aeq_1200c-bench`` (28 cold-start runs, 4 crossing runs)
     - 32 passed
   * - Sign-off bench, coverage and mutants (locked bench, survivors, release 2.1's bench,
       cold-start and crossing benches)
     - pass; 100% of lines and branches; mutants 100% and 90%, survivors 98 and 100 as
       in release 2.2; no mutant of the draw in a changed line
   * - A random bench of the review (transfers against random core and APB resets at five
       ``clk`` periods and asynchronous ``pclk``, 90 runs of 3,000 transfers), scratch
     - release 2.4: 0 violations; release 2.3: 551

The review (design review, Release 2.4: D1 to D4) also found a load of the read data on
``mem_done`` at the edge where the core first sees the request low (D3, fixed) and a
difference of keying between model and RTL at start-up that no run can see (D4). The
bench's author planted four faults in copies of the RTL, and the bench failed on each
that a port can show.

R16b: the SDC views
-------------------

``flow/views_sdc.tcl`` read the mode's SDC before ``::clock_tree_built`` was set, so
``at_mean_arrival`` gave only ``-clock clk`` and every written port delay counted from
the clock pin. The session now loads both corners with their parasitics and reads the
SDC again after the tree state. ``scripts/check_views_sdc.tcl`` holds each written delay
to its budget, its clock and a reference register within 5 ps of the mean arrival at SS
and FF. On the views as the old script wrote them (release 2.2's of this build, written
by the script that also wrote release 2.3's)::

   check_views: sdc func clk FAIL (103 ports, 206 of 206 delays, 0 reference pins: 206 delays without a reference pin, so they count from the clock port)
   check_views: sdc func pclk FAIL (84 ports, 168 of 168 delays, 0 reference pins: 168 delays without a reference pin, so they count from the clock port)

and on the new ones::

   check_views: sdc func clk PASS (103 ports, 206 of 206 delays, 1 reference pin, worst 0.07 ps from the mean at ss)
   check_views: sdc func pclk PASS (84 ports, 168 of 168 delays, 1 reference pin, worst 0.02 ps from the mean at ss)

Release 1.0's views gave the same. With two corners loaded the writer names the slow
library on each ``set_driving_cell``, which a session of the fast corner alone cannot
read, so the script takes the library name out again.

R16c: layout, clean build and the recorded sign-off
--------------------------------------------------

Revision C is built from the patched sources with revision B's scripts (``make
aeq_1200c``). The copy plan did not settle in ten rounds, nor in 16, and settled in round
19 (311 registers with 513 copies, at most 21 readers each), so revision C allows 24
rounds; each round took about 50 s. Synthesis gave 51,897 cells. The netlist starts at
53.08% of the frozen core, placement, tree and routing ran without a violation, and the
flow's ECO stage found nothing to repair (flow timing +16.0 ps setup, +12.5 ps hold).

A clean clone of ``79a2379`` with an empty build folder built releases 1.0, 1.1, 2.0.1,
2.1 and 2.2 to their recorded bytes (final netlists 462c7026, f6f44211, d851e0a6,
d1aac90b and 8db158ec, GDS 3d52e923, 4fd237e6, 0c2f73d9, 160deb97 and c1cc6707), then,
pulled to ``5d2553c`` (the copy plan's 24 rounds), built release 2.4. Its synthesized and
final netlists, DEF, GDS, LEF, Liberty, SPEF and SDC views equal those of the working
build byte for byte. ``make signoff-aeq_1200c SIGNOFF_ARGS=--record`` gave::

   PASS  frozen       4 of 4 items passed, 140 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  crossings    8 of 8 items passed, 191 s
   PASS  bench        15 of 15 items passed, 508 s
   PASS  coverage     3 of 3 items passed, 605 s
   PASS  mutants      2 of 2 items passed, 707 s
   PASS  rtl          7 of 7 items passed, 897 s
   PASS  faults       5 of 5 items passed, 45 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aeq_1200c: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The clone stood outside the project's folder, so the lock was not compared there; the
release run compares it. The project's own checks all passed: ``check_floorplan`` on the
final database (no cell in a channel, 56 spare groups unused, chains 1,312 or 1,313 and
91), ``check_fanout`` (largest load count 23), ``check_placed``, ``check_clock``
(insertion 255.5 ps, skew 23.3 ps, the SRAM clock pins at 219.7 to 225.0 ps),
``check_vt`` (38 of 58,390 SLVT), both jobs of the equivalence proof, the scan shift, the
four-state check on the RTL and the synthesized netlist, the read-back of the views (46
checks, and 7 of the SDC views in each mode, worst reference 0.14 ps from the mean),
release 2.1's start-up runs on the RTL and both netlists, and the testbench at six
periods (66 passed, 0 open).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (R14c)
     - Release 2.4 (R16c)
   * - Setup at SS, ``func`` (``switch_path`` input)
     - +7.9 ps
     - +20.2 ps
   * - Setup at SS, ``shift`` (APB read crossing)
     - +99.6 ps
     - +112.1 ps
   * - Hold at FF, SS
     - +11.3 ps, +24.4 ps
     - +11.8 ps, +31.5 ps
   * - Power in the sustained window
     - 33.83 mW
     - 34.27 mW
   * - Placed standard-cell area
     - 8,982.5 um2
     - 8,989.4 um2
   * - Static drop, VDD and VSS
     - 0.67%
     - 0.65% and 0.68%
   * - Clock insertion, skew (``check_clock``)
     - 236.7 ps, 20.3 ps
     - 255.5 ps, 23.3 ps
   * - SLVT cells
     - 15 of 58,495
     - 38 of 58,390
   * - rtl check, registers left to random runs
     - 270 of 30,092 compare points
     - 118 of 9,949 registers

Hashes of release 2.4: final netlist aed48150..., GDS 83c6b3df..., LEF 22daff33...
(release 2.2's and 2.3's, byte for byte), Liberty d3ed9a01... (SS) and 72c3082a... (FF),
SPEF e7e9e451..., SDC views 136d1147... (func) and 00c314b3... (shift), synthesized
netlist c00a480e....

R16d: the release run
---------------------

``signoff run signoff/aeq_1200c.toml -j 8 --release --out OUT`` on R16c's build, from a
clone of ``dbd64f2`` (the record) inside the project's folder, gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rtl          7 of 7 items passed, 1022 s
   PASS  faults       7 of 7 items passed, 62 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aeq_1200c: 31 passed; not applicable: antenna, rebuilt, levels

The seven fault cases include the crossing bench on release 2.3's RTL and the SDC view
without its reference pins (``check_views: sdc func clk FAIL``). The eleven locked runs
took 24.7 s of simulation (their wall times added), beside two other sign-off runs on
the machine.

R16e: the earlier releases' configurations
------------------------------------------

On the same build, with the crossing entries that now state T4 and the SDC views with
their reference pins, the configurations of the earlier releases were run whole:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Configuration
     - Verdict
   * - ``signoff/aeq.toml`` (release 1.0)
     - SIGNOFF PASS, 30 checks
   * - ``signoff/aeq_eco1.toml`` (release 1.1)
     - SIGNOFF PASS, 31 checks
   * - ``signoff/aeq_1200.toml`` (release 2.0.1)
     - SIGNOFF PASS, 31 checks
   * - ``signoff/aeq_1200_eco2.toml`` (release 2.1)
     - SIGNOFF PASS, 31 checks
   * - ``signoff/aeq_1200b.toml`` (release 2.2)
     - SIGNOFF PASS, 31 checks

Each ran at 4 threads from the clone in the project's folder, two at a time beside the
release run. Release 2.3's configuration was not run: its ECO build is no longer part of
this commit's build.

What failed on the way
----------------------

* The first T5 fix failed the locked testbench's ``resets`` run at three periods (D1).
* The copy plan did not settle within revision B's ten rounds, nor within 16.
* The crossing bench printed its counts on the verdict line, which the sign-off
  command's coverage and mutant runs read as a failure; the verdict now stands alone.
* The first edit of the model's readings changed lines that the locked model patch of
  release 1.1 takes as context, and every patched source tree failed to build; that
  reading was put back.
* A clean build at a commit without the raised round count stopped after ten rounds.
