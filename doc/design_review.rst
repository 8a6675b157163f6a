Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and
the plan. Each finding below names the failing case, its severity, the fix that is now in
the plan and the specification (or the reason for none), and the test or run that covers
it. A second set of cases (S1 to S4) was found later by reading the plan, and a third
(C1 to C4) by reading the signed-off block before its release. No requirement was eased.
The last column names the check as it stands today.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - One input register feeding taps 0 and 1 of both halves, both delay-line copies and
       both regressor queues has about 32 loads.
     - moderate
     - Two input registers, north and south, both at the west pins.
     - Fan-out check after global placement (``scripts/check_fanout.tcl``).
   * - O2
     - Writing every symbol's error into the replicas makes the 112 gradient multipliers
       toggle every cycle.
     - moderate
     - The replicas load only the selected symbol's error. The lock detector keeps its
       own error register.
     - Toggle counts in the workload's activity, and the power figure of sign-off.
   * - O3
     - Counted from the oldest sample, the filter latency at ``TAPS`` = 9 is 9, over the
       limit of 8.
     - moderate
     - The filter latency runs to the first output that a sample affects (5). The update
       latency is taken at the oldest sample (14 at 7 taps, 15 at 9).
     - Workload run, ``FIGURE filter_latency_cycles`` and ``update_latency_cycles``.
   * - O4
     - A latency printed as a constant is not a measurement.
     - moderate
     - The testbench perturbs one sample, or suppresses one update in a second model
       copy, and finds the first output that differs.
     - Workload run. A mutant that adds a cycle to the gradient must raise the figure.
   * - O5
     - The macro's read data is unknown after an idle cycle, so a pilot word used
       straight from the macro fails only on the netlist.
     - moderate
     - Our macro model reads as the macro does, and every word read is held in a register.
     - Gate-level simulation in sign-off (``gatesim``) with the macro model.
   * - O6
     - With the sample Booth-recoded, an error bit reaches 168 selector pins.
     - moderate
     - Seven error replicas per bit at 7 taps (nine at 9). The step exponent has its own
       replicas where the shift sits in the tap slices.
     - Fan-out check after global placement.
   * - O7
     - With a fixed newest sample the centre tap takes the later sample of a pair at 5
       and 9 taps.
     - moderate
     - The window is anchored so that the centre tap always takes an earlier sample.
     - Reference model and RTL with the centre-spike default: the output is 4 times the
       centre sample.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - A one-cycle APB reset during a held access lets its late acknowledge complete the
       next, unperformed write.
     - serious
     - The core drops a waiting access whose request has fallen and clears the
       acknowledge within three cycles. The front end's acknowledge synchroniser resets
       to 1.
     - Bench run ``restore_apb_reset``: restore running, APB read of that SRAM, one-cycle
       ``presetn`` pulse, then a write and its read-back in the first cycle after.
   * - L2
     - A short core reset between two ``pclk`` edges leaves a request that neither side
       answers, and ``pready`` never rises.
     - serious
     - A request still high and unanswered when the core leaves reset gets an error
       acknowledge and is not performed again.
     - Bench run ``reset_during_write``: ``rst_n`` pulses of 2 to 20 cycles during template
       writes, swept across one ``pclk`` period, with a watchdog on ``pready``.
   * - L3
     - After a switch to a longer fiber the old frame phase pulls the restored taps
       towards zero.
     - serious
     - A switch clears the pilot alignment. Training waits for ``ALIGN_FRAMES`` new marks.
     - Bench run ``frame_shift``: frame moved by 980 symbols, ``frame_start`` at the old
       phase for two frames, the taps equal to the restored set until realignment.
   * - L4
     - After a core reset on path 1 the current path was 0, so the taps were stored as
       path 0's set.
     - moderate
     - ``switch_path`` is a level, read when the core reset ends and at every switch.
     - Bench run ``switch``: reset on path 1, snapshot, switch away and back.
   * - L5
     - The ``pclk`` chain cannot be balanced with the seven ``clk`` chains.
     - moderate
     - The 10% balance applies to the seven ``clk`` chains.
     - Floorplan and scan check in CI (chain lengths), and the scan shift simulation
       (``make scan-sim``).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The locked cell ceiling of 100,000 allows 150,000 cells, and the limits hold no
       clock insertion or skew goal.
     - serious
     - None in the limits. ``TAPS`` is set from the trial count to come nearest 50,000.
       Our own script measures insertion and skew over every sink.
     - Cell count for each ``TAPS`` tried, in the run records. The insertion and skew
       script after the clock tree (``scripts/check_clock.tcl``).
   * - B2
     - Reducing 28 carry-save rows in one stage takes 720 to 840 ps plus wire.
     - serious
     - The reduction is spread over F1 to F3.
     - Placed timing at SS, paths into the F2 and F3 registers (run records).
   * - B3
     - A trunk of our own leaves gated branches unbalanced and puts insertion at 365 to
       450 ps.
     - serious
     - A root buffer at the pin and the tree builder below it, clock RC on M5 and M6,
       clock gates at leaf level, macro clock pins facing the die middle.
     - Insertion and skew script at SS after the tree (``scripts/check_clock.tcl``).
   * - B4
     - 8,000 scan flip-flops take 2,900 um2, so a 155 x 97 um outline starts at 61%.
     - moderate
     - The outline is sized from the trial netlist with scan flip-flops.
     - Trial synthesis area and the utilization check in CI.
   * - B5
     - The same scan balance fault as L5.
     - moderate
     - As L5.
     - As L5.

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - A training entry counted in all blocks can expire before the pilots realign after
       a switch, so the equalizer enters blind mode untrained.
     - serious
     - Blocks count only when they give an update, so a training entry counts pilot
       blocks alone and waits while the pilots are not aligned.
     - Bench run ``gaps``: a training entry counted after a switch, with the next mark far behind it.
   * - S2
     - Lock left over from the old path lets an automatic snapshot save untrained taps as
       the new path's set.
     - serious
     - Every restart clears lock, its sums and the snapshot timer. Lock needs a whole
       window of errors taken since the restart.
     - Bench run ``gaps``: lock on one path, then a switch, with automatic snapshots on.
   * - S3
     - On a dead fiber the blind error vanishes with the signal, so the detector reports
       lock and snapshots save noise-amplifying taps.
     - serious
     - Lock also needs the mean output power within ``PWR_MIN`` to ``PWR_MAX``, and an
       automatic snapshot is marked only if lock still holds at its end.
     - Bench run ``gaps``: noise alone after lock.
   * - S4
     - The meaning of ``frame_start`` in a cycle without a valid pair is open, and an
       offset in cycles shifts with the gaps.
     - moderate
     - ``frame_start`` marks the next captured pair, and the offset counts captured
       symbols.
     - Bench run ``gaps``.

