R11: release 2.0, the 1.2 GHz grade
===================================

Release 2.0 is the speed grade ``aeq_1200`` of run record R10, built and signed off from a
clean checkout. Sign-off 1.6d, 8 threads.

Runs
----

* R11a: ``make signoff`` in a fresh clone of ``d9921ab`` with an empty build folder
  (146.6 minutes). It rebuilt release 1.0 and release 1.1 to their recorded bytes and
  built the grade, then signed off the three configurations with the project's own
  scripts on each.
* R11b: ``signoff run signoff/aeq_1200.toml -j 8 --record`` on that build, with the
  checkout at ``55cdd76`` (documents and make targets only since ``d9921ab``). It wrote the
  18 rows of ``aeq_1200`` into ``runs/signoff.csv`` (``0292bfe``) and left the rows of
  ``aeq`` and ``aeq_eco1`` as they were.
* R11c: ``signoff run signoff/aeq_1200.toml -j 8 --release`` at ``0292bfe`` on the same
  build.

Hashes of the clean build (sha256, first 16 digits):

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0
     - Release 1.1
     - Release 2.0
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

Release 1.0 and 1.1 equal R8 and R9. The grade's netlist and GDS equal those of the
build of R10c, from which the picture ``doc/aeq_1200_layout.png`` was drawn.

Results
-------

R11a::

    SIGNOFF PASS aeq: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS aeq_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF FAIL aeq_1200 (not signed off): 26 passed; failed: record; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels

The grade had no record before R11b, so ``record`` failed there as it must. R11b::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN aeq_1200 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, record

R11c, the release run::

    FAIL  bench        11 of 15 items passed, 1344 s
    FAIL  gatesim      14 of 22 items passed, 1668 s
    PASS  rtl          7 of 7 items passed, 2244 s
    PASS  faults       1 of 1 items passed, 13 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL aeq_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels

A release run takes no pending row, so the four testbench runs that cannot judge the
grade at 833 ps (and with them gatesim, coverage and mutants) fail it. Every other check
passed, the record among them. The grade is therefore not signed off; the cause is the
locked testbench's clock ratio, not a property of the grade (run record R10, R10b).

The own scripts passed on releases 1.0 and 1.1 (placed and routed checks, equivalence,
scan shift, four-state check, view read-back, and for 1.1 the ``EVENTS`` read through the
netlist view). On the grade they passed but for one item::

    check_floorplan: utilization FAIL (54.77% at the start, at most 54.5%)
    check_floorplan: scan chains PASS (lengths 1400 1400 1401 1400 1401 1400 1401 90, 0 flops off the chains, )
    check_fanout: 9803 clk registers, largest load count 24, limit 24
    check_clock: 9811 sinks at SS, insertion 253.3 ps at u_tap_ctrl.u_snapshot_0.u_macro/clk (limit 350)
    check_clock: skew 25.8 ps, from 207.8 ps at u_adapt.u_lock.symbol_x_q_held[5]$_DFF_P_/CLK to 233.6 ps at u_tap_ctrl.u_snapshot_0.u_macro/clk (limit 80)
    check_vt: 41 of 59265 cells are SLVT (0.07%, limit 25%)
    equivalence: PASS
    SCAN PASS
    XCHECK PASS (RTL and synthesized netlist)
    EVENTS VIEW PASS
    check_views: PASS (46 checks)
    resets: BENCH PASS
    restore_apb_reset: BENCH PASS
    contention: BENCH PASS
    events: BENCH PASS

The last four are ``make aeq_1200-apb-runs``: the four runs of the release 1.1 testbench
that cannot judge the grade at 833 ps, on the grade's final netlist at 1 ns from a random
two-state start. With ``GRADE_APB_NETLIST=build/flow/final.v`` (release 1.0, which has no
``EVENTS``) the ``events`` run fails at its first ``EVENTS`` access (``EVENTS access ended
with pslverr 1``), so the stand-in is seen to fail on a bad netlist.

Before and after
----------------

