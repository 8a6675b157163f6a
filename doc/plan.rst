Grinnell-AEQ plan
=================

``aeq`` is the adaptive 2x2 MIMO equalizer for one digital subcarrier of a coherent DSP.
Every ``clk`` cycle it takes a pair of half-symbol-spaced samples per polarization from
the dispersion-compensation block, filters them with a butterfly of four complex FIRs and
returns one equalized dual-polarization symbol to carrier recovery. The taps adapt by a
block gradient, pilot-referenced in training mode and constant-modulus in blind mode, and
are restored from stored sets when the line moves to its other fiber path. The block is
flat on ASAP7 at 1.0 GHz, with four SRAM macros.

This page is the specification of the implementation: data flow, clocking, floorplan,
power and the budgets behind them. The behaviour at the ports is in
:doc:`interface`, the split into RTL units in :doc:`units`, and the review findings in
:doc:`design_review`.

Size
----

``TAPS`` (taps per FIR) is 5. The requirements accept 5 to 9 and ask for the size
nearest 50,000 placed cells. The trial placements (run R1) gave 47,297 cells at 5 taps,
62,505 at 7 and 77,225 at 9, so each tap costs about 7,400 cells, mostly in the gradient
engine. The throughput is one dual-polarization symbol per cycle at every size.

Data flow and pipeline
----------------------

Samples enter two input registers at the west pins (north copy for output X, south copy
for output Y) and move east along two delay lines on the horizontal centre line. Each
FIR is a row of ``TAPS`` tap slices, tap k in column k from the west. The output trees
close in an east strip that holds the rounding, the output registers beside the symbol
pins and the two error units.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Unit
     - Work
   * - 1
     - S
     - delay line
     - input registers, delay-line shift
   * - 2
     - F1
     - filter
     - Booth partial products, reduced per tap to carry-save
   * - 3
     - F2
     - filter
     - sum of the 2 x ``TAPS`` products of each output, reduced to about six rows
   * - 4
     - F3
     - filter
     - last reduction levels and carry-propagate add
   * - 5
     - F4
     - filter
     - round half to even, saturate, output register
   * - 6
     - E1
     - error
     - pilot difference, or R - \|y\|\ :sup:`2`
   * - 7
     - E2
     - error
     - y (R - \|y\|\ :sup:`2`)
   * - 8
     - E3
     - error
     - round, saturate, write the error replicas
   * - 9
     - G1
     - gradient
     - error times conjugate sample, carry-save
   * - 10
     - G2
     - gradient
     - carry-propagate, step shift and rounding
   * - 11
     - T
     - tap bank
     - accumulate and saturate

The filter latency is 5 (limit 8). The update latency, from the oldest sample of a
selected window to the first cycle in which the filter uses the updated tap, is 13 at 5
taps (14 at 7 and 15 at 9, limit 16). The update loop has one spare edge, so long paths are cut by
moving logic between stages, never by adding stages. The multipliers follow the carry-save
reduction and Booth recoding of the thesis on binary, logarithmic and BCD multiplier
architectures (sections 2.4 and 2.6): the sample is recoded radix 4 into three digits, and
the coefficient or the error is the multiplicand.

Clocks and resets
-----------------

``clk`` (1.0 GHz) clocks the whole core. ``pclk`` (100 MHz, asynchronous) clocks only the
APB front end. The two meet in a four-phase request and acknowledge, each level through
two flip-flops (``aeq_sync``), with the address, data and direction held in registers
without reset. The crossing paths are bounded by a maximum delay of one ``clk`` period
with the clock latencies ignored. Each reset pin passes through ``aeq_sync`` and a
two-stage register tree in its own domain, so every leaf sees it four edges after the
pin. From release 2.1 the core also takes ``presetn`` through an ``aeq_sync`` of its own
and performs no APB request after a core reset until it has seen ``presetn`` high, because
the front end's request is undefined until its own reset has acted. The two resets can
then be released in any order. Clock gates (``aeq_clock_gate``) gate the taps and the gradient pipeline with the
one-in-four enables, and pass the clock while ``scan_en`` is 1.

