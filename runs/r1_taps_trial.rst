R1: trial synthesis and placement at 5, 7 and 9 taps
=====================================================

The requirements set ``TAPS`` within 5 to 9 to come nearest 50,000 placed cells once trial
synthesis gives the area. We synthesized and placed the full RTL of commit ``bf6fd3d`` at
each size with the committed flow (``make synth floorplan place``), changing only the
default of ``TAPS`` in the top. Each floorplan was sized for 54% starting utilization with
scan flip-flops.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Synthesized cells
     - Registers
     - Placed cells
     - Core (um)
     - Placed WNS (ps)
   * - 5
     - 45,757
     - 7,478
     - 47,297
     - 168.0 x 104.2
     - +42.2
   * - 7
     - 60,159
     - 9,554
     - 62,505
     - 187.1 x 116.1
     - +37.8
   * - 9
     - 74,248
     - 11,718
     - 77,225
     - 204.8 x 127.2
     - +21.7

Placed cells exclude tap cells and macros. Each tap adds about 7,400 cells, three times
the plan's estimate, because the gradient engine with its carry-save pipeline registers
and replicas came out at 37,000 cells for 7 taps against the 20,000 planned.

Decision: ``TAPS`` = 5, which lies 2,700 cells under 50,000, where 7 lies 12,500 over.
The clock tree and hold repair will add to the count. The throughput stays one symbol per
cycle. The update latency falls to 13 and the snapshot slot to 12 words.

Not checked in this run: the register fan-out limit (915 registers over 24 loads at 7
taps, see R2), hold, and anything after placement.
