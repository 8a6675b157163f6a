Integration notes
=================

``aeq`` is a flat hard block that sits between the dispersion-compensation block (west),
carrier recovery (east) and the framer and APB fabric (south). It is one subcarrier's
equalizer, so the chip places 32 of them. The ports and registers are specified in
:doc:`interface`, and the floorplan and clocking are derived in :doc:`plan`.

Figures marked R6 come from run R6 (``signoff run signoff/aeq.toml --record`` at commit
``83cf7e4``, on the build of the RTL frozen at ``b5dfaa2``). The release build of run R8
has the same netlists and layout, and gave the same timing, clock and scan figures (run
record R8). Figures marked with a script name were printed by that script on the R6
build and again on the release build: ``check_views`` (``make
check-views``), ``check_clock`` (``make check-routed``) and the scan shift simulation
(``make scan-sim``).

Views
-----

A plain ``make`` writes the views into ``build/views``, and ``make check-views`` reads
them back as the chip takes them. It builds a top with one ``aeq``, links it against the
LEF and both Liberty files, and holds the pins to the RTL ports and the pin plan and the
timing arcs to the port budgets at SS and FF. Nothing built is committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - Layout
     - ``aeq.gds``
     - routed block with fill, macros as the kit's abstracts
   * - Abstract
     - ``aeq.lef``
     - outline, signal pins, M9 supply straps, obstructions
   * - Timing, SS and FF
     - ``aeq_ss.lib``, ``aeq_ff.lib``
     - functional mode, each corner written in a session of its own
   * - Netlist
     - ``aeq.v``
     - final netlist with the scan chains stitched
   * - Parasitics
     - ``aeq_ss.spef``, ``aeq_ff.spef``
     - one extraction, the same file for both corners
   * - Constraints
     - ``aeq_func.sdc``, ``aeq_shift.sdc``
     - functional and shift mode, each written from the final database in a session of its
       own with both corners' parasitics, with propagated clocks and the port budgets, each
       port delay counted from a reference register at the mean clock arrival
       (``-reference_pin``), as sign-off counts it

The timing views are written in the functional mode only. Shift mode is held by its SDC
view (``scan_en`` at 1, both clocks at 100 MHz).

Outline and pins
----------------

The die is 180.144 x 112.590 um (20,282 um2, 1.600:1) around a core of 177.984 x
110.430 um, frozen with the RTL (R6). The SRAMs sit flush in the four
corners of the core, 16.72 x 42 um in the west and 8.36 x 42 um in the east. Every signal
pin is a single rectangle on the die edge, 0.024 um wide and 0.084 um deep, on M4 on the
west and east edges and on M5 on the south edge. The north edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 54 28

   * - Edge
     - Layer
     - Pins
     - Span
   * - West
     - M4
     - ``sample_valid``, ``sample_x_i``, ``sample_x_q``, ``sample_y_i``, ``sample_y_q`` (49)
     - y 52.332 to 59.628 um
   * - East
     - M4
     - ``symbol_valid``, ``symbol_x_i``, ``symbol_x_q``, ``symbol_y_i``, ``symbol_y_q`` (37)
     - y 44.172 to 68.460 um
   * - South
     - M5
     - ``clk``
     - x 25.740 um
   * - South
     - M5
     - ``paddr[1:0]`` (not read)
     - x 55.116 to 55.212 um
   * - South
     - M5
     - ``scan_in`` (8)
     - x 55.308 to 55.980 um
   * - South
     - M5
     - ``scan_en``
     - x 60.588 um
   * - South
     - M5
     - ``scan_out`` (8)
     - x 95.244 to 95.916 um
   * - South
     - M5
     - ``frame_start``, ``switch_event``, ``switch_path``
     - x 116.844 to 125.004 um
   * - South
     - M5
     - ``rst_n``, ``presetn``
     - x 117.036 to 120.492 um
   * - South
     - M5
     - ``psel``, ``penable``, ``pwrite``, ``paddr[12:2]``, ``pwdata`` (46)
     - x 117.132 to 124.908 um
   * - South
     - M5
     - ``prdata``, ``pready``, ``pslverr`` (34)
     - x 120.300 to 123.852 um
   * - South
     - M5
     - ``pclk``
     - x 122.316 um