Closure at the frozen outline
-----------------------------

These cases were found by reading what had been signed off in run R6, before the release.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The floorplan derived the die from the synthesized cell area on every run, so any
       netlist change (an ECO, a synthesis option, a tool update) moved the die and every
       pin of a footprint that the chip has reserved.
     - serious
     - The floorplan places the frozen die (180.144 x 112.590 um) and core (177.984 x
       110.430 um) and prints the utilization that results.
     - ``check_floorplan`` (outline, core, starting utilization at most 54.5%), its fault
       case ``floorplan_die``, the sign-off goal on the die area, run R7.
   * - C2
     - Run R5 failed the sign-off ``rtl`` check with 545 RTL and 1,799 netlist registers
       unpaired, and R6 passed three commits later, so a rebuild of the same commit might
       not repeat its verdict.
     - serious
     - Two clean builds at 8 threads gave equal netlists, DEF, SPEF and views. The GDS
       differed only in its write times and is now written without them. Why R5 did not
       pair is not known.
     - Run R7 (hash comparison, then a recorded sign-off on the rebuild).
   * - C3
     - The two surviving mutants sit on the SRAM read-return paths (the reset of the
       snapshot read return, the load enable of the template read data), and no test met
       those paths at the cycles where a fault would show.
     - moderate
     - Directed cases in the runs ``restore_apb_reset`` and ``contention``: a switch event
       and, separately, a core reset at each edge from P - 2 to P + 6 of a snapshot read;
       a template read and a template write one edge before, at and after a pilot fetch;
       a snapshot read against an automatic snapshot and against a restore. Each case
       fails its run when a targeted edge is never met. The outcomes are in the
       specification (SRAM accesses, Resets).
     - Bench; the mutant check still leaves the two survivors, argued in the testbench
       notes with the cases that were run against them.
   * - C4
     - The bench took 26 to 32 s of the 40 s that the sign-off command allows for all runs
       together on an idle machine. The mutant and gate-level checks repeat it under load,
       and a time-out is a failure.
     - moderate
     - One clock process with the ``pclk`` edges on falling ``clk`` edges, shorter waits,
       and samples stopped where no check needs them, with every run, case and check
       kept.
     - Bench check figure ``rtl_simulation_s``: 21.3 to 22.1 s idle, 27.4 s on a busy
       machine.

Release 1.1 register
--------------------

We worked the ``EVENTS`` register of release 1.1 edge by edge through its specification
(Interface and behaviour, sections Events and Switch events and restores) and through the
ECO's RTL patch. Both findings were checked in a directed simulation of the patched RTL at
``TAPS`` = 5 (W = 12), with lock forced to 1 before the first event. That simulation is not
part of the bench, and the events run of the patched bench was not run for this review.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A restore starts at E0 while lock is 1, and a second event is captured at
       E0' = R - 1. The old sequence still sets ``restart_switch`` from its last word, so
       the schedule restarts and lock falls at E0' + 1, and bit 0 is set at E0' + 2. The
       specification and the reference model let the new sequence replace the old one, so
       lock falls at R' and bit 0 is set at R' + 1. In the directed simulation E0 = 622,
       E0' = 637, lock fell at 638 and bit 0 was set at 639, against R' = 653 with the
       second path stored. Back-to-back events on a path without a set (E0' = E0 + 1 =
       R - 1) give the same restart one edge early. ``STATUS`` bits 0 and 10:8 show it in
       release 1.0 as well.
     - moderate
     - The specification now states the released behaviour: a sequence replaced at
       E0' = R - 1 still restarts the schedule and clears lock at its R, and the new one
       restarts them again at R'. The RTL keeps it, because the ECO changes no register
       but ``EVENTS``, and the reference model of release 1.1 follows the text. Masking
       the old restart with the new capture (``restart_switch && !switch_event_input``)
       was the other fix, left for a later RTL release.
     - Events run of the patched bench: lock at 1, a restore replaced at R - 1 by a
       switch to a path without a set, and back-to-back switches (no set, then a
       restore), with ``STATUS`` read at R + 1 and ``EVENTS`` after R' + 1. A variant of
       the RTL that masks the old restart fails it.
   * - E2
     - The specification gives no edges for ``STATUS`` bits 2 and 3, while Events defines
       a running sequence as E0 <= P < R and a running snapshot as S <= P < C. Taken as
       standing before P, a ``STATUS`` read performed at P = E0 + 1 would show bit 2 at 1.
       The RTL and the model show bit 2 for reads performed at E0 + 2 to R and bit 3 for
       S + 1 to C, so a testbench written from the text cannot check either bit at its
       edges.
     - minor
     - The specification states those edges as the RTL has them. A read performed at
       E0 + 1 then shows the state before the switch in every field, as ``EVENTS`` bit 1
       and the current path already do.
     - Events run of the patched bench: ``STATUS`` reads performed at E0 + 1, E0 + 2, R
       and R + 1 of a restore (bit 2 reads 0, 1, 1, 0), and at S, S + 1, C and C + 1 of a
       snapshot (bit 3 reads 0, 1, 1, 0).
   * - E3
     - After the APB reset the two rules on the request's rise disagree. Take an
       ``EVENTS`` clearing write set up at the first ``pclk`` edge m out of the APB reset,
       with a second APB reset in effect at m + 2. The crossing rule (acknowledge 0 at
       m - 2) lets the request rise at m, so the write is copied and clears. The Resets
       section (the acknowledge synchroniser resets to 1) lets it rise only at m + 2, so
       the write has no effect. The RTL and the model do the second.
     - minor
     - The crossing rule now counts an edge in the APB reset as acknowledge 1.
     - Events run of the patched bench, APB reset cases.
   * - E4
     - Two set edges cannot be seen at the ports: bit 0 after a ``CTRL.RESTART`` write
       performed at P (set at P + 2) and bit 3 after a dropped ``CTRL.SNAPSHOT`` write
       (set at P + 1). A read would have to be performed within two edges of the write,
       and a transfer takes about 50 ``clk`` cycles. An RTL that set bit 0 one edge early
       passed every run of the bench.
     - minor
     - None in the RTL, since the ports cannot show the edge. The equivalence proof of
       the ECO's netlist against the patched RTL holds the implemented edge, and the
       testbench notes list the case.
     - Equivalence (R9). The bench checks both bits only at a later read.

