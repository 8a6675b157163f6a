R13: ECO 2 and release 2.1
==========================

Release 2.1 fixes three errata of releases 1.0 to 2.0.1 (Interface and behaviour, Errata
of earlier releases; Design review, T1 to T3) by an RTL patch and an ECO on release
2.0.1's routed database: the start-up request, the core's reset state at the crossing and
the snapshot interval compare. The released sources, bench and scripts stay as they are.
The patch is ``eco/eco2/rtl.patch`` over release 1.1's patched sources (with the grade's
patch), the ECO is ``eco/eco2/eco.tcl``, and ``signoff/aeq_1200_eco2.toml`` signs it off
with the grade's limits and a ``[frozen]`` table that starts from release 2.0.1's final
DEF. Sign-off 1.6d, 8 threads.

The patch
---------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Point
     - Change
     - Where
   * - T1
     - ``presetn`` enters ``clk`` through a new ``aeq_sync`` (``apb_active_sync``); a flag
       (``apb_started``) sets once it is seen high and clears in the core reset; the request
       is masked until then, and the start-up state waits for it
     - ``aeq_regs``, ``aeq`` (new port ``apb_reset_n`` of ``aeq_regs``)
   * - T2
     - ``core_in_reset`` takes the control replica, one stage after the replicas
     - ``aeq_regs``
   * - T3
     - ``timer_hit`` compares ``timer >= {SNAP_INTERVAL - 1, 0x3ff}``
     - ``aeq_tap_ctrl``

The T1 change alters nothing while ``presetn`` has been high throughout; T2 and T3 change
the block only where release 2.0.1 departed from the specification.
The locked model and testbench were not changed: they state the fixed behaviour already.

Synthesized with the grade's script and the register copies of release 2.0.1, the patched
sources give 54,730 cells against 53,670 (1,060 more, nearly all from synthesis taking
other paths through unchanged logic) and 9,884 registers. This netlist is the reference of
the equivalence checks and of the ECO's cell goal.

The ECO
-------

The ECO script adds 27 cells to a copy of release 2.0.1's final database, found and
connected by query at named registers: three ``SDFHx1`` scan flip-flops named as synthesis
names them, and 24 LVT gates. Each starts at the centre of the placed cells on its nets
(nets of more than 16 pins left out), fill is removed, the legalizer moves only the new
cells since every released cell is locked, and fill is placed again.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cells
     - Where (um)
   * - ``apb_active_sync`` first and second stage with the inverter between them
     - x 127.3 to 128.0, y 5.9 to 6.2, at the south edge, near the APB and reset pins
   * - ``apb_started``, its next state, the request mask and ``eco2_apb_unseen``
     - x 132.1 to 140.0, y 10.0 to 16.5, at the request synchronizer
   * - the start-up hold (NAND3 and two AND2 in front of ``state[1:0]``)
     - x 142.6 to 142.8, y 18.6 to 19.2, at the register file's state
   * - the compare of ``timer[17:10]`` with ``SNAP_INTERVAL``: 8 inverters, an AND2, 7 MAJ
       and the AND2 into the timer's compare term
     - x 152.4 to 154.8, y 30.0 to 36.5, between the snapshot timer and ``SNAP_INTERVAL``

T2 needs no cell: ``core_in_reset``'s D pin moves to the inverter that already gives the
control replica's value. The new flip-flops hang on the leaf that clocks the request
synchronizer (``clknet_leaf_248_clk``, 20 sinks before, 23 after), which no clock gate
controls, and follow the request synchronizer in its scan chain (chain 5, 1,403 flops).
``doc/eco2_cells.png`` (``make eco2-image``) shows them in red over the routed block.
Every net at a new cell lost its wires and was routed again, 57 nets in all, and the
detailed router ended with no violation. The script then filled the gaps, extracted the
block and found nothing to repair::

    ECO 2: the timer's compare term is _025982_, read by 3 pins
    ECO 2: 27 cells added
    ECO 2: 57 nets routed again
    ECO 2 after routing: setup 18.0 ps SS, 135.0 ps FF; hold 33.6 ps SS, 12.0 ps FF; 0 slew, 0 capacitance, 0 fanout violations
    ECO 2: 41 of 59288 cells are SLVT (0.1%, at most 25%)

These are the flow's own extraction and timing, the same as release 2.0.1's: the worst
paths are not the ECO's. Through the new cells the worst setup slack is 76.8 ps (a held
address into ``state[0]``) and the worst hold slack 22.4 ps, and the path from the
``presetn`` pin to the new first stage keeps 364.3 ps of its 416.5 ps bound.

Tests
-----

