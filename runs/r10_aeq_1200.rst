R10: speed grade aeq_1200
=========================

The grade runs release 1.1's function at 1.2 GHz (``clk`` at 833 ps) on release 1.0's
die and pins. This record covers the starting point on release 1.1's routed database,
the layout of the grade and its sign-off.

R10a: release 1.1 at 833 ps
---------------------------

``make aeq_1200-start`` times release 1.1's final database (``build/eco1/flow/final.odb``
with its extracted parasitics) with the grade's constraints, one session for each mode
with both corners, and writes ``build/aeq_1200/start/func.txt`` and ``shift.txt``. Only
the functional mode at SS fails.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Failing endpoints
     - Hold WNS (ps)
   * - func, SS
     - -124.3
     - -138.4
     - 2,308
     - +33.3
   * - func, FF
     - +108.1
     - 0
     - 0
     - +12.2
   * - shift, SS
     - +57.3
     - 0
     - 0
     - +33.3
   * - shift, FF
     - +392.4
     - 0
     - 0
     - +12.2

The shift mode's worst setup path is the APB read crossing, now bounded to 833 ps. By unit
at SS in ``func``: tap bank 1,168 endpoints (worst -120.3 ps, -98.8 ns), gradient 798
(-108.5, -25.1 ns), error units 159 (-116.4, -9.2 ns), filter 127 (-117.8, -3.9 ns),
lock detector 18 (-124.3), delay line 25 (-19.1), schedule 11 (-18.7) and tap-reset
controller 2 (-19.8). The stage table is in the plan (section Speed grade aeq_1200).

The 20 worst distinct paths (one for each endpoint bus), with the cells' and wires'
delays along the path and the clock latencies at the launch and capture registers
(capture with the reconvergence credit)::

   slack stage cells  cell  wire fan launch capture cause
  -124.3  lock   22  818.1  2.4   3  229.4  211.8  logic depth           u_lock.error_sum[0] -> u_lock.lock
  -121.7  lock   20  729.5  1.8   3  226.2  204.8  logic depth + clock   u_lock.g_square[1].error_square_held[2] -> u_lock.error_power[19]
  -120.3     T   22  785.1  2.3   4  230.2  199.9  logic depth + clock   u_gradient...g_part[0].g2_round_up -> u_tap_bank.g_part[32].tap[17]_copy1
  -117.8    F3   32  794.1  2.7   3  222.4  204.2  logic depth           u_filter.g_output[0].g_part[1].u_sum_tree...held -> ...f3_upper[13]
  -116.4    E2   18  768.5  4.9  14  228.3  206.7  logic depth + clock   u_error_y.e1_symbol_i[1]_copy1 -> u_error_y.e2_product_high_i[12]
  -116.0    E1   23  761.1  2.6   5  240.1  213.3  logic depth + clock   u_filter.symbol_copy[1][1][1]_copy1 -> u_error_y.e1_modulus[18]_copy2
  -115.6    E2   19  769.2  4.2  15  227.7  224.0  logic depth           u_error_y.e1_symbol_q[1]_copy1 -> u_error_y.e2_product_high_q[12]
  -112.6    E1   22  734.5  5.1   7  221.5  201.8  logic depth           u_pilot.nibble_y[1]_copy1 -> u_error_y.e1_pilot_error_i[0]
  -110.3    E1   19  768.6  2.5   8  230.0  217.6  logic depth           u_filter.symbol_copy[0][1][0] -> u_error_x.e1_modulus[17]_copy1
  -110.0    E2   20  770.2  3.5   9  221.7  218.9  logic depth           u_error_x.e1_symbol_i[1]_copy1 -> u_error_x.e2_product_high_i[12]
  -108.5    G2   27  793.4  3.3   3  236.2  214.5  logic depth + clock   u_gradient...g_part[1].g1_carry[3] -> ...g2_round_up
  -100.5    E2   20  729.3  3.4  16  221.4  216.3  logic depth           u_error_x.e1_symbol_q[1]_copy1 -> u_error_x.e2_product_high_q[12]
  -100.3    E1   23  767.5  6.2   9  221.1  205.4  logic depth           u_pilot.nibble_x[1] -> u_error_x.e1_pilot_error_i[3]
   -97.4    E1   23  779.4  6.0   8  220.8  203.8  logic depth           u_pilot.nibble_x[1]_copy2 -> u_error_x.e1_pilot_error_q[0]
   -96.2  lock   22  722.5  2.0   2  225.2  205.2  logic depth + clock   u_lock.g_square[0].symbol_square_held[3] -> u_lock.symbol_power[17]
   -91.8    E1   20  741.5  4.4   9  221.6  203.2  logic depth           u_pilot.nibble_y[1]_copy2 -> u_error_y.e1_pilot_error_q[2]
   -82.1    F2   14  683.7  9.7  16  228.2  201.1  logic depth + clock   u_delay_line.g_copy[1].sample[0][2][5] -> u_filter...f1_top_count[4]
   -80.2    G2   26  755.7  3.5   7  231.3  199.4  logic depth + clock   u_gradient...g_part[0].g1_sum[3] -> ...g2_value[1]
   -63.0    F2    7  632.2  5.1   2  227.5  205.1  clock arrival         u_filter.g_fir[0].g_tap[4].u_product...held -> u_filter...u_sum_tree...held
   -46.6    E2   17  687.8  2.8  19  221.4  216.6  logic depth + fan-out u_error_x.e1_symbol_q[1]_copy1 -> u_error_x.e2_product_low_q[13]