The other cases showed no fault in the patch or the text: the set edge of every bit and
cause (including snapshot requests at E0 - 1, E0, E0 + 1, R - 1, R, S, C - 1 and C, and
second events at E0 + 1, E0 + 2, R - 1 and R for bit 2), reads and clearing writes at the
edge of a set, writes of 0 and to bits 31:4, two causes at one edge, both resets alone
(lock falling at the first edge in reset, a ``switch_event`` at the first edge out of it,
writes cut off or already copied, the first read afterwards), reads and writes of 0x024,
the reset replica that clears the register, the lock timing of the detector and the
fan-out of the signals that the patch taps.

Speed grade aeq_1200
--------------------

We worked the plan's section on the 1.2 GHz grade through concrete cases: the budgets at
833 ps stage by stage, the APB crossing and reset bounds, the symbol output budget in the
chip's terms, hold at FF with SLVT cells, the SLVT share, and power and drop at the higher
clock. The figures come from the starting-point report on release 1.1 (run R10a), the
grade's first layout and its views (R10b), and read-only timing queries on both netlists
with their extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The plan said that the delay line does not fail. At the start the path from the
       ``sample_valid`` pin to ``u_delay_line.g_copy[1].sample[2][4][4]`` takes 362.4 ps
       through nets of 32, 13 and 12 loads against the 403 ps inside (833 - 400 - 30), so
       25 endpoints fail by up to 19.1 ps. The report's stage pattern missed the
       ``g_copy`` registers and counted them as control. The path is fan-out bound,
       against the plan's reason for keeping the register copies.
     - moderate
     - The report's pattern now names ``g_copy``, and the plan lists the S group with its
       budget. Synthesis for 833 ps rebuilds the pin's tree.
     - R10a report rerun; the grade keeps 34.8 ps there (R10c), and the samples keep 31.7
       ps by the views' rule (``make aeq_1200-check-views``).
   * - G2
     - The plan quoted release 1.1's view (346 ps clock-to-output) and said the balance
       was as at 1 GHz. With the grade's SS view (clock-to-output up to 356.1 ps on the
       first layout), carrier recovery clocked at the edge on the block's ``clk`` pin gets
       833 - 30 - 356.1 = 446.9 ps, 3.1 ps short of its 450 ps. At 1 GHz the same case
       kept 623.8 ps, so the balance was never binding before.
     - moderate
     - The plan and the integration notes give the grade's view figures and state that
       the chip must clock carrier recovery with the block's insertion.
     - ``make aeq_1200-check-views`` (R10c: 306.7 to 357.2 ps, 191.7 ps to spare with the
       insertion).
   * - G3
     - The plan said that SLVT goes only on failing paths. On the first layout the tree
       stage started with 45 failing endpoints (WNS -11.4 ps) and resized 11,047 cells,
       3,006 of them to SLVT, most on paths that met. Lifting the SLVT bar also lifted it
       on the sizes that the flow bars in every flavour: 3,263 of the 3,461 SLVT cells
       were such sizes. Hold repair then added 3,133 buffers.
     - moderate
     - Setup repair with SLVT changes the cells of failing paths alone, and the barred
       sizes and flip-flops stay barred in SLVT.
     - R10c: 41 SLVT cells of 59,265 (``check_vt``).
   * - G4
     - In the ECO stage, hold repair ran before the SLVT setup repair and nothing repaired
       hold afterwards, so a swap to SLVT could take the hold margin at FF, and the stage
       would then fail instead of repairing it. Not seen in a run, since the grade's ECO
       stage found nothing to do.
     - moderate
     - The ECO stage repairs setup first and hold last, with its margin of 5 ps stated in
       the plan.
     - Not run on a violating database; the grade's routed database had no violation.
   * - G5
     - The plan said that E3 keeps over 100 ps, which is false at the start (E3 fails by
       12.6 ps) and true on the first layout only. It offered G2 to T as a move, but T is
       the worst group at the start and keeps only 45.6 ps on the first layout.
     - minor
     - The plan quotes the first layout's margins (E3 81.5 ps, F4 134.2 ps on R10c) and
       drops the move into T.
     - Stage report of the grade's final database (``make aeq_1200-timing``).
   * - G6
     - The plan said every one of the 20 worst paths is limited by depth and gave about
       690 ps of logic a stage. Three are not (F2 with 7 and 14 cells through loaded
       carry-save rows, E2 with 19 loads), and on F2's rows an SDFHx1 into full adders
       gives 99.6 ps clock-to-output and 32.6 ps setup, which leaves 648 ps. F2, G1, E3
       and control were in no step of the plan.
     - minor
     - The plan gives 648 to 708 ps and names every failing group in a step.
     - The same stage report.

The other cases showed no fault. The lock path at the start leaves 707.5 ps for logic
(833 - 30 - 16.6 setup - 69.2 clock-to-output - 9.7 ps of skew after the credit). On the
APB crossing the request and the held data launch at one ``pclk`` edge and are copied two
``clk`` edges after the request reaches its synchronizer, so the data have up to 1,666 ps
and the 833 ps bound keeps half of that; nothing is eased against release 1.0. The reset
bound of 416.5 ps applies to ``presetn`` as well, whose synchronizer runs on ``pclk``,
which is tighter than needed and passes. Hold at FF was +10.5 ps in the sign-off run of
the first layout, on a ``scan_in[5]`` path with no SLVT cell. The SLVT share was 5.8% on
the first layout. Power in that run was 48.0 mW, with 17.2 mW in the SRAMs (36%), against
the plan's 48 mW, and the drop 0.95% of the rail against about 1.0%. The tree gave 215.2
to 236.4 ps at the registers and 252.6 ps at template SRAM X.