The locked testbench and model judge the fixed RTL unchanged. The new tests stand in a new
file, ``eco/eco2/aeq_eco2_tb.sv``, an extra bench of ``signoff/aeq_1200_eco2.toml`` with
12 runs; ``+pclk_half`` sets the clock ratio (``clk`` periods in half a ``pclk`` period)
apart from ``+period_ns``. It compares the block with the model, fails on an unknown
``pready`` at any access-phase edge and on an unknown ``pready``, ``pslverr`` or ``prdata``
at a transfer's end, and reads every register back after each power-up.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Runs
     - What
     - Bad input
   * - ``startup``, ratios 10:1, 12:1 and 8:1
     - seven power-ups in each run, in every order the Power-up paragraph allows, at the
       minimum of each rule (``presetn`` at six ``pclk`` edges with ``rst_n`` first and at
       two ``clk`` edges; ``rst_n`` just after R with ``presetn`` at one edge) and long;
       the later power-ups drive the APB inputs unknown before R, so that the request is
       undefined again
     - release 2.0.1: all three fail on its synthesized and final netlists (X symbols at
       cycles 22, 69 and 13,790), two on its RTL four-state (``pslverr`` or ``prdata``
       unknown at a transfer's end); two-state the fault cannot show
   * - ``release_phases``, ratios 10:1, 18:1, 16:1, 14:1, 12:1 and 8:1
     - a core reset released at every one of the 2 x ``pclk_half`` phases, with a write
       sampled at the first, second and third ``pclk`` edge after the core leaves reset,
       each read back
     - release 2.0.1 (RTL, Verilator and four-state): all six fail, "a write sampled at
       pclk edge m + 0 after the core reset ended with pslverr 0"
   * - ``snap_interval``, 10:1 and 12:1
     - ``SNAP_INTERVAL`` lowered from 3 to 1 in lock with the timer at 1,100 to 1,500; the
       snapshot's edge pinned by switch events at P to P + 3 and ``EVENTS`` bit 3, and the
       symbols compared every cycle
     - release 2.0.1: both fail (the taps go on adapting, symbol mismatch at cycles 3,380
       and 3,892)
   * - ``reset_overlap``, 10:1
     - 60 cases of a short core reset (1 to 5 edges) on a pending ``PILOT_AMP`` write or
       read with ``presetn`` low around the core's first edge out of reset, as a pulse
       that no ``pclk`` edge samples or one that edge S or S + 1 samples
     - the first version of the patch (review point P1): fails, "MISMATCH cycle 1330
       pslverr of the read of 000c: block 0, model 1"; release 2.0.1 passes, since it
       never had P1

On release 2.1 every run passes in Verilator (two-state, as the sign-off command runs it)
and four-state on the RTL and the synthesized netlist; the start-up runs pass four-state
on the final netlist too (``make eco2-startup``). In Verilator the twelve runs took about
70 s with the machine loaded, 0.8 to 5 s each.

``make eco2-bench-periods`` runs the locked testbench's eleven runs on the fixed RTL at
0.556, 0.625, 0.714, 0.833, 1.0 and 1.25 ns: 66 passed, 0 open, 0 failed. On release 1.1's
RTL (``make bench-periods``, R13a) the five listed runs stay open as before: 61 passed, 5
open, 0 failed.

Mutants of the fixed RTL (``--only mutants``, R13 function run and ``--seed 2``):

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Release 1.1
   * - default
     - 100% (own bench alone 100%)
     - 90% (90%)
     - 98, 100
     - 100%, 90%
   * - ``--seed 2``
     - 96.7%, 29 of 30 (90%)
     - 100%, 20 of 20 (95%)
     - 5
     - 93.3%, 100%

Neither draw put a mutant into the changed lines. Coverage of the fixed RTL: 100% of lines
and branches, by the locked bench alone.

Sign-off
--------

The three earlier releases were rebuilt and signed off in a clean clone of ``da0c7d0``
(R13a, ``make signoff-release``, ``make signoff-eco1`` and ``make signoff-aeq_1200``, 103
minutes), and the same clone, pulled to ``88b8cdb`` (changes to release 2.1's files and
notes only), built and signed off release 2.1 (R13b, ``make signoff-eco2
SIGNOFF_ARGS=--record``, 39 minutes). The release run R13c is ``signoff run
signoff/aeq_1200_eco2.toml -j 8 --release`` on that build at ``5f67d3a``, the commit
that holds R13b's record.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - R13a release 1.0
     - SIGNOFF PASS aeq, 30 passed; own checks pass
   * - R13a release 1.1
     - SIGNOFF PASS aeq_eco1, 31 passed; own checks pass; ``make bench-periods`` 61
       passed, 5 open (listed), 0 failed
   * - R13a releases 2.0 and 2.0.1
     - SIGNOFF PASS aeq_1200, 31 passed; own checks pass but the listed floorplan miss
       (exit 2)
   * - R13b release 2.1, ``--record``
     - SIGNOFF PASS aeq_1200_eco2, 30 passed (record written, 18 figures); own checks
       pass but the listed floorplan miss (exit 2): equivalence, scan shift, four-state
       reset check, view read-back (46 checks), ``EVENTS`` through the netlist view,
       start-up four-state 9 of 9, testbench at six periods 66 passed, 0 open
   * - R13c release 2.1, ``--release``
     - SIGNOFF PASS aeq_1200_eco2, 31 passed (record 20 of 20 within 2%, faults 4 of 4, the
       release-only view fault among them)

Hashes (sha256, first 16 digits) of the clean builds, each equal to the build in the
working copy:

.. list-table::
   :header-rows: 1

   * - Release
     - Synthesized netlist
     - Final netlist
     - GDS
   * - 1.0
     - a640f1a2232e9245
     - 462c7026fc25de2d
     - 3d52e923bd055726
   * - 1.1
     - (patched synthesis)
     - f6f44211dacff0e7
     - 4fd237e6d91492e7
   * - 2.0.1
     - 54e50b88801e5481
     - d851e0a6843c9fee
     - 0c2f73d95926689c
   * - 2.1
     - 180ea6cd8acb8e32
     - d1aac90b41e1024e
     - 160deb9773889023

Release 2.0.1's views are byte for byte those of R11 and R12. Release 2.1's LEF is
release 2.0.1's byte for byte; its Liberty files (SS bb41faafd7bf9e6c, FF a408d67c62386520),
SPEF (5ff8571f4d0e915f, one extraction for both corners), SDC views (func 6ac519eb48f53a2f,
shift 6f696acfbe82bf37) and netlist view (the final netlist) are new.

From R13c's report::

    PASS  frozen       5 of 5 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 269 of 31987 compare points rest on 20000 random cycles
    PASS  goals        8 of 8 items passed
    PASS  faults       4 of 4 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS aeq_1200_eco2: 31 passed; not applicable: antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0.1 (R12)
     - Release 2.1 (R13c)
   * - Setup slack, func at SS
     - +24.9 ps
     - +24.9 ps
   * - Setup slack, shift at SS
     - +86.9 ps
     - +86.1 ps
   * - Hold slack at SS and FF
     - +33.2 ps, +10.1 ps
     - +33.2 ps, +10.1 ps
   * - Clock insertion and skew (``check_clock``)
     - 253.3 ps, 25.8 ps
     - 253.3 ps, 25.8 ps
   * - Static IR drop
     - 0.95% (6.7 mV)
     - 0.95% (6.7 mV)
   * - Power in the sustained window
     - 48.4 mW
     - 48.4 mW
   * - Placed cells; SLVT
     - 59,265; 41
     - 59,292; 41
   * - Cells added, moved, removed, resized; nets rerouted
     -
     - 27, 0, 0, 0; 57 (goals 2,120, 0, 71)
   * - Bench time, eleven locked runs
     - 33.0 s (R12c)
     - 36.9 s
   * - Mutants, default draw (own bench alone)
     - 100%, 90%
     - 100%, 90%
   * - Floorplan check, starting utilization
     - 54.77% (listed)
     - 55.04% (listed)

What failed on the way
----------------------

- The first version of the patch (commit ``efe7945``, ECO of 23 cells) masked the request
  but let the start-up state leave for idle while ``presetn`` had not been seen high. The
  review found that a transfer pending across a short core reset and an APB reset pulse
  was then performed a second time (P1). The start-up state now waits, which took four
  more cells (commit ``3e9f970``); the locked testbench and ``make eco2-bench-periods``
  passed on both versions, and the new ``reset_overlap`` run fails on the first.
- The first start-up runs held ``rst_n`` low at one ``clk`` edge, which the first
  Power-up paragraph allowed; both netlists then kept the taps unknown (P6). The
  specification now asks for two edges, and the review's timing argument (P2) raised
  ``presetn``'s minimum from five to six ``pclk`` edges, or ``rst_n`` held until the front
  end's first edge in reset.
- ``make eco2-check-views`` failed at first on the ``presetn`` arc to ``clk`` that release
  2.1's Liberty views have by design. The read-back now asks for it when
  ``VIEWS_PRESETN_CORE`` is set, and on release 2.0.1's views, which lack it, it fails
  (``liberty pin presetn FAIL``, a fault case of the configuration).
- The floorplan check on the ECO's final database fails on the starting utilization
  (55.04%) and on one released cell in the south-east template SRAM's channel, which
  release 2.0.1's final database has too (its own check ran on the placed database). Both
  are listed; the ECO may not move a released cell.
- During the review, two scratch simulations without a watchdog wrote logs of 73 GB and
  50 GB and filled the disk; a bench run and a trial sign-off stopped. Both were run again
  with their output cut.
- R13c's output folder is R13b's, so R13b's report was replaced; its figures stand in
  ``runs/signoff.csv`` and in its log.

CI: ``.ci/run`` in a fresh clone of the release commit ``f7b692e``, with an empty ``HOME``
on an otherwise idle machine, took 13 min 37 s with 15 passed and 0 failed; the new step
``eco2_function`` (``signoff run signoff/aeq_1200_eco2.toml --only lock,design,bench``)
took 73 s.

Not run: capture patterns (ATPG) as before; the DRC deck on more than its default 46
windows; the model has no cycle-exact answer for ``reset_overlap`` and the crossing
transfers at the first ``pclk`` edges after a core reset, where the bench checks the
specification's outcome.