Release 1.1 at 1.0 GHz (R11a, the same figures as R9b) against the grade at 1.2 GHz
(R11b and R11c). Slack is the sign-off command's, at each mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.0 GHz
     - Release 2.0 at 1.2 GHz
   * - Setup WNS, ``func``, SS / FF
     - +48.1 / +276.3 ps
     - +24.9 / +131.4 ps
   * - Setup WNS, ``shift``, SS / FF
     - +236.8 / +476.0 ps
     - +86.9 / +389.7 ps
   * - Setup TNS, every mode and corner
     - 0
     - 0
   * - Hold WNS, SS / FF (both modes)
     - +32.1 / +11.2 ps
     - +33.2 / +10.1 ps
   * - SLVT share (``check_vt``)
     - 0%
     - 0.07% (41 of 59,265)
   * - Placed cells, synthesized cells
     - 57,611, 49,597 without copies
     - 59,265, 53,666
   * - Cell area, utilization of the core
     - 9,043.4 um2, 57.0%
     - 9,222.2 um2, 58.0%
   * - Starting utilization (``check_floorplan``)
     - 53.92% (release 1.0's netlist)
     - 54.77%
   * - Clock insertion, skew (``check_clock``, with the SRAM pins)
     - 245.0 ps, 27.4 ps
     - 253.3 ps, 25.8 ps
   * - Power, sustained window
     - 40.9 mW
     - 48.4 mW
   * - SRAMs in it (Liberty and the specification's 3.8 mW)
     - 15.1 mW (37%)
     - 17.2 mW (36%)
   * - Total with the specification's SRAM figures alone
     - 29.6 mW
     - 35.0 mW
   * - Clock tree power, leakage
     - 4.6 mW, 0.58 mW
     - 5.4 mW, 0.58 mW
   * - Static drop
     - 0.83% (5.8 mV)
     - 0.95% (6.7 mV)
   * - Wire length, vias
     - 375,876 um, 554,142
     - 394,246 um, 576,003
   * - rtl check, points on random cycles
     - 257 of 31,909
     - 272 of 31,981

Worst setup path of each unit at SS in ``func`` by the flow's own timing
(``scripts/timing_groups.tcl``; release 1.1 with its 1 ns constraints, the grade with
its own):

.. list-table::
   :header-rows: 1

   * - Unit
     - Release 1.1 at 1.0 GHz (ps)
     - Release 2.0 at 1.2 GHz (ps)
     - Release 2.0 path
   * - error units
     - +50.6
     - +18.0
     - ``u_error_y.e1_symbol_i[1]_copy1`` to ``e2_product_high_i[13]``
   * - lock detector
     - +42.7
     - +24.9
     - ``u_lock.empty[2]_copy2`` to ``u_lock.lock``
   * - gradient
     - +58.5
     - +25.2
     - ``g_fir[2].g_tap[3].g_part[0].g1_carry[3]`` to ``g2_round_up``
   * - tap bank
     - +46.7
     - +29.7
     - ``g_fir[1].g_tap[4].g_part[0].g2_value[0]`` to ``g_part[18].tap[11]_copy1``
   * - filter
     - +49.2
     - +36.5
     - a tap product row to the sum tree of output 1
   * - delay line
     - +147.9
     - +34.8
     - ``sample_valid`` to ``g_copy[0].sample[2][0][3]``
   * - tap-reset controller
     - +147.2
     - +28.6
     - ``switch_path`` to ``u_tap_ctrl.current_path``
   * - schedule
     - +148.3
     - +88.3
     - ``u_schedule.entry[1]`` to ``block_count[9]``
   * - pilot reader, register file
     - over +200
     - +44.7, +73.2
     - ``frame_start`` to ``frame_start_input``; the APB read crossing

Constraints
-----------

The grade's SDC differs from release 1.0's in three lines, the period and the two bounds
derived from it. The scan port budgets (40% of the period) follow the period in the
same text, and the shift mode's file is unchanged::

    $ diff constraints/func.sdc constraints/aeq_1200/func.sdc
    2c2
    < create_clock -name clk -period 1000 [get_ports clk]
    > create_clock -name clk -period 833 [get_ports clk]
    $ diff constraints/aeq.sdc constraints/aeq_1200/aeq.sdc
    47c47
    < set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    > set_max_delay 416.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
    52,53c52,53
    < set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    < set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    > set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    > set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]

No uncertainty, derate, port budget, exception or limit is eased; both bounds are tighter.

Views
-----

The grade's LEF abstract equals release 1.1's in outline, pins and layers. The only
difference is its obstruction, which adds the SLVT implant layers::

    $ diff build/eco1/views/aeq.lef build/aeq_1200/views/aeq.lef
    1597a1598,1601
    >     LAYER SLVTN ;
    >      RECT  0 0 180.144 112.59 ;
    >     LAYER SLVTP ;
    >      RECT  0 0 180.144 112.59 ;

``make aeq_1200-check-views`` read the grade's views back against its budgets (46
checks): symbols 306.7 to 357.2 ps clock-to-output at SS with 191.7 ps to spare, samples
31.7 ps (``sample_valid``), framer inputs 22.3 ps (``switch_path``), ``clk`` insertion
195.9 to 234.7 ps at SS.