The pins are taken from the LEF by ``check_views``, which also holds them to the spans of
the floorplan: y 44.08 to 68.51 um on the west and east edges, between the macro pairs
and 1 um clear of them, x 55.07 to 125.07 um on the south edge and x 23.80 to 25.80 um
for ``clk``. The pin placer has packed the APB, framer and reset pins into the east end
of the south span, so the chip's wires to them should approach from the south-east.

Clocks
------

``clk`` enters on the south edge at x 25.740 um, 2.9 um east of the 5 um channel beside
the south-west snapshot SRAM. A root buffer stands at the pin and the tree builder balances
every register and SRAM clock pin below it. ``pclk`` is asynchronous to ``clk`` and
reaches the APB front end alone.

Carrier recovery and the dispersion-compensation block must clock their port registers
in step with the block's registers, because every port budget counts from the mean clock
arrival at the block's registers. At SS that is 197.5 to 224.9 ps after the edge at the
block's ``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure, after the edge at the block's pin
     - SS
     - FF
     - Source
   * - ``clk`` at the registers, middle of early and late, earliest to latest
     - 197.5 to 224.9 ps
     -
     - R6, ``check_clock``
   * - ``clk`` skew over 9,782 sinks with the SRAMs (limit 80 ps)
     - 27.4 ps
     -
     - R6, ``check_clock``
   * - ``clk`` insertion, latest with the 5% derate (limit 350 ps)
     - 245.0 ps
     -
     - R6, ``check_clock``
   * - ``clk`` clock-tree path of the views, early to late
     - 184.8 to 226.7 ps
     - 111.3 to 141.5 ps
     - ``check_views``
   * - ``pclk`` clock-tree path of the views, early to late
     - 50.5 to 55.1 ps
     - 31.8 to 34.5 ps
     - ``check_views``
   * - Clock-to-output of the symbols
     - 296.7 to 346.2 ps
     - 176.1 to 199.2 ps
     - ``check_views``
   * - Clock-to-output of ``prdata``, ``pready``, ``pslverr``
     - 163.1 to 231.8 ps
     - 89.8 to 121.9 ps
     - ``check_views``
   * - ``clk`` minimum period of the views (estimate, SRAM paths included)
     - 957.3 ps
     - 532.2 ps
     - ``check_views``

The latest ``clk`` sink is the clock pin of template SRAM Y. The views' figures are read
at 20 ps clock transition and 2 fF on every output.

Port timing
-----------

The budgets are the specification's: 400 ps outside on the samples, 550 ps on the framer
inputs, 450 ps on the symbols, 4.5 ns on APB and 40% of their own clock's period on the
scan ports, each counted from the mean clock arrival at the block's registers, with 30 ps
setup and 8 ps hold uncertainty. ``check_views`` moves that reference to the block's
clock pin by the views' own insertion L, and takes its early (Le) or late (Ll) end against
each check. D is the budget, T the clock period, and the minimum external delay is 0:

* input: D + Ll + setup <= T - 30 ps, and hold <= Le - 8 ps
* output: D + clock-to-output (late) <= T + Le - 30 ps, and clock-to-output (early)
  >= Ll + 8 ps

This rule is slightly harder than the block's own sign-off, which counts from one
reference register near the mean arrival. No port has a path to or from an SRAM
(``check_views``, from the netlist), so the port figures rest on the standard cells
alone.

