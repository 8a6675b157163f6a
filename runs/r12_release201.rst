R12: release 2.0.1, the grade signed off under the corrected testbench
=====================================================================

Release 2.0.1 is release 2.0's layout and views, byte for byte, judged by the top-level
testbench corrected to place its APB transfers from the clock ratio that it generates.
Sign-off 1.6d, 8 threads.

The testbench change
--------------------

Release 1.1's testbench makes ``pclk`` 2 x ``pclk_half`` ``clk`` periods, ``pclk_half`` =
round(5 / period), and placed its transfers, resets and events by numbers of the 10:1
ratio. Commit ``2883d14`` takes them from ``pclk_half`` in ``tb/aeq_tb.sv`` and in the
``events`` run of ``eco/eco1/tb.patch``, which was regenerated on the changed bench:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Place
     - At 10:1
     - Now
   * - Edge that performs a transfer set up at ``pclk`` falling edge c (stretch r)
     - c + 8 + r
     - c + ``pclk_half`` + 3 + r (``transfer_latency``)
   * - Lead at which ``transfer_at`` can meet any edge
     - 18
     - ``transfer_latency`` + ``pclk_period`` (``transfer_lead``)
   * - Wait of the next request after a cut-off transfer
     - 10
     - ``pclk_period``
   * - ``rst_n`` after ``presetn`` at start-up
     - 12
     - 3 ``pclk_half`` - 3
   * - Snapshot reads against switch events and core resets
     - 10 lead + 7 or + 3
     - ``pclk_period`` lead + ``transfer_latency`` - 1 or - 5
   * - Template accesses against pilot fetches; reads against automatic snapshots
     - 10; 8, window 10
     - ``transfer_latency`` + 2; ``transfer_latency``, window ``pclk_period``
   * - Restart against an automatic snapshot
     - 7 and 3
     - ``transfer_latency`` - 1 and 11 - ``transfer_latency``
   * - Core resets of the resets run; resets of reset_during_write
     - 10 phases; 10 offsets from the setup edge
     - at least 10 and at least a ``pclk`` period; offsets from P - 2
   * - Lock window cut by a switch: the ``STATUS`` read
     - next ``pclk`` edge after the event
     - last ``pclk`` edge performed inside the restore, checked
   * - events: lock count before the power floor; timer lead; switch in an APB reset
     - 40; 30; 70
     - from ``transfer_lead`` and ``pclk_period``; ``transfer_lead`` + 12; 7 ``pclk_period``
   * - events: clearing write cut off by a core reset
     - reset from the setup edge + 1
     - ``transfer_latency`` - 8 edges later where positive

Every formula gives the old number at 10:1. The lines that hold ``hazard_require``,
``hazard_hit``, ``fail``, ``cycle_limit`` and ``apb_wait_limit`` are the same in both
versions. The review of the diff against ``62dbc23`` and the points of the released RTL
that the other ratios showed are in ``doc/design_review.rst``, T1 to T14.

Runs of the testbench
---------------------

All runs below are the simulator's four-state runs of the testbench with seed 1 (the
project's ``SIM_CHECK``), on release 1.0's RTL (``rtl/``, ``model/``) and on release 1.1's
patched RTL (``rtl.patch`` and ``model.patch`` of ``eco/eco1``), with the clock gate's
cell model. The runs at six periods are ``make bench-periods``.

At 1.0 ns, released bench (``62dbc23``, and its patched copy) against changed bench: every
run's output, and its output with ``+trace`` (every transfer, reset and event with its
cycle), is the same line for line::

    release 1.0 RTL, 10 runs x (plain, +trace): 20 of 20 logs identical
    release 1.1 RTL, 11 runs x (plain, +trace): 22 of 22 logs identical

The logs print no times or paths, so nothing had to be set aside.

Release 1.1's RTL at six periods (``pclk`` 10.0, 10.0, 10.0, 10.0, 10.0 and 10.0 ns;
``pclk_half`` 9 to 4):

.. list-table::
   :header-rows: 1

   * - Period (ns)
     - ``pclk_half``
     - Runs passed
     - Failing runs (first line)
   * - 0.556
     - 9
     - 11 of 11
     -
   * - 0.625
     - 8
     - 10 of 11
     - contention: ``MISMATCH cycle 42977 symbol``, T3
   * - 0.714
     - 7
     - 9 of 11
     - resets: ``pslverr of the read of 0008: block 1, model 0``, T2; contention:
       ``MISMATCH cycle 38553 symbol``, T3
   * - 0.833
     - 6
     - 11 of 11
     -
   * - 1.0
     - 5
     - 11 of 11
     -
   * - 1.25
     - 4
     - 9 of 11
     - resets: ``prdata of the read of 0004: block 00000000, model 00000010``, T2;
       reset_during_write: ``pslverr of the write of 0870: block 1, model 0``, T2