Fan-out
-------

After placement no ``clk`` register may drive more than 24 loads, counted through buffers
and inverters. The RTL holds the planned replicas: two input registers and delay lines,
error replicas per tap column, step-exponent replicas in the gradient, a separate symbol
copy for the error units, a replica of the pilot amplitude for the second error unit, and
register trees for the reset, load and select controls of the taps. Synthesis copies every
register still above 14 readers, since scan stitching and the last mapping add loads (run
R2), and the tap registers above 12, since their Booth rows gain the most readers in the
last mapping (run R5: bit 10 of the taps at 23 to 25 loads). It may not copy a register
that drives a port or that crossing logic reads, which is why the symbol copy and the
pilot amplitude replica are in the RTL (run R5: the amplitude's bit 0 at 28 loads).

Floorplan
---------

The outline is fixed. It was derived once, at the RTL freeze, as a 1.6:1 core at 54%
starting utilization with every flip-flop counted as its scan twin, and four rows of
margin round it. With the frozen RTL and the register copies that the fan-out limit needs
(run R6), the cells take 8,491 um2 and the macros 2,107 um2, which gave a core of
177.984 x 110.430 um (53.92%) in a die of 180.144 x 112.590 um (1.600:1, 20,282 um2).
The floorplan script places exactly this die and core and prints the utilization that
the current netlist gives, and the floorplan check fails when die or core differ or the
starting utilization passes 54.5%. Data flows west to east.

* The snapshot SRAMs (``fakeram_256x64``, 16.7 x 42 um) of paths 0 and 1 sit flush in the
  north-west and south-west corners with their pins facing east, and the template SRAMs
  (``fakeram7_256x32``, 8.4 x 42 um) of X and Y in the north-east and south-east corners
  with their pins facing west.
* The north macros are flipped about the x axis (R180 at the north-west, MX at the
  north-east, against MY and R0 in the south), so that every macro's clock pin, at the top
  of its pin edge in R0, faces the middle of the die.
* Each macro keeps a 5 um channel along its pin edge for pin access and hold buffers.
* The sample pins and ``sample_valid`` stand on the west edge at mid-height, in the gap
  between the west macros, and the symbol pins on the east edge at mid-height.
* ``clk`` enters on the south edge just east of the south-west macro. The APB, framer,
  reset and scan pins are held to the middle 70 um of the south edge (x 55 to 125 um),
  with the APB front end, register file and tap-reset controller above them. Within that
  span the pin placer puts the APB, framer and reset pins at x 117 to 125 um and the scan
  pins at x 55 to 96 um (pin map in the integration notes).

RTL freeze
----------

The RTL is frozen at commit ``b5dfaa2``, the last RTL change, which run R6 signed off
(run record R6 in the runs folder). A later RTL change needs a reason from a report, a review or
a failing test, and it must fit the fixed outline above.

Clock tree
----------

A root buffer stands at the clock pin, and the tree builder balances everything below
it, the SRAM clock pins included, which hang on the register tree rather than a macro
tree of their own. Clock wires take their RC from M5 and M6, with double width and
spacing on the upper levels. Clock gates sit at leaf level (16 to 24 flip-flops each), so
that gated and free registers are at the same depth. The far sinks, the north-east tap
columns and template SRAM X, set the insertion, which we estimate at 320 to 350 ps at SS
against the limit of 350 ps, with at most 80 ps of skew.

Power grid
----------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over the core
and the macros, and an M8 and M9 mesh with the supply pins on M9. The static drop limit is
2% of each rail (12.6 mV at 0.63 V), all of it at this level because the design is flat,
with 1.2 mW per snapshot SRAM and 0.7 mW per template SRAM.

Threshold voltages
------------------

LVT is the base flavour. SLVT goes only where placed timing needs it, up to 25% of the
cells.

ECO stage
---------

Between detailed routing and the final database, the ECO stage extracts the routed block
for SS and FF and looks for setup, hold, slew, capacitance and fan-out violations, with
``scan_en`` free so that shift paths count for hold. When there are none it keeps the
routed database unchanged and says so in its log. Otherwise it repairs electrical and hold
violations in LVT and setup with SLVT allowed, places only the new and resized cells, routes
the touched nets again and fails on any router violation or on an SLVT share over 25%. It
also fails when violations remain after the repair, so that no GDS is made from a
violating database. That database is then kept as ``eco_violating.odb`` for diagnosis.
How a change after the release is made on the frozen database is in the integration notes.

Budgets
-------

At SS with 5% derates, a stage has about 810 ps after the scan flip-flop's
clock-to-output, its setup and the 30 ps uncertainty. We plan 750 ps of logic and wire at
placement, which is about six levels of 3:2 counters. The sample inputs have 570 ps after
their 400 ps outside, so the input registers stand within 10 um of the pins. The symbol
outputs have 520 ps after 450 ps outside and the uncertainty, so each output register
drives its pin through one buffer. The framer inputs have 420 ps and the APB signals
5.5 ns.

Speed grade aeq_1200
--------------------

The grade ``aeq_1200`` is release 1.1's function at 1.2 GHz (``clk`` at 833 ps) on the
same die, pins and pin order, with the same 5-cycle filter latency and 13-cycle update
latency. Uncertainty, derates, port budgets in ns, ``pclk``, scan shift, drop, layers and
the die are those of release 1.0. Its constraints differ from release 1.0's in the period
and in the two bounds that are derived from it: the APB crossing paths get one core period
(833 ps) and the reset pins half of one (416.5 ps). Both bounds are tighter than at 1 GHz.

Starting point
~~~~~~~~~~~~~~

We timed release 1.1's routed database with the grade's constraints (run R10a, report
``aeq_1200-start``). Only the functional mode at SS fails. At FF the functional setup
keeps 108.1 ps and hold 12.2 ps, and the shift mode keeps 57.3 ps of setup (the APB read
crossing, now bounded to 833 ps) and 33.3 ps of hold at SS.

.. list-table::
   :header-rows: 1

   * - Stage (unit)
     - Failing endpoints
     - Worst (ps)
     - TNS (ns)
   * - T (tap bank)
     - 1,168
     - -120.3
     - -98.8
   * - G2 (gradient)
     - 658
     - -108.5
     - -23.6
   * - G1 (gradient)
     - 140
     - -46.3
     - -1.5
   * - E1 (error units)
     - 73
     - -116.0
     - -5.4
   * - E2 (error units)
     - 62
     - -116.4
     - -3.7
   * - E3 (error units)
     - 24
     - -12.6
     - -0.1
   * - F2 (filter)
     - 113
     - -82.1
     - -3.0
   * - F3 (filter)
     - 14
     - -117.8
     - -1.0
   * - lock detector
     - 18
     - -124.3
     - -1.0
   * - S (delay line, from ``sample_valid``)
     - 25
     - -19.1
     - -0.2
   * - control (schedule, tap-reset controller)
     - 13
     - -19.8
     - -0.2

In all 2,308 endpoints fail, WNS -124.3 ps and TNS -138.4 ns. Seventeen of the 20 worst
distinct paths are limited by logic depth: 18 to 32 cells that take 720 to 820 ps, with
under 10 ps of wire. The other three are F2 paths of 7 and 14 cells through loaded
carry-save rows and an E2 path with 19 loads on one net. The launch clock arrives 10 to
30 ps after the capture clock on eleven of them. The delay line fails only from the
``sample_valid`` pin, whose 403 ps inside the block (833 - 400 - 30) pass nets of 32, 13
and 12 loads. F1, F4 and the symbol outputs do not fail.

At 833 ps a stage has 648 to 708 ps for logic after the 30 ps uncertainty, the 17 to 33
ps setup and 67 to 100 ps clock-to-output of the scan flip-flop, and up to 22 ps of derated
clock path that the reconvergence credit does not return. The release's cones were built
for 1 GHz, so they must lose 10 to 20% of their delay.

Symbol outputs
~~~~~~~~~~~~~~

The symbol budget is 450 ps outside, so 353 ps remain at 833 ps after the uncertainty.
The port delays count from the mean clock arrival at the registers, so the insertion is
not spent from it. On release 1.1 each symbol leaves its output register 289 to 323 ps
after the clock edge at the pin and reaches its pin by 370 ps, which meets the budget with
184.5 ps to spare at 833 ps.

The views state the same in the chip's terms. The grade's SS view gives clock-to-output of
306.7 to 357.2 ps, which includes the block's insertion of 195.9 to 234.7 ps. Carrier
recovery's registers must be clocked with that insertion, as the 350 ps insertion target
intends. They then have 191.7 ps to spare. Clocked at the edge on the block's ``clk`` pin,
they would have 833 - 30 - 357.2 = 445.8 ps, 4.2 ps short of their 450 ps. At 1 GHz the
same case kept 623.8 ps with release 1.1's view, so the balance was never binding before.

How the groups close
~~~~~~~~~~~~~~~~~~~~

1. Synthesis at the grade's period. The same RTL is mapped for 833 ps, so the
   carry-propagate adders of G2, T, F3 and E2, the carry-save rows of F2 and G1, the square
   sums of the lock detector and the pilot difference of E1 are rebuilt for delay inside
   their stages. The synthesis estimate of the layout meets 833 ps (3 ps to spare) with
   1.6% more cells and 1.5% more area.
2. SLVT in setup repair. Repair after the clock tree and on global routes may use SLVT
   cells, on the cells of failing paths alone, and the sizes and flip-flops that the flow
   bars in LVT stay barred in SLVT. Hold and electrical repair stay in LVT, with the hold
   margin of 15 ps after the tree and on global routes. The ECO stage repairs setup first
   and hold last, with a margin of 5 ps, so that no later swap takes the hold margin. We
   expect under 10% SLVT against the limit of 25%.
3. Logic moved between existing stages, only for a group that still fails after 1 and 2,
   and without a new stage. The candidates are E2 to E3 (the error product's last adder)
   and F3 to F4 (the upper half of the carry-propagate add), since E3 and F4 keep over 80
   ps on the grade's first layout (81.5 and 134.2 ps). T keeps under 30 ps there, so it
   takes nothing from G2. Each move needs an RTL change that the equivalence job proves
   and that goes under ``[[retimed]]`` with its reason.
4. Register copies stay as in release 1.0 (bound 14, 12 on the taps). The only fan-out
   bound path starts at the ``sample_valid`` pin, which synthesis rebuilds for the period.
5. Placement, macros and pins stay. Wires take under 10 ps on the worst paths, and the
   same seeded placement keeps the data flow along the centre line. The grade copies
   release 1.0's pin shapes from its final DEF, since the pin placer would place them anew
   for another netlist.
6. Clock tree. The tree builder keeps its 60 ps skew bound, with insertion under 300 ps
   at SS and skew under 60 ps over all sinks with the SRAM pins (limits 350 and 80 ps).
   We plan no useful skew, because clock arrival costs at most 30 ps on the worst paths
   and the uncertainty already takes 30 ps of the period.

The grade's netlist for 833 ps starts at 54.77% of the frozen core, over the 54.5% that
the floorplan check allows for a later netlist in the outline of the RTL freeze. The die,
core, macros, pins and keep-outs stay as they are, and the grade must place legally and
route with no violation.

Power and drop
~~~~~~~~~~~~~~

Switching power grows with the clock by 1.2, so about 48 mW at the workload against
40.9 mW for release 1.1, and the static drop from 0.83% to about 1.0% of the rail, under
the limit of 2%. SLVT cells add leakage, which is a small share at SS.

Outcome
~~~~~~~

Steps 1 and 2 closed every group on the first layout (run R10b), so the grade needs no
RTL change and its sources are release 1.1's. With SLVT on failing paths alone (R10c) the
routed block keeps +18.0 ps at SS in the flow's own timing, with 41 SLVT cells, insertion
253.3 ps and skew 25.8 ps. The sign-off figures are in the run records.

Revision B of the grade
-----------------------

Revision B (level ``aeq_1200b``, release 2.2) is release 2.1's function laid out anew on
the grade's die, core, pins and pin order, so that the chip takes it in place of release
2.1. It recovers the power and area that the grade's first layout left behind, keeps
every macro channel empty through all stages, and carries spare cells for fixes in metal
alone. The targets are the grade's, with two goals of its own: at most 46.0 mW in the
sustained window and at most 9,200 um2 of placed standard cells, spare cells included.

Where release 2.1's power goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We took release 2.1's sign-off report (run R13c) apart by instance. Registers, clock
gates and macros are named, and every other cell goes to the unit whose registers its
output reaches first (``scripts/power_area_breakdown.py``, run R14a). All 59,296 cells
were attributed.

.. list-table:: Release 2.1 in the sustained window, by group
   :header-rows: 1

   * - Group
     - mW
     - Internal
     - Switching
     - Leakage
   * - SRAM macros, Liberty
     - 13.44
     - 12.91
     - 0.02
     - 0.52
   * - SRAM macros, the specification's figures
     - 3.80
     -
     -
     -
   * - Flip-flops
     - 13.13
     - 10.77
     - 2.33
     - 0.03
   * - Logic
     - 12.64
     - 5.29
     - 7.31
     - 0.04
   * - Clock tree and gates
     - 5.43
     - 2.12
     - 3.30
     - 0.00
   * - Total
     - 48.44
     - 31.09
     - 12.97
     - 0.59

.. list-table:: Release 2.1 by unit (mW, logic by the registers that it feeds)
   :header-rows: 1

   * - Unit
     - Cells
     - Flip-flops
     - mW
   * - Filter
     - 14,288
     - 1,567
     - 10.90
   * - Delay line
     - 3,396
     - 1,029
     - 4.63
   * - Gradient
     - 20,596
     - 2,386
     - 4.43
   * - Tap bank
     - 6,827
     - 1,475
     - 1.43
   * - Error units, lock detector, queues
     - 8,866
     - 2,470
     - 3.68
   * - Pilot reader, tap-reset controller, registers, APB, resets
     - 5,490
     - 1,336
     - 2.04
   * - Clock tree, clk and pclk
     - 447
     - 0
     - 4.57
   * - SRAM macros
     - 4
     - 0
     - 17.24

The four macros draw 13.4 mW of Liberty power, and the kit's views charge it almost all
at the clock pin: 1.345 pJ on each edge, whatever ``ce_in`` holds. The macros are clocked
every cycle, but in the sustained window the snapshot macros are never enabled and the
template macros are enabled in 10.9% of the cycles. The 9,575 SDFHx1 flip-flops draw
12.8 mW, 1.33 uW each, most of it at the clock pin, and 2,354 of the registers are copies
made for the fan-out limit.

Where the area goes
~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 2.1's placed standard cells by kind (um2)
   :header-rows: 1

   * - Kind
     - Cells
     - um2
   * - Flip-flops (scan twins)
     - 9,896
     - 3,618.6
   * - of which register copies
     - 2,366
     - 863.1
   * - of which the scan premium over plain flip-flops
     -
     - 722.8
   * - Logic from synthesis
     - 43,444
     - 4,997.3
   * - Hold buffers
     - 3,474
     - 277.2
   * - Setup and electrical repair, port buffers
     - 1,762
     - 125.1
   * - Clock tree and clock gates
     - 689
     - 205.1
   * - Total (tap, fill and decap cells apart)
     - 59,292
     - 9,225.4

By unit the copies sit in the delay line (725, 264 um2), the tap bank (575, 210 um2), the
gradient (346), the error units (410) and the lock detector (66). Synthesis copies every
register over 14 readers and the tap registers over 12, counted before its last mapping,
so that no register passes 24 loads after placement (run R2, run R5). Most copies serve
registers that would stay under 24 with fewer of them: in the mapped netlist, 2,336
instances at 23 readers each would serve the 3,679 that the copied registers take.

Synthesis for 833 ps gave release 2.0.1 1,424 cells (166 um2) more than release 1.0's at
1 ns, mostly in the tap bank (+673 cells), the gradient (+462) and the error units (+223),
with 655 more cells of x2 drive. Release 2.1's patch adds 1,060 cells (54 um2).

Recoveries
~~~~~~~~~~

Each recovery removes one cause above. We judge each at synthesis or placement on its
figures and keep what pays.

.. list-table::
   :header-rows: 1

   * - Recovery
     - Cause removed
     - Expected gain
     - Slack cost
   * - Clock gates at the SRAM clock pins (RTL patch, ``grade/aeq_1200b``)
     - The macros are clocked in idle cycles, and the views charge each edge
     - About 12 mW (6.5 mW of the idle snapshot macros, 5.8 of the template macros), 1 um2 added
     - None expected: the enables are registers with 460 ps to spare, and each gate hangs one level up the tree so that its delay replaces a buffer's
   * - Register copies by plan for the delay line's samples and the tap registers
     - The bound of 14 readers before the last mapping copies registers that stay under the limit
     - About 700 flip-flops, so about 260 um2 and 0.9 mW with their clock loads
     - A register drives up to 21 readers in place of about 10, which repair buffers where a path needs it
   * - Channels kept hard after placement
     - The tree stage turned the blockages soft, so the legalizer could put any cell there
     - No cell in a keep-out
     - Hold buffers at the SRAM pins stand 5 um further out
   * - Spare cells
     - No layout had any
     - 91 um2 and about 0.07 mW added
     - None: fixed before placement, inputs tied
   * - Not taken: clock gates inferred by synthesis for the remaining enables
     - Registers with an enable keep a multiplexer and a free clock
     - 903 bits gated, but gated registers can't be copied, so the delay line's samples pass the fan-out limit, and the symbol outputs missed 833 ps by 19 ps at synthesis
     - Judged at synthesis and not taken

The copy plan needs no RTL change. A probe synthesis with one bound of 22 readers gives
each register's readers in the mapped netlist, and ``scripts/copy_plan.py`` gives each
register of the delay line's samples and the tap bank as many copies as bring it to 21
readers, which leaves room for the scan load and one more. Synthesis does not share the
readers out evenly (one instance in ten gets a third more than the mean), and each
mapping moves a few readers between registers, so synthesis runs again with the plan
raised for every planned instance over 21 readers, aimed at 15, until a synthesis leaves
none. The plan settled in nine rounds (run R14). Other registers keep the bound of 14,
since their readers move between copies and equal replicas from one mapping to the next.

The SRAM clock gates are hung on the tree after it is built, like the SRAM clock pins
before them. An ICGx1 would take about 134 ps into the 25 fF clock pin, so the tree stage
swaps each for an ICGx4 (about 60 ps) and hangs it two buffers above the leaf nearest the
SRAM, so that the gate's delay takes the place of the two buffers'.

Keep-outs
~~~~~~~~~

The cell ``_062225_`` (OR5x1) in the south-east template SRAM's channel of releases 2.0.1
and 2.1 was put there by the tree stage. That stage turned the channel blockages soft, so
that hold buffers could stand at the SRAM pins, and its legalization then moved this
logic cell 0.3 um east into the channel. Revision B keeps the blockages hard through every
stage (``soft_channels`` off in its settings), so hold buffers stand outside, and the
floorplan check runs on the final database as well, where it allows taps, fill and decap
cells only.

Spare cells
~~~~~~~~~~~

A group of spare gates stands at each point of a grid of about 18 by 18 um over the rows,
or, where the point lies beyond a row's end, at the first place along the row clear of
the channel, so that every point of the rows outside the macros and channels is within
15 um of a group in a straight line (56 groups, the farthest point 13.9 um). A group holds two inverters, a buffer, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, an
AO22 (the kit has no two-input multiplexer, so an AO22 with the spare inverter on the
select serves as one), XOR2 and a scan flip-flop, in two rows with a tie cell each. All
inputs are tied low by the group's tie cells, outputs are left open, and the cells are
placed before global placement and fixed, with the gates held from repair. The spare
flip-flops take ``clk`` and are balanced by the tree, so that a fix that uses one gets a
clock like its neighbours'. They stay out of the scan chains with SI, SE and D tied low,
so a fix that uses one must stitch it into a chain in metal or leave it unscanned.
Names are ``spare_COLUMN_LINE_KIND_INDEX``, and ``make aeq_1200b-spares SPARE_AT=...``
lists the nearest spare of each kind to a point or a cell.

Outcome
~~~~~~~

Both goals are met with room (run R14c). Release 2.2 draws 33.8 mW in the sustained
window against 48.4 mW, 12.2 mW of it at the SRAM macros' clock pins, which rests on their
typical-only views, and 2.4 mW in the standard cells, mostly from 578 fewer flip-flops
(the delay line 1.95 mW lower). Its placed standard cells take 8,982.5 um2 against
9,225.4 um2, with 91.4 um2 of spare cells. The netlist starts at 53.21% of the frozen
core, and no cell stands in a channel of the final database. Setup at SS keeps +7.9 ps on
the ``switch_path`` input, which carries two hold buffers, and +17.1 ps inside the block;
hold at FF keeps +11.3 ps. Not taken: the 3,334 hold buffers (263 um2), most of them on
scan paths (2,630 of their chains end at a scan input), which chains ordered by clock
leaf might save, and clock gates inferred by synthesis.

Revision C of the grade
-----------------------

Revision C (level ``aeq_1200c``, release 2.4) is release 2.3's function with two fixes of
the APB crossing in the RTL (errata T4 and T5 of the interface specification), laid out
anew with revision B's floorplan, settings, copy plan and spare cells. A change in metal
was judged first and not taken. The read data register's hold across a core reset
changes the load condition of 33 flip-flops, and the front end needs a flip-flop on
``pclk``, while every spare flip-flop hangs on the ``clk`` tree. Release 2.3's metal
change is not needed either, since ``COLDSTART`` now comes from the RTL.

The fixes add four flip-flops: one that remembers an answered request, a two-bit count
of the first edges out of reset in the register file, and one delayed copy of the
request in the front end. Synthesis gives 51,897 cells against release 2.2's 52,333, and
the copy plan settled in round 19 (nine for revision B), with 513 copies of 311
registers of the delay line and the tap bank. The netlist starts at 53.08% of the frozen core.

Outcome
~~~~~~~

The layout meets every target with more setup margin than revision B (run R16). Setup at
SS keeps +20.2 ps on the ``switch_path`` input (revision B: +7.9 ps) and hold at FF +11.8
ps. The shift mode's worst setup is +112.1 ps on the APB read crossing. The block draws
34.3 mW in the sustained window, and its placed standard cells take 8,989.4 um2, both
within revision B's goals. Clock insertion is 255.5 ps and skew 23.3 ps, 38 cells are
SLVT, the largest register fan-out is 23, and no cell stands in a macro channel. The ECO
stage found nothing to repair, and all 784 spare cells are free.