RTL, testbench and mutants
--------------------------

The grade's RTL, model and testbench are release 1.1's patched sources, file for file
(``diff -r build/eco1/src/rtl build/aeq_1200/src/rtl`` and the same for ``model`` and
``tb`` print nothing). The grade's patch set changes only the clock period in
``design.json``, so no register moves between stages and no ``[[retimed]]`` entry is
needed. The equivalence proof holds the grade's final netlist against that RTL.

Seven of the eleven runs of the locked testbench pass at 0.833 ns on the RTL and both
netlists, with filter latency 5, update latency 13 and one symbol a cycle. The other four
cannot judge any design at that period (run record R10, R10b), and are listed. Coverage
and mutants therefore run in release 1.1's configuration on the same RTL at 1 ns: in R11a
coverage was 100% of lines and branches and the mutants 100% and 90%, with the
survivors' testbench as an extra bench.

The survivors' testbench (``tb/aeq_survivors_tb.sv``) was run against both draws on
release 1.1's sources with a scratch copy of its configuration. The default draw stayed
at 100% and 90% (survivors 98 and 100), and the ``--seed 2`` draw went from 90% and 95%
(survivors 5, 15, 17 and 108) to 93.3% and 100% (survivors 5 and 17):

.. list-table::
   :header-rows: 1

   * - Draw, mutant
     - Place and change
     - Outcome
   * - seed 2, 15
     - ``aeq_lock.sv``, ``error_sum[0]`` inverted
     - fails ``lock_threshold``: with zero samples each pilot's error power is exactly
       known, and LOCK_ERR at the mean and one below it decides lock
   * - seed 2, 108
     - ``aeq_apb.sv``, the pending-state test taken as idle
     - fails ``pending_reset``: a core reset swept past the first transfer after an APB
       reset must end it with ``pslverr`` 1 and ``prdata`` 0
   * - seed 2, 5
     - ``aeq_tap_ctrl.sv``, ``switch_event`` stuck at 0 in the clear of the upper word
       select only
     - survives: the stale select can only matter to a snapshot 3 to 11 edges after an
       aborted one, which follows a switch to a path with no stored set, and the
       centre-spike default has bits 16 to 31 set only in word 1. ``snapshot_after_abort``
       passes with it and fails with the same fault on bits 48 to 63.
   * - seed 2, 17
     - ``aeq.sv``, the schedule's reset replica stuck at 0
     - survives: the restart at the first edge out of reset clears the same counters,
       entry and restart mask, and the old select tags leave within 3 edges without an
       update or a counted block
   * - default, 98 and 100
     - ``aeq_tap_ctrl.sv`` and ``aeq_pilot.sv`` read-return flags
     - survive, as argued in ``model/readings.rst``

What failed on the way
----------------------

* The first layout moved 161 pins (R10b), since the pin placer placed them anew; the
  grade now copies release 1.0's pins.
* Setup repair with SLVT first put 3,461 SLVT cells on the block, mostly on paths that
  met; it now changes failing paths alone, and 41 remain (R10c).
* Four runs of the locked testbench fail at 0.833 ns for the testbench's own clock ratio;
  listed.
* The fault cases of the own checks lacked their files in the sign-off command's copies
  once the project passed 3 GB; they now name them.
* A make target of the grade's checks, started while its sources were out of date,
  rebuilt them in two processes at once and left a copy of the unpatched sources, which
  was found and rebuilt before any result was taken from it.

Not checked
-----------

* The DRC deck ran on its default draw of 46 of the die's 228 windows.
* The ECO stage's repair order (setup, then hold) was not run on a violating database
  (design review G4).
* The design's ``flow.sdc`` entry in the grade's ``design.json`` still names the release's
  functional SDC, which the command notes; it judges the grade by its ``[[mode]]`` files.