The script names logic depth when the cells take over 80% of the period, clock arrival
when the capture clock comes over 20 ps before the launch clock, wire when wires take over
20% of the path, and fan-out over 16 loads. Wire delay here is the RC delay of the nets;
their load is in the driving cell's delay. The launch clock comes 10 to 30 ps after the
capture clock on the worst paths because the tree builder balanced the loop registers of
the lock detector, gradient and tap bank against each other only to its 60 ps bound.

The symbol outputs keep 184.5 to 212.1 ps at SS. Their registers' outputs switch 289 to
323 ps after the clock edge at the pin and reach the pins by 342 to 370 ps, against 833 -
450 - 30 = 353 ps counted from the mean clock arrival (190 to 200 ps).

R10b: first layout and sign-off run
-----------------------------------

Synthesis of release 1.1's sources for 833 ps gave 53,670 cells (area 10,001.8 um2)
against 52,848 (9,856.8 um2) at 1 ns, and its estimate met the clock with 3 ps to spare.
The release's flow then ran with the grade's constraints and setup repair allowed to use
SLVT. Placement gave +18.1 ps, the tree stage +22.5 ps with hold at its 15 ps margin,
global routing +14.1 ps with 16 g-cell edges over the adjusted capacity (all with free
tracks), and the routed database +24.2 ps at SS and +12.3 ps of hold at FF, with no
violation for the ECO stage to repair and 0 router violations. No RTL change was needed.

A whole sign-off run on that build (``make signoff-aeq_1200``, sign-off 1.6d, 8 threads)
passed slack (+30.8 ps at SS in ``func``, +89.1 ps in ``shift``, hold +10.5 ps at FF), the
electrical, clock, port budget, power (48.0 mW), drop (0.95%), DRC, LVS, equivalence and
rtl checks, and failed these:

* ``frozen``: 161 pins moved and 117 changed their order. The pin placer places the
  pins anew for another netlist within the same edge regions.
* ``bench``: four runs of release 1.1's testbench fail at 0.833 ns::

    run/test=resets             CHECK FAILED at cycle 19644: STATUS read, edges after the aligning mark 1: STATUS bit 4 is 1
    run/test=restore_apb_reset  CHECK FAILED at cycle 12454: switch event after a snapshot read is performed: the case never met offset 1
    run/test=contention         CHECK FAILED at cycle 12029: template read against a pilot fetch: the case never met offset -1
    run/test=events             CHECK FAILED at cycle 1592: a transfer due at edge 1528 was performed at edge 1530

  The testbench makes ``pclk`` 2 x round(5 / period_ns) ``clk`` periods, 12 at 0.833 ns
  and 10 at 1 ns, and its APB checks place transfers and read edges by the crossing
  latency at 10 (``transfer_at`` performs a transfer at c + 8 + r). At 12 the transfer
  comes two edges later and the hazard offsets are met elsewhere. The grade's RTL is
  release 1.1's, file for file, and these runs pass on it at 1 ns. The same four runs
  fail in ``gatesim`` on both netlists, and ``coverage`` and ``mutants`` cannot run while
  a run fails. The other seven runs pass at 0.833 ns on the RTL and both netlists, with
  filter latency 5, update latency 13 and one symbol a cycle.
