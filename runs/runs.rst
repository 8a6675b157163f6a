Runs
====

One row per run that reached a stage. ``runs/signoff.csv`` holds the main figures of the
last recorded sign-off run of each configuration, written by ``signoff run
signoff/aeq.toml --record`` (release 1.0, rows ``aeq``) and ``signoff run
signoff/aeq_eco1.toml --record`` (release 1.1, rows ``aeq_eco1``) and ``signoff run
signoff/aeq_1200.toml --record`` (releases 2.0 and 2.0.1, the 1.2 GHz grade, rows ``aeq_1200``; R12b wrote the same values as R11b) and ``signoff run
signoff/aeq_1200_eco2.toml --record`` (release 2.1, rows ``aeq_1200_eco2``, R13b) and ``signoff run
signoff/aeq_1200b.toml --record`` (release 2.2, rows ``aeq_1200b``, R14c) and ``signoff run
signoff/aeq_1200b_eco3.toml --record`` (release 2.3, rows ``aeq_1200b_eco3``, R15c) and ``signoff run
signoff/aeq_1200c.toml --record`` (release 2.4, rows ``aeq_1200c``, R16c). The ECO's incremental
global route reports no overflow of its own, so its rows leave that column blank. Timing is at SS (0.63 V, 100 C) with 5% derates and
30 ps setup uncertainty, from the flow's own report at that stage. Area is the placed
area of standard cells and tap cells, without macros. Overflow and DRC are blank before routing.
Overflow is the global router's last figure after the repair on global routes: the g-cell
edges that exceed their adjusted capacity (a quarter of each layer's tracks is held back)
and the tracks by which they do, with the edges over the full capacity in brackets. DRC is
the detailed router's violation count. In the rows of whole sign-off runs, WNS is the sign-off
command's worst setup slack at SS in ``func`` and Hold its worst hold slack at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - TAPS
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - R1 trial, TAPS 5
     - bf6fd3d with TAPS 5
     - 5
     - placement
     - +42.2
     - 0
     -
     -
     -
     - 47,297
     - 7,465
   * - R1 trial, TAPS 7
     - bf6fd3d
     - 7
     - placement
     - +37.8
     - 0
     -
     -
     -
     - 62,505
     - 9,829
   * - R1 trial, TAPS 9
     - bf6fd3d with TAPS 9
     - 9
     - placement
     - +21.7
     - 0
     -
     -
     -
     - 77,225
     - 12,229
   * - R3 first whole sign-off
     - uncommitted flow before e7f4c65
     - 5
     - sign-off
     - +41.2
     - 0
     - +12.4
     - not recorded
     - 1,370
     - 57,377
     - 9,028
   * - R4 whole sign-off
     - e7f4c65 with RTL 3509e26
     - 5
     - sign-off
     - +42.6
     - 0
     - +11.6
     - not kept
     - 0
     - 57,664
     - 8,999
   * - R5 whole sign-off, recorded
     - 02602ce
     - 5
     - sign-off
     - +50.6
     - 0
     - +9.1
     - not kept
     - 0
     - 58,093
     - 9,048
   * - R6 whole sign-off, recorded
     - 83cf7e4 (RTL b5dfaa2)
     - 5
     - sign-off
     - +48.1
     - 0
     - +11.2
     - 13 edges, 13 tracks (0)
     - 0
     - 57,568
     - 9,038
   * - R7 clean rebuild at the fixed outline, recorded
     - 081afca (flow 8dfffe2, RTL b5dfaa2)
     - 5
     - sign-off
     - +48.1
     - 0
     - +11.2
     - 13 edges, 13 tracks (0)
     - 0
     - 57,568
     - 9,038
   * - R8a release build, recorded
     - e4cb664 (record in 34a671f)
     - 5
     - sign-off
     - +48.1
     - 0
     - +11.2
     - 13 edges, 13 tracks (0)
     - 0
     - 57,568
     - 9,038
   * - R8b release run
     - 34a671f, build of e4cb664
     - 5
     - sign-off
     - +48.1
     - 0
     - +11.2
     - 13 edges, 13 tracks (0)
     - 0
     - 57,568
     - 9,038
   * - R9a clean rebuild of releases 1.0 and 1.1, ``make signoff``
     - d59571d
     - 5
     - sign-off, both levels
     - +48.1
     - 0
     - +11.2
     - 13 edges, 13 tracks (0)
     - 0
     - 57,611 (1.1), 57,568 (1.0)
     - 9,043 (1.1)
   * - R9b release 1.1, recorded
     - d59571d (record in fb6a678)
     - 5
     - sign-off of ``aeq_eco1``
     - +48.1
     - 0
     - +11.2
     -
     - 0
     - 57,611
     - 9,043
   * - R9c release 1.1 run
     - fb6a678, build of d59571d
     - 5
     - sign-off of ``aeq_eco1``
     - +48.1
     - 0
     - +11.2
     -
     - 0
     - 57,611
     - 9,043
   * - R10a release 1.1 timed at 833 ps
     - d4a2937, build of 62dbc23
     - 5
     - timing of the routed release 1.1
     - -124.3
     - -138,404
     - +12.2
     -
     -
     - 57,611
     - 9,043
   * - R10b grade, first layout and sign-off run
     - working tree between d4a2937 and 542ab07
     - 5
     - sign-off of ``aeq_1200`` (frozen, bench, faults failed)
     - +30.8
     - 0
     - +10.5
     - 16 edges, 16 tracks (0)
     - 0
     - 59,474
     - 9,155
   * - R10c grade, pins of release 1.0, SLVT on failing paths
     - 542ab07
     - 5
     - final database and views, own scripts
     - +18.0 (flow)
     - 0
     - +12.0 (flow)
     - 6 edges, 6 tracks (0)
     - 0
     - 59,265
     -
   * - R11a clean rebuild of releases 1.0, 1.1 and 2.0, ``make signoff``
     - d9921ab
     - 5
     - sign-off, three levels (``aeq_1200`` failed on record, four bench runs open)
     - +24.9 (2.0)
     - 0
     - +10.1 (2.0)
     - 6 edges, 6 tracks (0)
     - 0
     - 59,265 (2.0)
     - 9,222 (2.0)
   * - R11b release 2.0, recorded
     - 55cdd76, build of d9921ab (record in 0292bfe)
     - 5
     - sign-off of ``aeq_1200``, open on the four bench runs
     - +24.9
     - 0
     - +10.1
     - 6 edges, 6 tracks (0)
     - 0
     - 59,265
     - 9,222
   * - R11c release 2.0 run
     - 0292bfe, build of d9921ab
     - 5
     - release run of ``aeq_1200``, failed on the four bench runs
     - +24.9
     - 0
     - +10.1
     - 6 edges, 6 tracks (0)
     - 0
     - 59,265
     - 9,222
   * - R12a clean rebuild of releases 1.0, 1.1 and 2.0, ``make signoff`` with the corrected testbench
     - 705a1af
     - 5
     - sign-off, three levels, all three SIGNOFF PASS; own checks pass but the grade's listed floorplan miss
     - +24.9 (2.0.1)
     - 0
     - +10.1 (2.0.1)
     - 6 edges, 6 tracks (0)
     - 0
     - 59,265 (2.0.1)
     - 9,222 (2.0.1)
   * - R12b release 2.0.1, recorded
     - 705a1af, build of 705a1af (record unchanged)
     - 5
     - sign-off of ``aeq_1200`` with ``--record``, SIGNOFF PASS
     - +24.9
     - 0
     - +10.1
     - 6 edges, 6 tracks (0)
     - 0
     - 59,265
     - 9,222
   * - R12c release 2.0.1 run
     - 26d2200, build of 705a1af
     - 5
     - release run of ``aeq_1200``, SIGNOFF PASS
     - +24.9
     - 0
     - +10.1
     - 6 edges, 6 tracks (0)
     - 0
     - 59,265
     - 9,222
   * - R13a clean rebuild of releases 1.0, 1.1 and 2.0.1, three ``make signoff-*`` targets
     - da0c7d0
     - 5
     - sign-off, three levels, all three SIGNOFF PASS; own checks pass but the grade's listed floorplan miss
     - +24.9 (2.0.1)
     - 0
     - +10.1 (2.0.1)
     - 6 edges, 6 tracks (0)
     - 0
     - 59,265 (2.0.1)
     - 9,222 (2.0.1)
   * - R13b release 2.1, ECO 2 on the clean build, ``make signoff-eco2`` with ``--record``
     - 88b8cdb, build of da0c7d0
     - 5
     - ECO and sign-off of ``aeq_1200_eco2``, SIGNOFF PASS; own checks pass but the listed floorplan miss
     - +24.9
     - 0
     - +10.1
     -
     - 0
     - 59,292
     - 9,225
   * - R13c release 2.1 run
     - 5f67d3a, build of R13b
     - 5
     - release run of ``aeq_1200_eco2``, SIGNOFF PASS
     - +24.9
     - 0
     - +10.1
     -
     - 0
     - 59,292
     - 9,225
   * - R14b run 1, revision B, copy plan for every register
     - 810eb5d, working build
     - 5
     - placement; ``check_fanout`` fails (68 registers over 24 loads)
     - -7.0
     - -7.0
     -
     -
     -
     - 50,252 synthesized
     -
   * - R14b run 4, copy plan of the delay line and tap bank, four syntheses
     - 810eb5d, working build
     - 5
     - routed; ``check_clock`` fails (SRAM clocks 332 to 337 ps behind ICGx1)
     - +12.1
     - 0
     - +10.4
     -
     - 0
     - 59,236
     -
   * - R14b run 5, SRAM gates ICGx4 two levels up
     - working build, the change committed in db83367
     - 5
     - routed and signed off in a scratch configuration: all checks but the fault cases and the record
     - +21.8
     - 0
     - +12.8
     -
     - 0
     -
     - 8,963
   * - R14c release 2.2, clean clone, ``make signoff-aeq_1200b`` with ``--record``
     - 700091c, pulled to 15d0615
     - 5
     - sign-off of ``aeq_1200b``: 29 passed, one fault case failed to build (fixed in 37a12e0); own checks pass
     - +7.9
     - 0
     - +11.3
     -
     - 0
     - 58,495
     - 8,983
   * - R14d release 2.2 run
     - b0c3c0c, build of R14c
     - 5
     - release run of ``aeq_1200b``, SIGNOFF PASS, 31 checks
     - +7.9
     - 0
     - +11.3
     -
     - 0
     - 58,495
     - 8,983
   * - R15b ECO 3 attempt 1, spares by hand-written anchors
     - working build
     - 5
     - ECO on release 2.2's routed database; ``frozen`` failed (layer list read the wrong way round), equivalence failed against a fresh synthesis (326 registers)
     - +7.9
     - 0
     - +11.3
     -
     - 0
     - 58,495
     - 8,983
   * - R15b ECO 3 attempt 5, plan by connections, buffer beside the tap bank
     - fefdc07, working build
     - 5
     - whole sign-off: 29 passed; hold at FF +10.9 ps (the ``scan_in[6]`` path), one fault case out of date
     - +8.3
     - 0
     - +10.9
     -
     - 0
     - 58,495
     - 8,983
   * - R15c release 2.3, clean clone, ``make signoff-aeq_1200b_eco3`` with ``--record``
     - 1a77a1f, record in 14f4c73
     - 5
     - sign-off of ``aeq_1200b_eco3``: SIGNOFF PASS, 30 checks; own checks pass
     - +8.3
     - 0
     - +11.3
     -
     - 0
     - 58,495
     - 8,983
   * - R15d release 2.3 run
     - 14f4c73, build of R15c
     - 5
     - release run of ``aeq_1200b_eco3``, SIGNOFF PASS, 31 checks
     - +8.3
     - 0
     - +11.3
     -
     - 0
     - 58,495
     - 8,983
   * - R16 revision C, working build, flow's final report
     - 3f72f78
     - 5
     - routed and final, ECO stage found nothing to repair; copy plan settled in round 19
     - +16.0
     - 0
     - +12.5
     -
     - 0
     - 58,390
     - 8,989
   * - R16 revision C, working build, whole sign-off
     - 9d8f083
     - 5
     - sign-off of ``aeq_1200c``: 28 passed; coverage and mutants could not read the crossing bench's last line, no record yet
     - +20.2
     - 0
     - +11.8
     -
     - 0
     - 58,390
     - 8,989
   * - R16c release 2.4, clean clone, ``make signoff-aeq_1200c`` with ``--record``
     - 79a2379 and 5d2553c, record in dbd64f2
     - 5
     - sign-off of ``aeq_1200c``: SIGNOFF PASS, 29 checks (the lock not compared outside the project's folder); own checks pass
     - +20.2
     - 0
     - +11.8
     -
     - 0
     - 58,390
     - 8,989
