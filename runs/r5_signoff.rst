R5: recorded whole sign-off after the symbol copy
=================================================

Commit ``02602ce`` gives the error units their own copy of the symbol registers (R4). The
block was rebuilt from synthesis with the committed flow and signed off with
``signoff run signoff/aeq.toml --record -j 8`` (29 minutes), which wrote
``runs/signoff.csv``. Our own scripts ran on the same build.

.. code-block:: text

   SIGNOFF FAIL aeq (not signed off): 27 passed; failed: rtl
   setup_slack_ns=0.050557 hold_slack_ns=0.009102 power_mw=36.804 synth_cells=52736
   check_clock: 9618 sinks at SS, insertion 237.4 ps, skew 22.1 ps
   check_fanout: FAIL (2 registers over 24 loads)
   check_floorplan: FAIL (2), the channel blockages at the template SRAMs

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - Setup / hold slack (ps)
     - +42.6 / +11.6
     - +50.6 / +9.1
   * - Registers over 24 loads
     - 8 (largest 32)
     - 2 (largest 28)
   * - Clock insertion / skew, all sinks (ps)
     - 251.7 / 25.2
     - 237.4 / 22.1
   * - Placed cells
     - 57,664
     - 58,093
   * - Failing checks of the command
     - record
     - rtl

The ``rtl`` check found 545 RTL registers and 1,799 netlist registers without a partner
(among them the synthesis copies, which it had paired in R4), and then called 6,235
next states different. The final netlist was proved equal to the synthesized one
(``equiv`` passed), and the equivalence proof of the flow showed the placed netlist equal to the RTL with copies
allowed, so we read this as the check failing to pair registers, not as a functional
fault. A second run of the check alone on an idle machine
(``--only rtl --out build/so-rtl``) failed the same way, so load is not the cause. The
registers that the equivalence proof covers could be listed under ``[[retimed]]``, but here the unpaired registers span every large unit, and a list that wide would
leave the check little to judge. The miss stays listed until the cause is found.

The two own-check misses are in ``signoff/pending``. ``u_regs.pilot_amp[0]`` feeds the
pilot points of both error units, and synthesis refuses to copy it, so it needs an RTL
replica per error unit. One tap bit sits at 25 loads. The channel rule of
``check_floorplan`` expects the blockage to reach within 1.5 um of the macro, while the
floorplan script stops it at the row-end caps, which at this die width lie 2.17 um away.
No logic cell stands in either channel.