.. list-table::
   :header-rows: 1
   :widths: 34 12 27 27

   * - Ports
     - Budget
     - Slack at SS, setup / hold
     - Slack at FF, setup / hold
   * - ``sample_*`` (49, ``clk``)
     - 400 ps
     - 153.0 / 40.8 ps
     - 323.5 / 14.3 ps
   * - ``frame_start``, ``switch_*`` (3, ``clk``)
     - 550 ps
     - 141.2 / 60.1 ps
     - 267.1 / 20.5 ps
   * - ``symbol_*`` (37, ``clk``)
     - 450 ps
     - 358.6 / 62.0 ps
     - 432.0 / 26.6 ps
   * - APB inputs (46, ``pclk``)
     - 4.5 ns
     - 5,043.4 / 48.5 ps
     - 5,233.3 / 20.7 ps
   * - APB outputs (34, ``pclk``)
     - 4.5 ns
     - 5,288.7 / 100.0 ps
     - 5,379.9 / 47.3 ps
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` (``clk``)
     - 400 ps
     - 382.5 / 47.4 ps, 400.4 / 62.0 ps
     - 463.8 / 19.3 ps, 476.4 / 23.7 ps
   * - ``scan_in[7]``, ``scan_out[7]`` (``pclk``)
     - 4.0 ns
     - 5,855.5 / 52.1 ps, 5,834.6 / 116.6 ps
     - 5,907.0 / 26.6 ps, 5,900.7 / 55.5 ps

The worst setup on the samples is ``sample_valid`` (190.3 ps at SS), which enables the
whole delay line. ``rst_n`` and ``presetn`` have a setup arc and no hold arc, because the
constraints bound their wire to the first synchronizer stage and do not check hold there.

Resets
------

Each reset pin is asynchronous, passes a two-flop synchronizer and a two-stage register
tree in its own domain, and acts four edges of its own clock after the pin changes. A
reset is seen when its pin is low at a rising edge of its own clock. Either reset can be
asserted alone while the other domain keeps running.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What it does alone
   * - ``rst_n``
     - The core returns to its reset state. The taps take the centre-spike default, the
       snapshot valid flags clear (the SRAM contents stay), ``symbol_valid`` is 0 and
       samples are ignored. When it ends, the current path is loaded from
       ``switch_path`` and the schedule restarts. An APB transfer meanwhile ends at once
       with ``pslverr`` and no effect, and a write that meets the reset may already have
       taken effect.
   * - ``presetn``
     - The APB front end drops its request and ``pready``. The core keeps running with
       its registers, and an access that it has already copied completes there with its
       acknowledge discarded. The first transfer after the reset waits until the
       acknowledge is seen low.

The exact first cycle at which samples and APB transfers are accepted after each reset is
given in :doc:`interface` (section Resets).

Start-up
--------

1. Assert both resets at power-up, with both clocks running, and hold ``rst_n`` low for at
   least two ``clk`` rising edges. Then either hold ``presetn`` low for at least six
   ``pclk`` rising edges, or hold ``rst_n`` low until the front end's first edge in reset
   (the fifth ``pclk`` rising edge counted from the first at which ``presetn`` is low).
   Beyond that the resets may be released in any order (release 2.1; :doc:`interface`,
   Resets). Releases 1.0 to 2.0.1 need the second rule (:doc:`interface`, Errata of
   earlier releases). Then write the pilot templates, ``PILOT_AMP``, ``PILOT_FRAME``,
   ``CM_RADIUS``, the lock thresholds and the schedule.
2. Write 1 to ``CTRL.RESTART`` to start the schedule from entry 0 with the new settings.
3. Poll ``STATUS`` for lock. Set ``SNAP_INTERVAL`` to keep snapshots of the current path,
   or write ``CTRL.SNAPSHOT``.
4. On a protection switch the framer pulses ``switch_event`` with ``switch_path`` at the
   new path, and the block restores that path's latest set by itself.

Power
-----

The block has one supply pair. The grid below is built by the power-grid script of the
flow, and the SRAMs' M4 supply bars are reached from the M5 straps that cross them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - every row
     - cell rails
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - straps over the core and the SRAMs
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - straps
   * - M7
     - vertical
     - 0.544 um
     - 12.0 um
     - joins M6 to M8
   * - M8
     - horizontal
     - 1.6 um
     - 12.0 um
     - mesh
   * - M9
     - vertical
     - 1.6 um
     - 12.0 um
     - mesh and supply pins

The supply pins are the M9 straps, 15 for ``VDD`` (x 5.48 um, then every 12 um) and 15
for ``VSS`` (x 2.28 um, then every 12 um), each running from y 1.07 um to the top of the
core, 111.52 um for ``VDD`` and 111.88 um for ``VSS`` (``check_views``). The sign-off
drop analysis feeds each net over all of its M9 straps along their whole length, so the
chip must connect every strap.

The static drop inside the block is 0.83% (5.8 mV at the typical corner) with 40.9 mW,
the power of the workload's sustained window at one symbol per cycle (R8). The
specification allows 2% per rail, so the block takes 41% of it. In the chip the drops
add, so the chip's grid down to the M9 straps can take at most the remaining 1.17% if the
2% is to hold at the cells.

The sign-off command takes each SRAM's power from the kit's Liberty view and adds the
specification's figure for that instance on top (1.2 mW for each 256x64 snapshot SRAM and
0.7 mW for each 256x32 template SRAM, 3.8 mW in all). Its macro power of 15.1 mW is
therefore 11.3 mW of Liberty power, about 2.8 mW for each macro, plus the 3.8 mW. With
the specification's macro figures alone the block draws 29.6 mW in the sustained window,
and the 40.9 mW above, and the drop computed from it, are on the high side by those
11.3 mW.

.. list-table::
   :header-rows: 1

   * - Power in the sustained window
     - Release 1.0 (R8)
     - Release 1.1 (R9)
   * - Total, as signed off
     - 40.9 mW
     - 40.9 mW
   * - SRAMs, as signed off (Liberty and specification)
     - 15.1 mW
     - 15.1 mW
   * - Total with the specification's SRAM figures alone
     - 29.6 mW
     - 29.6 mW
   * - Static drop, as signed off
     - 0.83%
     - 0.83%

Routing layers
--------------

Signals and clocks route on M2 to M7 inside the block, with the pins on M4 and M5. M1,
M2 and M5 to M9 carry the grid. The abstract obstructs every layer from M1 to M9 over the
whole outline (``check_views``), so the chip routes no wire across the block and reaches
it only at the edge pins and the M9 straps.

Scan
----

``scan_en`` at 1 shifts all 8 chains from ``scan_in[i]`` to ``scan_out[i]``, with both
clocks at 100 MHz, and the clock gates pass the clock meanwhile. ``scan_en`` must be 0 in
functional mode, and the Liberty views time that mode alone, so ``scan_en`` has no arc
in them. The chains were stitched by location after placement, the ``clk`` registers cut
west to east into 7 strips, and each chain starts and ends near the south edge.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Source
   * - 0 to 6
     - ``clk``
     - 1,396, 1,396, 1,396, 1,397, 1,396, 1,396, 1,397
     - R6, ``scan-sim`` on the final netlist
   * - 7
     - ``pclk``
     - 90 (the APB front end)
     - R6, ``scan-sim`` on the final netlist

The shift simulation pushed a pattern through every chain of the final netlist (R6). No
capture patterns exist.

Known limits
------------

* The SRAM timing views are typical only, and the constraints derate them by 10% each way.
  Every figure on a path into or out of an SRAM is an estimate, which covers the ``clk``
  minimum period and insertion above but none of the port figures.
* ASAP7 has one set of extraction rules, so the SS and FF parasitics are one extraction
  (``check_views`` finds the two files the same).
* The Liberty views model the functional mode only. They have no arc on ``scan_en`` and,
  since the APB address is word aligned, none on ``paddr[1:0]``.
* The Liberty writer leaves out internal exceptions given with ``-through`` or ``-to``,
  so the views' minimum periods may be tighter than the block's own timing.
* Where ``check_views`` reads no figure, it checks only that the view is there: the GDS
  and the contents of the SPEF files. ``check_views_sdc`` holds every port delay of the
  SDC views to its budget, its clock and a reference register within 5 ps of the mean
  clock arrival at SS and FF.
* The SDC views delivered with releases 1.0 to 2.3 carry no reference pin, so with
  propagated clocks their port budgets count from the edge at the block's clock pin, one
  insertion earlier than sign-off counted them. A chip timed with them gives the symbol
  outputs of releases 2.0 to 2.3 about 353 ps against a clock-to-output of up to 362.7 ps
  at SS, and checks the ``clk`` inputs' hold against a capture clock 115 to 136 ps later at
  FF. Use the port delays of release 2.4's views, or give those of an earlier release the
  reference of its registers' mean arrival. ``make`` now writes the views of every
  release with the reference.
* No scan capture patterns (ATPG) exist, so stuck-at coverage is unknown.
* Releases 1.0 to 2.0.1 have three errata that release 2.1 fixes: the start-up order, the
  core's reset state one ``clk`` edge early at the crossing, and the snapshot interval
  compared as an equality (:doc:`interface`, Errata of earlier releases). A chip that
  keeps an earlier release holds ``rst_n`` low until the front end's first edge in reset
  (Start-up above). Writing 0 to ``SNAP_INTERVAL`` before a lower value restarts the
  count there, by the specification, but this was not run. The early reset state has no
  workaround.
* The sign-off DRC deck checks a draw of 46 of the die's 228 windows. Nine draws on the
  release GDS covered 170 of them with no judged marker (R8); 58 were never checked.

Release 1.1
-----------

Release 1.1 adds the ``EVENTS`` register at 0x024 (see :doc:`interface`, Events) by an
ECO on the routed release 1.0. For the chip, only the register map changes: 0x024 reads
the event flags and takes clearing writes instead of ending with ``pslverr``. The ports,
pins, outline, clocks, port budgets and latencies are those of release 1.0, and every cell
of release 1.0 stands where it stood (run record R9).

``make eco1`` writes the views of release 1.1 into ``build/eco1/views``, with the same
names and by the same scripts as the views of release 1.0. The LEF has the same pins and
outline. The netlist, GDS, SPEF and Liberty files are new, since 43 cells were added
inside the block. ``make eco1-check-views`` reads them back like those of release 1.0 and
also reads ``EVENTS`` through the APB pins of the netlist view.

Release 2.1
-----------

Release 2.1 is the speed grade ``aeq_1200`` of release 2.0.1 with three errata fixed (see
:doc:`interface`, Errata of earlier releases) by an ECO on its routed database. For the
chip, the start-up rule is the only change: the resets may be released in any order under
the rules of Start-up above. The ports, pins, pin order, outline, clocks, port budgets,
register map and latencies are release 2.0.1's, and every cell of release 2.0.1 stands
where it stood (run record R13). The LEF abstract is release 2.0.1's, byte for byte. The
netlist, GDS, SPEF and Liberty files are new, and the Liberty views gain a setup arc from
``presetn`` to ``clk``, because the core now samples that pin through a synchronizer of
its own. Like the arc to ``pclk`` it comes from the asynchronous pin's bound, not from a
budget.

``make eco2`` writes the views of release 2.1 into ``build/eco2/views``, with the same
names and by the same scripts as the grade's. ``make eco2-check-views`` reads them back
against the grade's budgets, with the new ``presetn`` arc, and reads ``EVENTS`` through the
APB pins of the netlist view.

Release 2.2
-----------

Release 2.2 is revision B of the grade (level ``aeq_1200b``): release 2.1's function laid
out anew on the same die, core, pins and pin order (the ``frozen`` check of
``signoff/aeq_1200b.toml`` against release 2.1's final DEF), so the chip takes it in place
of release 2.1. The register map, resets, start-up rules, latencies, clocks and port
budgets are release 2.1's. Every cell and wire inside is new.

What differs for the chip:

* The views are new: netlist, GDS, SPEF and both Liberty files. The LEF keeps release
  2.1's pins and outline.
* The four SRAM macros are clocked through clock gates of their own, only in the cycles
  that access them, also in shift.
* Power and drop, below, and the timing arcs: the views' ``clk`` insertion and the
  symbols' clock-to-output, read back by ``make aeq_1200b-check-views`` against the
  grade's budgets (run record R14).
* Spare cells for fixes in metal alone, below.

``make aeq_1200b`` writes the views into ``build/aeq_1200b/views`` with the same names as
the grade's, and ``make aeq_1200b-check-views`` reads them back, with the ``presetn`` arc
of release 2.1, and reads ``EVENTS`` through the APB pins of the netlist view. The LEF is
release 2.1's byte for byte.

.. list-table:: Views of release 2.1 (R13) and release 2.2 (R14), at SS unless named
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - ``clk`` insertion in the Liberty view, SS / FF
     - 195.9 to 234.7 / 124.1 to 148.2 ps
     - 185.7 to 218.8 / 114.9 to 136.1 ps
   * - Symbols' clock-to-output
     - 306.7 to 357.2 ps
     - 304.2 to 362.7 ps
   * - Symbols' setup slack with the block's insertion
     - 191.7 ps
     - 176.0 ps
   * - ``clk`` minimum period of the view
     - 815.0 ps
     - 823.9 ps
   * - Power in the sustained window, as signed off
     - 48.4 mW
     - 33.8 mW
   * - SRAMs, as signed off (Liberty and specification)
     - 17.2 mW
     - 5.0 mW
   * - Total with the specification's SRAM figures alone
     - 35.0 mW
     - 32.6 mW
   * - Static drop, as signed off
     - 0.95%
     - 0.67%

Carrier recovery must still clock its symbol registers with the block's insertion: at
the edge on the block's ``clk`` pin they would now be 9.7 ps short (833 - 30 - 362.7 =
440.3 ps), against 4.2 ps in release 2.1. The fall in SRAM power comes from the macros'
typical-only views, which charge their access energy on every clock edge; a production
macro draws little with its enable low, so the chip should plan with the figure that
holds the specification's SRAM figures alone, 32.6 mW.

Spare cells
~~~~~~~~~~~

Release 2.2 holds 56 groups of spare cells, one at each point of a grid of about 18 by
18 um over the rows, so that every point of the rows outside the macros and channels lies
within 13.9 um of a group in a straight line (``check_floorplan``). Each group has 14
cells, 1.6 um2 in all:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Name
   * - Inverters
     - INVx1, INVx2
     - ``spare_C_L_inverter_N``
   * - Buffer
     - BUFx2
     - ``spare_C_L_buffer_N``
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - ``spare_C_L_nand2_N``, ``spare_C_L_nor2_N``
   * - AOI21, OAI21, AOI22, OAI22
     - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - ``spare_C_L_aoi21_N`` and so on
   * - Multiplexer
     - AO22x1 (with a spare inverter on the select)
     - ``spare_C_L_mux2_N``
   * - XOR2
     - XOR2x1
     - ``spare_C_L_xor2_N``
   * - Scan flip-flop
     - SDFHx1
     - ``spare_C_L_flop_N``
   * - Tie cells, one for each row of the group
     - TIELOx1
     - ``spare_C_L_tie_N``

C and L are the grid column and line. All inputs are tied low by the group's tie cells,
and all outputs are open. The flip-flops are clocked by ``clk`` from the tree, balanced
with the registers, so a fix that uses one gets a clock like its neighbours'. They are on
no scan chain (SI, SE and D tied low), so a fix that uses one either stitches it into a
chain in metal or leaves it unscanned and says so. The cells are fixed in place, and the
gates and tie cells carry the database's do-not-touch flag, which a fix must clear before
it connects their pins. ``make aeq_1200b-spares SPARE_AT="x y"`` (um) or
``SPARE_AT=cell`` lists the nearest spare of each kind. The scan checks fail once a spare
flip-flop's output is used while it is on no chain.

Release 2.3
-----------

Release 2.3 (level ``aeq_1200b_eco3``) adds the ``COLDSTART`` register at 0x02C (see
:doc:`interface`, Cold starts) to release 2.2 by a change in metal alone. For the chip,
only the register map changes: 0x02C reads bit 0 and takes clearing writes instead of
ending with ``pslverr`` = 1. The ports, pins, pin order, outline, clocks, port budgets,
resets, start-up rules and latencies are release 2.2's, and every cell, tap, tie and
filler of release 2.2 stands where it stood, with the same master (the ``frozen`` check of
``signoff/aeq_1200b_eco3.toml`` against release 2.2's final DEF, run record R15).

The change takes 19 spare cells in seven groups and rewires them. No cell was added,
removed, moved or resized, and no fill was redrawn: the flow has no metal fill, and the
ECO runs no filler step. 49 nets changed (19 new ones, 11 tie nets that lost pins, and 19
existing nets that gained a branch or lost a pin), and the router moved one neighbour to
make way. The masks of release 2.3 against release 2.2:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Mask
     - Why it changes
   * - M1
     - Each via onto a cell pin has its M1 landing on the pin. No M1 wire was drawn.
   * - V1
     - The vias onto the spare pins that leave their tie nets and onto the pins that
       gain a branch.
   * - M2, V2, M3
     - The new wires, which the router was held to.
   * - V3, M4
     - Removals, and one short shift. In 55 of the 56 groups the tie net of the second
       row bridges the flip-flop's D and SI pins over M4, so each of the two flip-flops
       that the change uses drops that bridge. The router also routed again, on M2 and
       M3, two tie nets that lost other pins and two nets that gained a branch (the core
       reset state and write-data bit 0), which dropped their M4 hops. Three other ways of
       holding the layers changed M4 as well.

M5 to M9, their vias and every base layer are unchanged. A production set of masks for
release 2.3 therefore reuses release 2.2's base layers and takes seven new masks.

What else differs for the chip:

* The views are new: netlist, GDS, SPEF and both Liberty files. The LEF is release 2.2's,
  byte for byte.
* Scan chains 5 and 6 are one flip-flop longer each (1,311 and 1,312): the two new
  registers sit ahead of ``u_tap_ctrl.reset_replica[0]`` and ``u_pilot.template_rdata[0]``.
* Spare cells: 765 of the 784 are left, in 49 complete groups and seven partly used ones.
  Every point of the rows lies within 13.9 um of a group that holds some spares, and
  within 28.7 um of a complete group (farthest at 145.0, 3.1 um, in the south-east corner
  beside the APB front end, where the change took its spares).

``make eco3`` writes the views into ``build/aeq_1200b_eco3/views`` with the same names,
and ``make eco3-check-views`` reads them back like release 2.2's, with ``EVENTS`` read
through the APB pins of the netlist view. The spares that the change used are listed in
``eco/eco3/spares.txt``, with the gate that each implements, and ``check_floorplan``
fails a spare that drives a load or has an input off its ties unless that list names it.

Release 2.4
-----------

Release 2.4 (level ``aeq_1200c``) is revision C of the grade: release 2.3's function with
errata T4 and T5 fixed (see :doc:`interface`, Resets and Errata of earlier releases), laid
out anew from the patched sources with revision B's floorplan, settings and copy plan.
For the chip, two outcomes of APB transfers that meet a core reset change. A read
acknowledged before a core reset ends either with its data and ``pslverr`` = 0 or with
``pslverr`` = 1 and ``prdata`` = 0, and a transfer set up at the first ``pclk`` edge after
a core reset is either performed and ends with ``pslverr`` = 0, or ends with ``pslverr`` =
1 and has no effect, so software may repeat it. A write that meets a core reset may
still have taken effect, as before. The ports, pins, pin order,
outline, clocks, port budgets, register map with ``EVENTS`` and ``COLDSTART``, resets,
start-up rules and latencies are release 2.3's (the ``frozen`` check of
``signoff/aeq_1200c.toml`` against release 2.2's final DEF, which release 2.3 kept).

What else differs for the chip:

* Every cell and wire inside is new, and so are the netlist, GDS, SPEF and both Liberty
  files. The LEF abstract is release 2.2's (and 2.3's), byte for byte.
* The SDC views give every port delay with the reference register at the mean clock
  arrival (Views above). Release 2.3's views counted from the clock pin.
* At SS the block's ``clk`` insertion in the views is 198.8 to 236.8 ps, and the
  symbols' clock-to-output is 313.2 to 369.4 ps (release 2.3: 304.2 to 362.7 ps), with
  182.3 ps of setup slack on the symbols under the rule of Port timing above
  (``check_views``).
* Scan chains 0 to 6 hold 1,312 or 1,313 flip-flops and chain 7 holds 91 (one more, the
  front end's delayed request). The 56 spare groups (784 cells) are all unused, and every
  point of the rows lies within 13.9 um of a complete group.
* Power in the sustained window is 34.3 mW against 33.8 mW, and the static drop 0.68%.

``make aeq_1200c`` writes the views into ``build/aeq_1200c/views`` with the same names,
and ``make aeq_1200c-check-views`` reads them back like release 2.2's, with ``EVENTS``
read through the APB pins of the netlist view and the SDC views held to the budgets and
the reference register.

Later changes
-------------

The released RTL and scripts stay as they are, so that ``make`` rebuilds the frozen
database. Two clean builds at 8 threads gave the same netlists, DEF, SPEF and GDS, byte
for byte (run record R7). A later change is made as an ECO on that database:

* The change is a script in ``eco/`` that works on a copy of the frozen routed database.
  A round follows the flow's own ECO stage (``flow/eco.tcl``): extraction at SS and FF,
  the edits or repairs, placement of new and resized cells only, incremental global
  routing of the nets whose pins changed, detailed routing to no violations, and fill.
* An RTL or testbench change is a patch in ``eco/`` that ``make`` applies to a copy of the
  sources. The patched RTL is synthesized to give the netlist that the equivalence check
  compares the patched layout with.
* The ECO has its own sign-off configuration, which includes the same limits file and
  adds its own targets and a ``[frozen]`` table with the release's final database as its
  start. It keeps ``pins`` and ``outline`` always, and ``placement`` or ``base_layers``
  where the change is meant to leave them.
* The ECO is signed off on its own configuration like the release, and its final
  database, GDS and views are written by the release's own scripts from the ECO's
  database. ``eco/eco1`` is the first such change, ``eco/eco2`` (release 2.1) the
  second and ``eco/eco3`` (release 2.3) the third.
* A change that an ECO cannot carry, or a revision of the layout, is laid out anew from
  the patched sources on the same die, pins and pin order (revisions B and C of the
  grade). An ECO that such a layout replaces leaves the build, and its scripts run at
  its release's commit.

Speed grade aeq_1200 (releases 2.0 and 2.0.1)
----------------------------------------------

Release 2.0 is the speed grade ``aeq_1200``: release 1.1's function at 1.2 GHz on the
same die. It takes release 1.1's place on the chip for lines of up to 1.2 GBaud per
subcarrier, one dual-polarization symbol per ``clk`` cycle. The layout was made anew from
release 1.1's sources, synthesized for 833 ps, so every cell and wire inside is new.

What stays the same for the chip:

* The outline, the ports, the pin shapes, their layers and their order, copied from
  release 1.0's final DEF (the ``frozen`` check of ``signoff/aeq_1200.toml``). The LEF
  abstract differs from release 1.1's only in its obstruction, which adds the SLVT
  implant layers over the block.
* The register map with ``EVENTS`` at 0x024, the resets, the start-up sequence, the
  filter latency of 5 cycles and the update latency of 13.
* ``pclk`` at 100 MHz, the APB budgets, the power grid and its supply pins, and the
  routing layers.

What differs:

* ``clk`` is 833 ps. The grade's SDC (``constraints/aeq_1200``) differs from release
  1.0's in the period, the bound on the APB crossing paths (one core period, 833 ps) and
  the bound on the reset pins (half of one, 416.5 ps).
* The timing views. At SS the block's ``clk`` insertion is 195.9 to 234.7 ps, and the
  symbols' clock-to-output is 306.7 to 357.2 ps. Carrier recovery must clock its symbol
  registers with the block's insertion: it then keeps 191.7 ps, and clocked at the edge
  on the block's ``clk`` pin it would be 4.2 ps short of its 450 ps (833 - 30 - 357.2 =
  445.8 ps). At 1 GHz that case had 623.8 ps.
* SLVT cells: 41 of 59,265 (0.07%), against none in release 1.1.
* Power, below.

``make aeq_1200`` writes the grade's views into ``build/aeq_1200/views`` with the same
names as release 1.0's, and ``make aeq_1200-check-views`` reads them back against the
grade's budgets and also reads ``EVENTS`` through the APB pins of the netlist view.

.. list-table::
   :header-rows: 1

   * - Power in the sustained window
     - Release 1.1 at 1.0 GHz (R9)
     - Release 2.0 at 1.2 GHz (R11)
   * - Total, as signed off
     - 40.9 mW
     - 48.4 mW
   * - SRAMs, as signed off (Liberty and specification)
     - 15.1 mW
     - 17.2 mW
   * - Total with the specification's SRAM figures alone
     - 29.6 mW
     - 35.0 mW
   * - Static drop, as signed off
     - 0.83%
     - 0.95%

As for release 1.1, the signed-off SRAM power is the kit's Liberty power of each macro
(13.4 mW in all at 1.2 GHz, 3.4 mW each) with the specification's 3.8 mW added on top.
With the specification's macro figures alone the grade draws 35.0 mW. The drop of 0.95%
(6.7 mV) leaves the chip's grid 1.05% of the 2% per rail. Release 2.0 was not signed off,
because four runs of release 1.1's testbench could not judge a design at 0.833 ns (run
record R11). Release 2.0.1 is the same layout and views, byte for byte, signed off under
the corrected testbench (run record R12).