Testbench at any clock ratio (release 2.0.1)
--------------------------------------------

The top-level testbench makes ``pclk`` 2 x round(5 / period) ``clk`` periods, but release
1.1's version placed its transfers, resets and events by numbers of the 10:1 ratio, so
four of its runs could not judge the grade at 0.833 ns. The change derives those counts
from the ratio that the bench generates (commit 2883d14). A reviewer who wrote none of it
read the diff against release 1.1 (62dbc23) and the unchanged rest of both bench files,
worked each formula at 10:1 and at other ratios, and ran the bench at 0.556, 0.625, 0.714,
0.833, 1.0 and 1.25 ns. Probes of the RTL, the model and the netlists placed the failures
that remained at other ratios. T1 to T3 are points of the released design and its
specification, T4 to T14 points of the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - T1
     - Start-up. The specification gives no order or length for the two resets at
       power-up. The front end's ``request`` has no reset before its first edge in reset
       (the fifth ``pclk`` rising edge after ``presetn`` falls), and the core's request
       synchronizer has none. If the core leaves reset before that request has crossed,
       it decides on an undefined level: in silicon a phantom request at the first edge
       out of reset gets an error acknowledge, and at the edges after it one would be
       performed with the unreset held address and data. The bench releases ``rst_n`` 12
       ``clk`` periods after ``presetn``, which at 10:1 puts the core's decision one edge
       before the request is known. Four-state, the RTL hides it (``if`` on X takes the
       else arm), and a netlist holds X in the core's ``acknowledge`` for good, which is
       the X on ``pready``/``pslverr`` that four-state netlist runs of the bench show at
       1.0 ns. With the same 12-cycle gap at 0.833 ns the core's first idle edges see the
       undefined request, and the events run reads X from ``EVENTS``.
     - moderate
     - Fixed in release 2.1 (Release 2.1 fixes below). In release 2.0.1: the order is one the
       specification allows, so the point is the design's and the specification's, and it
       stays open in this release (no RTL change). The
       integration notes now ask that ``rst_n`` be held low until ``presetn`` has been
       low at five ``pclk`` rising edges. The bench keeps release 1.1's relation at every
       ratio (``rst_n`` 3 ``pclk_half`` - 3 periods after ``presetn``). Four-state on the
       1.1 netlist, ``rst_n`` one ``clk`` period later, ``presetn`` held for six ``pclk``
       periods, or ``rst_n`` released first but after the front end's first edge in reset
       gave known values; ``rst_n`` released first and early, or both together, did not.
     - Four-state runs of the bench on the 1.1 netlist at 1.0 ns (not part of any
       sign-off check, which starts netlists from random states); the RTL runs at 0.833
       ns with the 12-cycle gap.
   * - T2
     - The core's reset state that crosses to the front end (``core_in_reset``) is a leaf
       of the reset tree in parallel with the replicas, so it rises one ``clk`` edge
       before the core is in reset and falls one edge early. A ``pclk`` edge in that half
       period sees a reset that the specification ("in reset at every edge E such that
       ``rst_n`` was 0 at edge E - 4") does not have yet: at 0.714 ns a read performed
       after a 6-cycle core reset ended with ``pslverr`` 1 (resets run), at 1.25 ns the
       read after a cut-off write was performed 8 edges before the model's (resets), and
       a template write met by a reset two edges later ended with ``pslverr`` 1
       (reset_during_write). A write so reported has taken effect.
     - moderate
     - Fixed in release 2.1 (Release 2.1 fixes below). In release 2.0.1 not fixed (no RTL change). One
       flip-flop, taken from the control group's replica, puts it on the specification's
       edge; with that change all runs
       pass at every period tried. Listed in ``signoff/pending`` under
       ``bench_periods``.
     - ``make bench-periods``: 0.714 ns resets, 1.25 ns resets and reset_during_write
       fail.
   * - T3
     - The snapshot timer requests at ``timer == SNAP_INTERVAL x 1024 - 1``. A write that
       lowers ``SNAP_INTERVAL`` in lock while the timer stands at or past the new count
       gives no automatic snapshot until the 18-bit timer wraps, about 262,000 cycles in
       lock later. The specification ("a snapshot starts when the lock detector has
       reported lock for ``SNAP_INTERVAL`` x 1024 cycles in a row"; a value written is
       used from the next edge) and the model start one at the next edge. In the
       contention run at 0.714 ns the interval went from 2 to 1 with the timer at 1,113,
       and the taps went on updating where the model froze them.
     - moderate
     - Fixed in release 2.1 (Release 2.1 fixes below). In release 2.0.1 not fixed (no RTL change). A
       compare of at least the count in place of the equality clears it. The integration
       notes state it.
     - ``make bench-periods``: 0.625 and 0.714 ns contention fail.
   * - T4
     - lock_switch set up its ``STATUS`` read at the next ``pclk`` falling edge after the
       event, so the core performed it between E0 + 9 and E0 + 18 at 10:1 (E0 + 15 and
       E0 + 16 with seed 1) and up to E0 + 23 at 0.714 ns, after the restore's end at
       E0 + 4 + ``words``, where the restart has cleared lock anyway: the check passed
       whatever the block did.
     - high
     - The read is set up at the last ``pclk`` falling edge from which it is performed
       by the restore's end, found from the lock count 16 edges ahead, with a phase step
       that keeps it after E0. The run fails if the read falls outside the restore. At
       1.0 ns the log is unchanged.
     - lock_switch at all six periods; before the placement moved to the earlier count,
       the new check failed at 0.556 ns.
   * - T5
     - The events run waited for a lock count of 40 before writing the power floor. The
       write takes up to seven ``pclk`` periods, so at 9 ``clk`` periods to a half
       ``pclk`` period the decision edge came too soon to place the read against it.
     - medium
     - The wait ends when 4 x (64 - count) reaches 7 ``pclk`` periods plus the placement
       lead plus 6 edges, which is a count of 40 at 10:1.
     - events at 0.556 ns (failed before, passes).
   * - T6
     - The events run's clearing write cut off by a core reset: the reset (4 edges, from
       the setup edge + 6) covered the performing edge only up to 6 ``clk`` periods in
       half a ``pclk`` period; at 7 the write met the first edge out of reset and at 9 it
       was performed.
     - medium
     - The reset starts ``transfer_latency`` - 8 edges later where that is positive, so
       it covers the performing edge at every ratio.
     - events at 0.556 to 1.25 ns.
   * - T7
     - reset_during_write swept its resets from the setup edge, so the sweep covered P - 2
       to P + 7 at 10:1 but lost P - 2 at 1.25 ns.
     - medium
     - The sweep starts from P - 2 at every ratio. It then shows T2 at 1.25 ns.
     - reset_during_write at 1.25 ns (fails on T2, listed).
   * - T8
     - The resets run's comment said the core reset is released at every phase of
       ``pclk``. The release falls 24 + phase + phase mod 3 periods after a ``pclk``
       falling edge, which at 10:1 misses one phase and takes another twice.
     - medium
     - Comment corrected. The sweep itself is release 1.1's: changing it would change the
       released runs at 1.0 ns. Listed.
     - none
   * - T9
     - The comment of the restart against an automatic snapshot gave S + 1 to S + 11;
       S itself is reachable.
     - low
     - Comment corrected.
     - none
   * - T10
     - The start-up comment placed the core's first edge out of reset one edge before
       the request is known, which the arithmetic does not bear out.
     - low
     - The comment now states only what the gap keeps: the same ``clk`` edge after the
       front end's first edge in reset at every ratio.
     - none
   * - T11
     - The clock process's comment said every count below comes from ``pclk_half``,
       while T4, T7 and T8 did not.
     - low
     - Rewritten after T4 and T7.
     - none
   * - T12
     - Fixed leads in the events run (40, 50 and 60 edges, ``wait_for_timer(60)``) hold
       while 3 ``pclk_half`` + 3 is 40 or less, up to 12 ``clk`` periods in half a
       ``pclk`` period.
     - low
     - Not changed; beyond that ``transfer_at`` fails with "set up too late".
     - none
   * - T13
     - The README and the pending rows of the grade still described the testbench of
       release 1.1.
     - low
     - Rewritten with release 2.0.1.
     - none
   * - T14
     - The model ends a transfer with an error as soon as it sees the core reset at the
       setup edge, where the block goes to its pending state and looks again at the
       next ``pclk`` edge. No run reaches the case.
     - low
     - Listed.
     - none