The 33 lines of met hazard offsets (resets, restore_apb_reset, contention, events) name
the same offsets at every period; only some counts differ. At 0.833 ns, for example::

    STATUS read, edges after the aligning mark, offsets met: 0:1 1:1 2:1 3:1
    STATUS read after a cut-off transfer, edges after the aligning mark, offsets met: 1:1
    STATUS read after a cut-off transfer, edges after the aligning mark, offsets met: 4:1
    switch event after a snapshot read is performed, offsets met: 0:1 1:1 2:1 3:1 4:1
    snapshot read against the restore reads, offsets met: -1:1 0:1
    snapshot read against the restore reads, offsets met: 11:1 12:1
    core reset after a snapshot read is performed, offsets met: 0:1 1:1 2:1 3:1 4:1
    template read against a pilot fetch, offsets met: -1:1 0:1 1:1
    template write against a pilot fetch, offsets met: -1:1 0:1 1:1
    snapshot read against an automatic snapshot, offsets met: -1:1 0:1 1:1
    snapshot read against an automatic snapshot, offsets met: 11:1 12:1
    switch against CTRL.SNAPSHOT, edges after P, offsets met: -16:1 -15:1
    switch against CTRL.SNAPSHOT, edges after P, offsets met: -1:1 0:1 1:1
    switch against CTRL.SNAPSHOT, edges after P, offsets met: 13:1 14:1

and 19 more lines of the events run. No offset failed to be placed at any period.

Bad input: release 1.0's RTL, which has no ``EVENTS``, under the changed release 1.1
testbench at 0.833 ns fails the events run (``make bench-periods`` with that design, and
the fault case ``bench_periods_release_rtl`` of ``signoff/aeq_eco1.toml``)::

    FAIL  0.833 ns  events: MISMATCH cycle 1248 pslverr of the read of 0024: block 1, model 0
    10 passed, 0 open, 1 failed

Before the lock-window read was placed from the lock count 16 edges ahead, its new check
failed at 0.556 ns on a read performed one edge after the restore (``the STATUS read was
performed at edge 8598, outside the restore from 8581 to 8597``).

Mutants of release 1.1 at 1.0 ns
--------------------------------

``signoff run signoff/aeq_eco1.toml --only mutants --seed 2`` on release 1.1's sources
with the bench of ``2883d14``, and the default draw in R12a's whole run of
``signoff/aeq_eco1.toml``::

    default draw: all 100.0%, control 90.0% (survivors 98 and 100), R12a
    --seed 2:     all 28 of 30 caught (93.3%), control 20 of 20 (100%), 15 and 108 by the
                  survivors' bench; survivors 5 and 17

These equal the rates before the change. The command's own note counts the main bench
alone (90.0% and 95.0% for ``--seed 2``), as it did before. A first run of both draws on
an earlier state of the change, whose runs at 1.0 ns print the same lines, gave the same.

Release runs
------------

* CI: ``.ci/run`` in a fresh clone of ``705a1af`` with an empty ``HOME``, with nothing
  else running on the machine: 13 passed, 0 failed in 16 min 36 s. The grade's step
  (``aeq_1200_function``, lock, design and bench at 0.833 ns) passed in 81 s, with every
  check that ran passed. Once more in a fresh clone of the release commit, also idle:
  13 passed, 0 failed in 10 min 47 s.
* R12a: ``make signoff`` in a fresh clone of ``705a1af`` with an empty build folder (132.1
  minutes). It rebuilt the three releases and signed off the three configurations with
  the project's own scripts on each.
* R12b: ``signoff run signoff/aeq_1200.toml -j 8 --record`` on that build, at
  ``705a1af``. It wrote the 18 rows of ``aeq_1200`` into ``runs/signoff.csv`` with the
  same values as R11b, so the file did not change and needs no commit of its own.
* R12c: ``signoff run signoff/aeq_1200.toml -j 8 --release`` on the same build, at
  ``26d2200`` (documents only since ``705a1af``).

Hashes of the clean build (sha256, first 16 digits), all as recorded in R8, R9 and R11:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0
     - Release 1.1
     - Releases 2.0 and 2.0.1
   * - synthesized netlist
     - a640f1a2232e9245
     -
     - 54e50b88801e5481
   * - final netlist
     - 462c7026fc25de2d
     - f6f44211dacff0e7
     - d851e0a6843c9fee
   * - GDS
     - 3d52e923bd055726
     - 4fd237e6d91492e7
     - 0c2f73d95926689c

