R2: register fan-out after placement
====================================

The first placement at 7 taps (R1, commit ``bf6fd3d``) met timing but failed the
fan-out check (``scripts/check_fanout.tcl``): 915 ``clk`` registers drove more than 24
loads, counted through buffers and inverters.

.. code-block:: text

   check_fanout: 9464 clk registers, largest load count 63, limit 24
     63 loads: u_delay_line.g_copy\[1\].sample\[0\]\[1\]\[0\]
   check_fanout: FAIL (915 registers over 24 loads)

By group, the step-exponent replicas of the gradient (224 registers, up to 51 loads), the
tap bits (166, up to 32), the delay-line samples (110, up to 63, bits 1:0 of each sample
being Booth digit 0 itself), the error replicas (280, up to 53) and the tap-bank selects
(56) made most of it. The RTL replicas were planned per tap column, but the Booth
selectors read each multiplicand bit in two positions of every row, so each replica
carried about twice the loads that the plan counted.

Fix: synthesis now copies every register that the RTL replicas leave over the limit, with
a bound of 14 readers, because scan stitching adds one load and the last mapping adds
more. The E1 registers of the error units and the SRAM return flags get copies by count,
since the bound cannot share out their readers. The equivalence proof pairs the netlist
with a copy-free reference through the synthesis hints (two proof jobs).

.. list-table::
   :header-rows: 1

   * - Synthesis setting (5 taps)
     - Registers over 24 loads
     - Largest load count
   * - no copies
     - 656
     - 65
   * - copies above 20 readers
     - 166
     - 28
   * - copies above 16 readers
     - 19
     - 25
   * - copies above 14 readers, copies by count for the E1 registers and SRAM return flags
     - 8
     - 32

Synthesis counts readers before its last mapping, and stitching adds one load to every
flip-flop, which is why the bound lies well under 24. The eight left were the symbol
output registers, which synthesis does not copy because they drive ports (R5). With 14
and the counted copies the netlist had 51,620 cells, and the two-job equivalence proof
passed.
