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
pin. Clock gates (``aeq_clock_gate``) gate the taps and the gradient pipeline with the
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
