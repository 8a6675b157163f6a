R6: signed-off run after the last RTL change, and the RTL freeze
================================================================

Three commits answer the misses of R5:

* ``b5dfaa2`` (RTL): the register bank writes and resets ``pilot_amp_y`` together with
  ``pilot_amp``, and the Y error unit reads the replica. R5 had bit 0 of ``pilot_amp`` at
  28 loads, and synthesis may not copy a register that the APB crossing loads.
* ``737ac74`` (synthesis script): the tap registers are copied above 12 readers instead
  of 14. In R5 bit 10 of every tap part had 23 to 25 loads after placement, since the
  Booth rows of the filter gain readers in the last mapping that synthesis does not count
  before it.
* ``fdba5c6`` (floorplan and check): along the template SRAMs a tap column stands 1 um
  inside the row-end caps. The floorplan now blocks every span between the cap columns of
  the 5 um channel (the placer refuses a blockage over a fixed cell, DPL-0033, which a first
  try with one blockage over the tap column met), and ``check_floorplan`` asks for every
  such span wider than three sites to be covered. With one span unblocked on a copy of
  the placed database the check failed as it should:

  .. code-block:: text

     check_floorplan: channel u_pilot.u_template_x.u_macro FAIL (blockage missing over x 168.642-169.204, 0 logic cells inside )

Before the whole run, the ``rtl`` check was run alone on the placed netlist of the new RTL
(a scratch configuration with the placed DEF as the final netlist) and passed all its
items. Why it left registers unpaired on the R5 netlist was not found; with these
commits it pairs them.

R6a: the block was rebuilt from synthesis with the committed flow and signed off with
``signoff run signoff/aeq.toml --record -j 8`` (27 minutes). Every check passed, and
``rtl`` then failed only on its pending row, which had nothing left to cover:

.. code-block:: text

   FAIL  rtl          7 of 8 items passed, 1620 s
           fail pending/*: nothing fails under the pending row aeq:rtl: remove the row

R6b: with ``signoff/pending`` emptied (commit ``83cf7e4``), the same build was signed off
again with the same command (about 30 minutes); its verdict and figures are below and in
``runs/signoff.csv``, which it wrote.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1662 s
           note: not a full proof: 258 of 31894 compare points rest on 20000 random cycles (u_adapt.u_error_x.e1_modulus[10], ... and 255 more)
   PASS  drc          3 of 3 items passed
           note: the deck ran on 46 of the die's 228 windows; --seed draws others
   figures: synth_cells=52242 die_area_um2=20282 core_area_um2=19655 cell_area_um2=9038.1 power_mw=37.094
            setup_slack_ns=0.048148 hold_slack_ns=0.011247 timed_endpoints=40554
   SIGNOFF PASS aeq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of R6 (the same build for both runs):

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - R6
   * - Setup slack at SS, func / shift (ps)
     - +50.6 / +217.3
     - +48.1 / +247.6
   * - Hold slack, SS / FF (ps)
     - +27.9 / +9.1
     - +32.1 / +11.2
   * - Clock insertion / skew over every sink, ``check_clock`` (ps)
     - 237.4 / 22.1
     - 245.0 / 27.4 (9,782 sinks)
   * - Clock skew of the sign-off command, registers (ps)
     - 20.3
     - 27.0
   * - Registers over 24 loads, ``check_fanout``
     - 2 (largest 28)
     - 0 (largest 24)
   * - Channel rule, ``check_floorplan``
     - fails at the template SRAMs
     - passes, no logic cell in any channel
   * - Placed cells / synthesized cells
     - 58,093 / 52,736
     - 57,568 / 52,242
   * - Start utilization, die, core
     - 53.97%, 180.144 x 112.590, 177.984 x 110.430 um
     - 53.92%, 180.144 x 112.590, 177.984 x 110.430 um
   * - IR drop, power
     - 0.82%, 36.8 mW
     - 0.82%, 37.1 mW
   * - DRC judged markers, LVS
     - 0, pass
     - 0, pass
   * - Coverage lines / branches, mutants all / control
     - 100% / 100%, 100% / 90%
     - 100% / 100%, 100% / 90%

The project's own checks ran on the same build: ``make check-flow`` (``check_floorplan``,
``check_fanout``, ``check_placed``: all pass), ``make check-routed`` (``check_clock``,
``check_vt``: pass, 0 of 57,568 cells SLVT), ``make equiv`` (the equivalence proof of the
placed netlist against the RTL: pass), ``make scan-sim SCAN_NETLIST=build/flow/final.v``
(all 8 chains of the final netlist flushed: pass; chain lengths 1396, 1396, 1396, 1397,
1396, 1396, 1397 on ``clk`` and 90 on ``pclk``) and ``make xcheck`` (pass).

The two mutants that survive are the ones of R5, argued unreachable in the bench's notes:
``reset_replica[SRAM_GROUP]`` stuck at 0 in ``u_tap_ctrl.read_return`` and
``read_return[g]`` stuck at 1 in ``u_pilot.template_rdata``.

Global routing left 13 g-cell edges over their adjusted capacity, all with free tracks;
detailed routing ended with 0 violations.