Nothing was removed or eased: the lines with ``hazard_require``, ``hazard_hit``,
``fail``, ``cycle_limit`` and ``apb_wait_limit`` are the same in both versions, and every
run prints the same lines at 1.0 ns as before, traces included. The reviewer did not read
the scan, four-state and survivors' benches, sizes other than the default, or other
seeds.

Release 2.1 fixes
-----------------

Release 2.1 fixes T1 to T3 by an RTL patch (``eco/eco2/rtl.patch``) and an ECO on the
routed release 2.0.1. The core synchronizes ``presetn`` into ``clk`` by an ``aeq_sync`` of
its own, sets a flag once it has seen ``presetn`` high after its reset, and masks the
request until then (T1). The core's reset state is taken one stage after the reset
replicas (T2). The snapshot timer compares its count as a bound (T3). A reviewer who wrote
none of the patch read it against the specification and the model, worked the reset orders
and the crossing cycle by cycle with a directed bench of their own next to the model, and
read the ECO's netlist, paths and proof. The testbench of release 2.1
(``eco/eco2/aeq_eco2_tb.sv``) found P6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - A write is pending (performed at edge 128, acknowledge raised) when a one-edge core
       reset puts the core in reset at 131. No ``pclk`` edge sees the reset state, so the
       front end keeps its request high. ``presetn`` is low around 130, so at the first edge
       out of reset (132) the core has not seen it high, and the first version of the
       patch left its start-up state for idle without the error acknowledge. Once
       ``presetn`` was seen high (133) the core performed the write again at 135. The
       transfer ended with ``pslverr`` = 0 and a read returned the written value, where the
       specification and the model give ``pslverr`` = 1 and the reset value. The same with
       ``presetn`` low at one ``pclk`` edge, which the front end acts on only four edges
       later.
     - medium
     - The start-up state now waits until ``presetn`` has been seen high and then decides
       on the request as before, so the transfer ends with the error and is not performed
       again. The specification states the edge of that decision.
     - ``reset_overlap`` run of the release 2.1 bench, both pulse kinds; fails on the first
       version of the patch.
   * - P2
     - With ``presetn`` low at the first five ``pclk`` rising edges only, it may rise just
       after the front end's first edge in reset (R). The path from the pin to the core's
       new first stage took 28.5 ps, and the request's crossing is bounded by one core
       period, so one ``clk`` edge can see ``presetn`` high and the request from before R.
       A zero-delay simulation cannot show it.
     - medium
     - The Power-up paragraph asks for six edges (a full ``pclk`` period after R), or for
       ``rst_n`` held low until R.
     - Start-up runs of the release 2.1 bench at the minimum of each rule.
   * - P3
     - The locked testbench holds ``presetn`` low at three ``pclk`` edges and releases
       ``rst_n`` 12 ``clk`` periods later, so the core's first decision samples the request
       half a ``clk`` period before R, with ``presetn`` already seen high. Four-state, the
       RTL takes the else arm. In silicon a phantom error acknowledge could be raised,
       which the front end, still in reset, never sees.
     - low
     - The Power-up paragraph states the real condition (the first sample at least one
       ``clk`` period after R) and two rules that meet it. The locked testbench's start-up
       meets neither by one ``clk`` edge, and it cannot be changed here; listed.
     - none (locked bench)
   * - P4
     - The Snapshots text compared ``SNAP_INTERVAL`` with a number of cycles.
     - low
     - Reworded (``SNAP_INTERVAL`` x 1024).
     - none
   * - P5
     - The constraints' comment on the resets says each pin gets a zero delay on its own
       clock, while ``presetn`` now also feeds the core's synchronizer. The new path is
       bounded by the same ``-from`` maximum delay (364.5 ps of slack) and has no hold
       check.
     - low
     - Not changed, because the constraints are release 2.0.1's and the comment still
       holds for both first stages.
     - ECO timing (``eco_paths.txt``) and the sign-off ``constrained`` check.
   * - P6
     - A power-up with ``rst_n`` low at one ``clk`` edge left the taps unknown on both
       netlists (four-state). The taps take their default through ``default_request`` from
       the reset tree's first stage, one edge ahead of the replicas, so the select
       registers sample it once in reset and once from registers not yet reset.
     - moderate
     - The Power-up paragraph asks for two ``clk`` edges. No RTL change: in operation the
       registers hold defined values and one edge suffices.
     - Start-up runs at the two-edge minimum, four-state on both netlists.

