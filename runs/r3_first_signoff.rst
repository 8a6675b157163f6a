R3: first routed block and first whole sign-offs
================================================

The first pass took the 5-tap block from placement through the clock tree, routing, fill
and the GDS merge, and ran the whole sign-off command on it (``make signoff``, ``-j 4``,
about 40 minutes a run). Each failure below was fixed in the flow before the next run.

* Placement checks. The delay line's slot 5 was placed west of slot 4, and the scan-enable
  tree had a net of 65 loads. Each delay-line slot now gets its own placement column, and
  the scan-enable repair bounds fan-out at 32.
* Port buffers. The timing sign-off found 78 ports meeting logic with no buffer, so
  placement now buffers every port.
* DRC. M7 width (6 markers) and V6 spacing (1,364 markers): M6 and M8 both run
  horizontally, so joining them stacked vias along their whole overlap. The grid now has
  vertical M7 straps (0.544 um wide, 12 um pitch) and an M6 to M7 cut pitch of 0.34 by
  0.08 um.
* Structure. ``paddr[1:0]`` is unread, since accesses are word aligned, and is listed with
  that reason.
* SDC and exceptions. The driver, load, scan-port and shift-mode port entries were added
  to the configuration, the clocks got a driving cell, and each case analysis got its
  reason.
* Clock slew. 84.3 ps at TT against 60 on 14 pins: the template SRAM X clock pin (25 fF)
  hung on a small leaf buffer. The leaf driver was upsized, and our own clock check went
  from 274.8 to 234.0 ps insertion and from 60.3 to 22.5 ps skew.
* Hold. Routing took 5 ps of the 10 ps hold margin, so the margin is now 15 ps; sign-off
  hold went from +6.2 to about +12 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Last run of this pass
   * - DRC markers judged
     - 1,370
     - 0
   * - Clock slew at TT (ps)
     - 84.3
     - 36.2
   * - Setup / hold slack at sign-off (ps)
     - +41 / +6
     - +39 / +13
   * - Failing checks
     - bench, gatesim, structure, drc, sdc, exceptions, power, ir, goals, record
     - rtl (the layout was older than the RTL), record

Bench, gate simulation, power and drop failed in the first run only because the model and
testbench were still being brought to the specification. Not run in this pass: scan
capture patterns and any timing ECO.