The grade's views in ``build/aeq_1200/views`` are byte for byte those of R11's build:
``aeq.lef`` 22daff330b9eacd1, ``aeq_ss.lib`` 1e955bd19b6640f3, ``aeq_ff.lib``
91489bc6e255b833, ``aeq_ss.spef`` and ``aeq_ff.spef`` 63e75332e33c470c (one extraction),
``aeq_func.sdc`` 6ac519eb48f53a2f, ``aeq_shift.sdc`` 6f696acfbe82bf37, ``aeq.v`` and
``aeq.gds`` as the final netlist and GDS.

R12a::

    SIGNOFF PASS aeq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS aeq_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS aeq_1200: 31 passed; not applicable: antenna, rebuilt, levels

Releases 1.0 and 1.1 ran the changed testbench: both still give SIGNOFF PASS, and their
``record`` checks passed against the rows recorded in R8 and R9, which stay as they were
(bench figures 1 symbol a cycle, update latency 13, filter latency 5, sustained window
7,094 to 10,094 ns; the ten runs took 33.6 s and the eleven 34.1 s). Coverage of both is
100% of lines and branches, and their default mutant draws 100% and 90%.

The grade (``aeq_1200``), the checks that release 2.0 left open::

    PASS  bench        15 of 15 items passed, 740 s
            note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 940 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  gatesim      22 of 22 items passed, 1296 s
    PASS  mutants      2 of 2 items passed, 1442 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  record       20 of 20 items passed, 0 s

The rest equal R11: setup +24.9 ps (func, SS), +86.9 ps (shift), hold +33.2 ps at SS and
+10.1 ps at FF, power 48.4 mW, drop 0.95%, DRC 0 judged markers in the default 46
windows, LVS pass. The grade's mutant survivors are the default draw's 98 and 100, as in
release 1.1.

The project's own checks passed on all three builds (placed and routed checks,
equivalence, scan shift, four-state check, view read-back with 46 checks, ``EVENTS``
read-back on the netlist views), but one: ``check_floorplan`` on the grade fails its own
bound on the starting utilization (54.77% against 54.5%), listed since R11, so ``make
signoff`` ended with exit 2. ``make bench-periods`` on release 1.1::

    61 passed, 5 open, 0 failed

with the five open runs of the table above.

R12b and R12c::

    R12b  N/A   record       18 figures were written to runs/signoff.csv, not compared
    R12b  SIGNOFF PASS aeq_1200: 30 passed; not applicable: antenna, rebuilt, levels, record
    R12c  PASS  bench        15 of 15 items passed, 474 s
    R12c  PASS  coverage     3 of 3 items passed, 571 s
    R12c  PASS  gatesim      22 of 22 items passed, 1297 s
    R12c  PASS  mutants      2 of 2 items passed, 1433 s
    R12c  PASS  record       20 of 20 items passed, 0 s
    R12c  SIGNOFF PASS aeq_1200: 31 passed; not applicable: antenna, rebuilt, levels

In R12c's report (``--release``): bench 1 symbol a cycle, latencies 13 and 5, runs 33.0
s; coverage 100% and 100%; mutants 100% and 90%; setup +24.9 ps (func, SS) and +86.9 ps
(shift, SS), hold +33.2 ps (SS) and +10.1 ps (FF); power 48.43 mW with 17.24 mW in the
SRAMs; drop 0.95% (6.7 mV); 0 judged DRC markers. Release 2.0.1 is signed off.

What failed on the way
----------------------

* The first form of the changed bench kept release 1.1's start-up gap of 12 ``clk``
  periods. At 0.833 and 0.714 ns the core then left reset before the front end's request
  was known, and the events run read X from ``EVENTS`` four-state (T1). The gap now keeps
  release 1.1's relation at every ratio.
* The review found the lock-window read performed after the restore at 0.714 ns and
  shorter ``clk`` periods, where its check proves nothing (T4), and three placements still
  tied to 10:1 (T5 to T7). The first placement of the read, from the lock count at 62,
  came late at 0.625 and 0.556 ns, and from 60 one edge late at 0.556 ns, which the new
  check caught; it now starts from 58.
* Three runs failed at other ratios on the block against the model. A probe of the RTL,
  the model and the pins placed them in the released RTL (T2, T3); trial fixes in a
  scratch copy cleared all 44 runs at 0.714, 0.833, 1.0 and 1.25 ns, and neither is in
  this release.
* The first check of the grade's configuration (``--only`` bench, gatesim, coverage,
  mutants, on the build of release 2.0 with an earlier state of the change) passed those
  checks and failed only on the pending rows of release 2.0, which were then removed.

