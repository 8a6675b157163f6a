Runs
====

One row per run that reached a stage. Timing is at SS (0.63 V, 100 C) with 5% derates and
30 ps setup uncertainty, from the flow's own report at that stage. Area is the placed
area of standard cells and tap cells, without macros. Overflow and DRC are blank before routing.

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
