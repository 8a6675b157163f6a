Integration notes
=================

These notes are for the chip team that places ``aeq`` beside the dispersion-compensation
block (west), carrier recovery (east) and the framer and APB fabric (south). The ports and
registers are specified in :doc:`interface`.

Hand-off views
--------------

A plain ``make`` rebuilds every view from the repository into ``build/views``. Nothing
built is committed. The outline is a die of 180.144 x 112.590 um, frozen with the RTL
(run R6); the pins stand where :doc:`plan` (section Floorplan) places them.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - the routed block with fill, macros as the kit's abstracts
   * - LEF
     - abstract for the top-level floorplan and router
   * - Liberty, SS and FF
     - timing views, each written in a session of its own with only its corner loaded
   * - Netlist
     - the final netlist with scan stitched
   * - SPEF, SS and FF
     - extracted parasitics
   * - SDC
     - the block's constraints by mode (``func`` and ``shift``)

Clocks and resets
-----------------

* ``clk`` must arrive at the south edge just east of the south-west macro. The block
  balances its tree from that pin, with at most 350 ps insertion and 80 ps skew at SS, so
  carrier recovery can be balanced against it.
* ``pclk`` is asynchronous to ``clk``. No phase relation is assumed.
* ``rst_n`` and ``presetn`` are asynchronous at the pins and act four edges of their own
  clock after they change. Hold each low for at least four edges of its clock.

Port timing
-----------

The block's budgets assume 400 ps outside on the sample inputs, 450 ps on the symbol
outputs, 550 ps on the framer inputs and 4.5 ns on APB, each counted from the mean clock
arrival at the block's registers. The sample and symbol registers sit at the west and east
pins so that abutting neighbours meet these budgets.

Power
-----

The supply pins are on M9, over an M8 and M9 mesh. Signals use M1 to M7 only. The static
drop inside the block is held to 2% of the supply, with 1.2 mW for each snapshot SRAM and
0.7 mW for each template SRAM. A hierarchy above the block must share its own drop
budget with this one, since the drops add.

Software sequence
-----------------

1. After ``presetn`` and ``rst_n``, write the pilot templates, ``PILOT_AMP``,
   ``PILOT_FRAME``, ``CM_RADIUS``, the lock thresholds and the schedule.
2. Write 1 to ``CTRL.RESTART`` to start the schedule from entry 0 with the new settings.
3. Poll ``STATUS`` for lock. Set ``SNAP_INTERVAL`` to keep snapshots of the current path,
   or write ``CTRL.SNAPSHOT``.
4. On a protection switch, the framer pulses ``switch_event`` with ``switch_path`` at the
   new path. The block restores that path's latest set by itself.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` at 1, both
clocks at 100 MHz. Chains 0 to 6 are on ``clk`` and chain 7 on ``pclk``. The chains and
their lengths are listed by the flow in ``build/flow``.