Checked and found right: the reset state at the specification's edge (high after exactly
the edges in reset), the E0 - 2 to E - 2 window, the snapshot compare at ``SNAP_INTERVAL``
= 0 and 255 and when it is raised, the ECO's compare term (the old term with
``timer[17:10]`` below ``SNAP_INTERVAL``), both new synchronizer stages on one clock leaf
next to each other, and a largest reset-replica load of 17. With ``presetn`` high
throughout, no transfer that release 2.0.1 performed is delayed or dropped. Not read: the
RTL outside the register file, the front end, the synchronizer and the snapshot timer; the
ECO's configuration and make targets; the scan chains. The snapshot compare was reasoned,
not simulated, by the reviewer; the release 2.1 bench runs it.

Revision B of the grade (release 2.2)
-------------------------------------

Release 2.2 lays release 2.1's function out anew with clock gates at the SRAM clock pins,
register copies by a plan, hard macro channels and spare cells (plan, Revision B of the
grade). The plan, the flow and constraints diff and the spare-cell plan were read apart
from their writing, with the cases worked through the logs of the first layout (B1 to
B7). The RTL patch was read the same way against the specification, and its sources were
run against both benches and the equivalence checker (V1 to V4).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - B1
     - The wrapper's gate is an ICGx1 that drives the 25 fF SRAM clock pin alone: about
       134 ps and a 268 ps slew at SS, where a leaf buffer takes 25 ps. On the first
       layout the SRAM clock pins came 332 to 337 ps after the edge against 209 to 248 ps
       at the registers, so ``check_clock`` read 360.7 ps of insertion and 127.7 ps of
       skew, and hold repair put over a thousand buffers before the SRAM inputs.
     - high
     - The tree stage swaps each SRAM gate to an ICGx4 and hangs it two buffers above the
       nearest leaf. The SRAM pins then came 219 to 225 ps after the edge, inside the
       registers' 211 to 235 ps.
     - ``check_clock`` on the final database (R14b, R14c)
   * - B2
     - The 52 spare flip-flops are on no scan chain, so the chain trace of the scan
       simulation and the floorplan check's chain rule failed on the placed and final
       netlists.
     - high
     - Both pass a spare flip-flop off the chains while its output is open and fail it
       once its output drives anything, which a netlist with one spare output wired to
       another spare's D shows.
     - ``make aeq_1200b-scan-sim``, ``make aeq_1200b-checks`` (R14c)
   * - B3
     - Revision B was in neither ``make signoff`` nor CI.
     - medium
     - ``signoff-aeq_1200b`` joins ``make signoff``, and CI runs the patched sources'
       function step.
     - CI log lines ``aeq_1200b_sources`` and ``aeq_1200b_function``
   * - B4
     - The copy plan ran a fixed four syntheses and nothing held the last one to it: the
       plan's last netlist left five planned instances with 23 readers, so three tap
       registers had 24 loads after placement, the limit, with no room for a reader that
       a later fix adds.
     - medium
     - Synthesis repeats, raising the plan for every planned instance over 21 readers,
       until a synthesis leaves none, and fails after ten rounds.
     - ``check_fanout`` on the placed database (R14c)
   * - B5
     - The grid's east column lies beyond the rows' ends beside the template SRAMs, so its
       four groups were dropped, and a point such as 165.3, 19.3 um was 17.7 um from the
       nearest group.
     - medium
     - A group whose point lies beyond a row's end moves along the row to the first place
       clear of the channel, so 56 groups stand. The floorplan check reports the farthest
       point of the rows from a group.
     - ``check_floorplan`` spare rule on the final database (R14c)
   * - B6
     - An SRAM gate's clock pin made the tree net that it hangs on count as a leaf, so
       that net lost its double width and spacing.
     - low
     - The wire rule leaves the SRAM gates out when it tells trunk from leaf nets. In
       R14c the four nets that the gates hang on also feed clock gates of the design, so
       they keep the default rule, as they would without the SRAM gates.
     - Tree stage's log and DEF (R14c: 81 nets with the rule)
   * - B7
     - Nothing checked the spare cells, and nothing said how a fix uses one: the gates are
       held from repair, and the database refuses to connect a pin of such a cell.
     - low
     - The floorplan check holds every group complete, fixed and tied, with its flip-flop
       on the clock. The integration notes say how a fix takes a spare.
     - ``check_floorplan`` on the final database; the fault case
       ``floorplan_release21_final``
   * - V1
     - The SRAM model makes its output unknown after an idle clock edge, so that a design
       that relies on a held output fails in simulation. With the gate an idle cycle has no
       edge, and the output holds, so that guard no longer acts: a later change that took
       the read data one cycle late would pass.
     - medium
     - Not changed. Release 2.1's four-state runs, with the guard, cover today's RTL, and
       the patch changes nothing but the clock pin. A real macro holds its output without
       a clock edge, and the design now relies on that.
     - Release 2.1's bench gives the same logs, byte for byte, on both sources
   * - V2
     - The specification said that every clock gate passes the clock while ``scan_en`` is
       1. The SRAM gates do not.
     - medium
     - The specification's Scan section states the exception. The macros take the same
       writes in shift as in release 2.1.
     - Reading
   * - V3
     - Mutants that tie the SRAM gate open, or its test enable high, give release 2.1's
       behaviour and cannot be told apart at the ports.
     - low
     - None needed: the sign-off command sets such mutants aside by its rule, and the draw
       of release 2.2 kills 100% and 90%, as release 2.1's.
     - ``mutants`` (R14)
   * - V4
     - The power saved at the macros rests on the kit's typical-only views, which charge
       their access energy on every clock edge whatever the enable. A production macro
       draws little with its enable low, so on silicon the gain is smaller.
     - low
     - Stated with the power figures, which stay estimates.
     - Reading