* ``faults``: the fault's copy of the build lacked the netlist view, because past 3 GB
  the sign-off command copies large built files only when a fault names them.

The review of the plan (design review G3) also found that setup repair had resized
11,047 cells at the tree stage, 3,006 of them to SLVT on paths that mostly met, and that
3,263 of the 3,461 SLVT cells were sizes that the flow bars in LVT. Hold repair then
added 3,133 buffers.

R10c: pins of release 1.0, SLVT on failing paths only
------------------------------------------------------

Fixes from R10b:

* The floorplan copies release 1.0's pin shapes from its final DEF (``pins_from`` in the
  grade's settings) in place of the pin placer. The grade's PINS section equals release
  1.0's, and ``frozen`` passes on ports, pins, pin order and outline.
* Setup repair with SLVT changes the cells of failing paths alone, and the sizes and
  flip-flops that the flow bars stay barred in SLVT.
* The ECO stage repairs setup first and hold last.
* The four testbench runs, the gate-level runs and coverage and mutants of the grade are
  listed in ``signoff/pending``. ``make aeq_1200-apb-runs`` runs the four runs on the
  grade's final netlist at 1 ns from a random start, and all four pass.
* The fault cases name the large files that their copies need.

.. list-table::
   :header-rows: 1

   * - Stage
     - R10b setup (ps)
     - R10c setup (ps)
     - R10c hold (ps)
   * - placement
     - +18.1
     - +15.3
     -
   * - clock tree and repair
     - +22.5
     - +17.7
     - +14.8
   * - global route and repair
     - +14.1
     - +16.3
     - +15.0
   * - routed, SS (hold at FF)
     - +24.2
     - +18.0
     - +12.0

At the tree stage setup repair now found 21 failing endpoints and changed 43 cells (29 to
SLVT), and hold repair added 70 buffers. The routed block has 41 SLVT cells of 59,265
(0.07%), global routing left 6 g-cell edges over the adjusted capacity, all with free
tracks, and detailed routing 0 violations on 394,246 um of wire. Own scripts on the build:
``check_fanout``, ``check_placed``, ``check_clock`` (insertion 253.3 ps, skew 25.8 ps over
9,811 sinks with the SRAM pins), ``check_vt``, the equivalence proof of the final netlist
against the grade's RTL (both jobs), the scan shift through all eight chains, the
four-state check on RTL and netlist, the view read-back (46 checks, symbols 306.7 to
357.2 ps clock-to-output at SS) and the ``EVENTS`` read through the netlist view pass.
``check_floorplan`` fails on one item, the starting utilization of 54.77% against its
54.5% (listed in ``signoff/pending``).

By unit the grade's final database keeps, at SS in ``func`` (``make aeq_1200-timing``):

.. list-table::
   :header-rows: 1

   * - Unit or stage
     - Worst setup (ps)
     - Path
   * - error units (E2)
     - +18.0
     - ``u_error_y.e1_symbol_i[1]_copy1`` to ``e2_product_high_i[13]``
   * - lock detector
     - +24.9
     - ``u_lock.empty[2]_copy2`` to ``u_lock.lock``
   * - gradient (G2)
     - +25.2
     - ``g_fir[2].g_tap[3].g_part[0].g1_carry[3]`` to ``g2_round_up``
   * - tap-reset controller
     - +28.6
     - ``switch_path`` to ``u_tap_ctrl.current_path``
   * - tap bank (T)
     - +29.7
     - ``g_fir[1].g_tap[4].g_part[0].g2_value[0]`` to ``g_part[18].tap[11]_copy1``
   * - delay line (S)
     - +34.8
     - ``sample_valid`` to ``g_copy[0].sample[2][0][3]``
   * - filter (F2)
     - +36.5
     - a tap product row to the sum tree of output 1
   * - pilot reader
     - +44.7
     - ``frame_start`` to ``u_pilot.frame_start_input``
   * - register file
     - +73.2
     - ``u_apb.held_address[4]`` to ``u_regs.acknowledge_rdata[22]`` (crossing, 833 ps)
   * - schedule
     - +88.3
     - ``u_schedule.entry[1]`` to ``block_count[9]``
   * - symbol outputs
     - +179.3
     - ``u_filter.symbol[1][0][8]`` to ``symbol_y_i[8]``