Checked and found right: the settings behind which the shared scripts changed keep the
earlier releases' behaviour line by line; the spare ties (10 or 20 pins each, nothing
else), the spare flip-flops' clock and scan pins; repair leaves the spares alone; no cell
stood in a channel after the tree stage; the gates' enables are registers; the constraints
need no change for the gates, the spares or the tied test enable; the copy plan is
deterministic. Equivalence of the patched sources with release 2.1's was proved with the
macro clock pin cut in both (1,037 compare points: outputs, the other macro pins, register
inputs); the clock pin itself was read and simulated, not proved.

Release 2.3: the cold-start register
------------------------------------

The specification's Cold starts section, the model and RTL patches of release 2.3 and its
cold-start bench were read apart from their writing, with the cases worked edge by edge
against the specification. A copy of the bench that compared the RTL's register with the
bench's own account after every edge ran all its tests at ``pclk_half`` 4 to 7, and
eleven copies of the RTL with a planted fault ran the bench (C1 to C6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The meetings table said that after a clearing write performed at L + 2 reads from
       L + 2 on return 1, while the rules above it, the RTL and the model clear the bit
       there.
     - medium
     - The row now says that reads performed from P + 1 on return 0 until the next set.
     - ``clear_race`` runs
   * - C2
     - A clear that ignores the address (any register write with bit 0 at 1) passed all
       25 runs: no run wrote another register with bit 0 set while the bit was 1.
     - medium
     - The ``neighbours`` runs write ``CM_RADIUS``, ``EVENTS`` and ``CTRL.RESTART`` with
       bit 0 at 1 after a cold start and read the bit after each. They fail on that copy.
     - ``neighbours`` at ``pclk_half`` 4, 5 and 6
   * - C3
     - A ``COLDSTART`` write that also cleared ``EVENTS`` passed all 25 runs.
     - medium
     - The ``neighbours`` runs read ``EVENTS`` before and after a write of 0xF to
       ``COLDSTART``, and the reverse. They fail on that copy.
     - ``neighbours``
   * - C4
     - A clearing write performed at the first edge in reset, E1, clears the RTL's register
       at E1, while the model clears it at E1 + 1. No read can be performed between them.
     - low
     - The specification says that such a write may take effect, as the Resets section
       says of every write that meets a core reset.
     - Per-edge comparison in the review only
   * - C5
     - The alias check stopped at 0x22C, so a decode of index bits 7:0 alone (0x42C
       answering as ``COLDSTART``) passed.
     - low
     - The ``cold_reset`` runs also write and read 0x42C, which must end with ``pslverr``
       = 1 and leave the bit. They fail on that copy. Higher aliases are template
       addresses.
     - ``cold_reset`` at ``pclk_half`` 4 to 7
   * - C6
     - The section used E0 both for the first edge out of reset and for the capture edge
       of a ``switch_event``.
     - low
     - The first edge out of reset is now E, as in the ``EVENTS`` table.
     - Reading

Checked and found right: the set at L + 1 for every default load of a sequence, E0' + 2 of
a newer event included, during restores (E0' = E0 + 1 to E0 + W + 4) and during a cold
start; no set from a restore, from a restore cut by a restore, or from a switch at C or C +
1 of a snapshot of the same path; no set from the core reset's own default, which reaches
the register only at edges E1 + 1 to E, where the reset state clears it (so the mask of
that default cannot be seen at the ports, and a copy without it passes, as the review
showed); the set winning over a clear at one edge; reads at the set edge; a core reset at
every edge around the set and the clear; the APB reset with a write in flight; ``pslverr``
for 0x02C and its neighbours; bits 31:1; the model patch adds the register alone. Planted
faults of the set edge, of a clear winning, of a set by a restore, of bits 31:1 and of a
single set for two loads each fail runs of the bench. Not checked by the review: the main
bench, the survivors' bench and release 2.1's bench on the patched sources (the sign-off
command runs them), TAPS other than 5, other seeds.

Release 2.3: the change in metal
--------------------------------

The cone search, the change list, the spare plan and its choice, the ECO script, the
reference netlist of the equivalence check, both DEFs and the partial sign-off runs of the
first ECO were read apart from their writing (E1 to E6). One more case came from the sign-off
run of the amended ECO (E7). Every next-state function that the change touches was
extracted from the first ECO's final netlist and enumerated against the RTL patch: ``acknowledge_error`` and the cold-start register over all 2,097,152 values of
their 21 inputs each, the set pipeline whole, and the read data bit 0 on 4,096 random
states with an access to 0x02C. None differed. The amended ECO adds two buffers (G17, and
G18 on a scan input) to the same change list, and the equivalence checks and the proof hold
it to the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The gate that masks the reset from the default load was placed beside the reset
       replica, so release 2.2's net from ``centre_load[1]`` took a 66 um branch across
       the block, and its path to ``g_part[34].tap[16]`` lost 94 ps at SS (637.2 to
       542.9 ps).
     - medium
     - A spare buffer beside the tap bank (G17) takes the default load, and the long wire
       is the buffer's own net. The net of ``centre_load[1]`` now gains a branch of
       14 segments, and the worst path into ``g_part[34].tap[16]`` is release 2.2's
       within 0.1 ps.
     - ``slack``; endpoint comparison in R15
   * - E2
     - The plan's anchors left out each gate's loads and some of its inputs. The cold-start
       flip-flop stood 36 um from the two gates around it, and the core reset state's net
       took a 27 um branch.
     - low
     - Each gate's anchors are now every cell and gate that it connects to, and the plan
       is chosen again in passes until it settles (three passes). The flip-flop shares a
       group with both gates.
     - ``make eco3-spares``; hold on the new scan paths 21.9 to 25.5 ps at FF in the
       flow's timing
   * - E3
     - The notes said that any use of a spare flip-flop changes M4 and V3, and the script
       said that no other net or layer changes; yet two groups whose flip-flops stayed
       tied lost their M4 wire, and one neighbour's M4 wire moved.
     - medium
     - The cause was measured: in 55 of the 56 groups the second row's tie net bridges the
       flip-flop's D and SI pins over M4, so a used flip-flop drops that bridge, and the
       router also routes again each tie net that lost pins and two nets that gained a
       branch. Three other ways of holding the layers were tried (no design-wide range,
       M2 to M4, and the nets with M4 kept at M2 to M4); each changed M4 as well, and two
       also M5. M4 and V3 stay masks of the change, and the notes and the script say why.
       A net that loses a pin is routed again whole, so the hold fix of E7 was moved off a
       net that runs up to M6.
     - ``frozen`` with M4 and V3 among the masks
   * - E4
     - No run had yet held the ECO's final netlist to the patched RTL: the equivalence
       check's reference is built from the same change list, and the ``rtl`` check had
       run before the reference changed.
     - medium
     - The ``rtl`` and ``gatesim`` checks run on the final netlist in every sign-off run,
       and the project's own proof holds it to the patched sources through their
       synthesis (``make eco3-equiv``, EQUIVALENT in both jobs).
     - ``rtl``, ``gatesim``, ``make eco3-equiv`` (R15)
   * - E5
     - The script printed slack 1000 times too large (8,121.7 ps for 8.1 ps).
     - low
     - Fixed; STA returns picoseconds here.
     - ECO log
   * - E6
     - The taps slow existing paths: the page decode's branch takes 23 ps from the APB read
       crossing into ``acknowledge_rdata[21:29]`` (86.3 to 63.0 ps in the flow's timing),
       and the shift mode's worst setup at SS falls from +99.6 to +77.0 ps.
     - low
     - None needed: every path meets, and the block's worst setup and hold are release
       2.2's. A spare nearer the decode would not shorten the branch, since the groups
       stand 18 um apart.
     - ``slack``

   * - E7
     - Found by the sign-off run after E1 and E2: the new wires add coupling to the clock
       leaves around the register file, and the hold at FF of the path from
       ``scan_in[6]``, whose input delay rides on the tree's arrival, fell from 12.1 to
       10.9 ps, below release 2.2's worst of 11.3 ps.
     - medium
     - A spare buffer (G18) between that port's hold buffer and its input buffer, on a
       net of M2 and M3 alone. The block's worst hold at FF is release 2.2's again.
     - ``slack`` (R15)

Checked and found right: the polarity of every tapped net (QN or inverted where the
change list takes it so); the spare choice, which the plan reproduces from release 2.2's
database; no spare used twice, unused pins left on their own group's tie, and every tie
cell still loaded; the scan stitching (each new flip-flop ahead of the nearest clk
flip-flop with a scan input of its own, taking that flip-flop's scan enable; chain 5 two
longer and still not inverting; every synchronizer pair still adjacent and none at a
chain's end); components, pins,
special nets, vias, blockages and rules of the DEF unchanged. Not read by the review:
antenna, DRC, LVS, power and drop, which the sign-off runs check.

Release 2.4: the crossing fixes
-------------------------------

The RTL and model patches of release 2.4 (``grade/aeq_1200c``) were read apart from their
writing against the specification's Resets and crossing sections. The review ran the
locked testbench at five periods, the crossing bench at ``pclk_half`` 2 to 10, the
four-state check, and a random bench of its own: transfers against random core and APB
resets, five ``clk`` periods, six seeds, three reset lengths and an unrelated ``pclk``,
which checks at every ``clk`` edge that the read data and error flag change only with a
new acknowledge, and at every end that a write ended with ``pslverr`` = 1 had no effect
unless a core reset came after it. On release 2.3's RTL that bench finds 551 violations.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - The first version ended a waiting transfer only on a reset state sampled after the
       request rose. In the locked testbench's ``resets`` run at 0.556, 0.714 and 0.833 ns,
       a write set up as ``rst_n`` falls then ended through the core's error acknowledge
       two ``pclk`` edges later than before, the next request rose one ``pclk`` period
       earlier than the testbench places its read, and a ``STATUS`` read came four edges
       early.
     - high
     - The front end again takes the reset state sampled as the request rose, from the
       second edge after the rise, and the core answers with an error every request that
       it first sees within two edges of leaving reset. Only such a request can rise after
       a sample that shows the reset, so no request is both performed and ended on that
       sample.
     - ``make aeq_1200c-bench-periods`` (66 of 66), crossing bench, random bench
   * - D2
     - Sentences of Resets no longer matched the design: the error acknowledge at start-up,
       the first ``pclk`` edge after a core reset, the held read data; no errata rows.
     - medium
     - Resets and errata T4 and T5 rewritten.
     - Reading
   * - D3
     - The read data still loaded on ``mem_done`` at an edge where the core first saw the
       request low and raised no acknowledge (an APB reset during a delayed SRAM read).
       The front end was not copying, so no port showed it, but the crossing entry's
       reason was untrue.
     - low
     - The load also needs the request seen, as the acknowledge does.
     - Reading; not reached in simulation
   * - D4
     - At start-up the model repeats an earlier answer by transfer number, the RTL by the
       request level. They differ only while the front end has sampled the next setup
       phase and the old request is still in the core's synchronizer, and the next
       answer overwrites the model's before the transfer can end.
     - low
     - Not changed; no bench run shows a mismatch.
     - All benches

The crossing bench's author planted faults in copies of the RTL: a waiting transfer ended
on the stale reset state again (both ``write_after_reset`` runs fail), an answered
request answered with an error at start-up, start-up clearing the held read data (both
``read_reset`` runs fail), and an error end without ``pready`` (time-outs reported). The
same guard in the term that clears ``prdata`` at an error end is not visible at
``pready``, since the read data is written again before the transfer ends; no bench can
fail on it, and it is stated here. Not checked by the review: netlists, equivalence,
crossings and scan after layout, which the sign-off runs check, and directed sweeps of
``presetn`` low during a core reset, which only the random bench covered.
