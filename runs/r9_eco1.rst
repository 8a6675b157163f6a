R9: ECO 1 and release 1.1
=========================

Release 1.1 adds the ``EVENTS`` register at 0x024 (Interface and behaviour, Events), which
keeps a short loss of lock or a dropped snapshot request visible until software clears it.
It was made as an ECO on the routed release 1.0: the released RTL, bench and flow scripts
stay as they are, the change is a set of patches and a script in ``eco/eco1``, and
``signoff/aeq_eco1.toml`` signs it off with the same limits as release 1.0 and a
``[frozen]`` table that starts from the release's final database.

Change
------

The RTL patch adds five registers to the register file (four event flags and the last
value of lock) and two signals out of the tap-reset controller (a captured switch event and
a dropped snapshot request). Nothing else in the RTL changes. Synthesized with the
project's script and the register copies of release 1.0, the patched sources give 52,848
cells against 52,246, 602 more, of which nearly all come from synthesis taking other paths
through unchanged logic.

The ECO script (``eco/eco1/eco.tcl``) adds 43 cells to a copy of the released database:
five ``SDFHx1`` scan flip-flops named as synthesis names them, and 38 LVT gates for the
address decode, the masked error, the four read-data bits, the event sources and the next
states. They are found and connected by query at named registers, and each starts at the
centre of the cells it connects to. Fill in a window of 1 um and one row around each is
taken out, and the legalizer moves only the new cells, since every released cell is
locked. The new flip-flops hang on the clock leaf of the register file's control
(``clknet_leaf_278_clk``, 20 sinks before, 25 after), which no clock gate controls, and
join scan chain 5 just ahead of ``u_regs.reset_replica[0]`` with its scan enable.

.. list-table::
   :header-rows: 1

   * - Cells
     - Where (um)
   * - 5 flip-flops, the address decode, the error mask, the read selects and the next
       states
     - x 137.5 to 142.9, y 12.7 to 18.4, beside the register file's control at about
       (139, 15)
   * - 4 read-data ORs
     - x 138.5 to 139.8, y 9.2 to 11.3, at the ``acknowledge_rdata`` registers
   * - 3 clear gates
     - x 131.8 to 133.0, y 7.6 to 9.2, at the APB holding registers
   * - 6 event-source gates
     - x 139.9 to 142.7, y 23.2 to 30.0, toward the tap-reset controller
   * - the lock inverter
     - (148.9, 40.2), at the lock register

``doc/eco1_cells.png`` (``make eco1-image``) shows them in red over the routed block.
Every net at a new cell lost its wires and was routed again, 76 nets in all, and the
detailed router ended with no violation after four passes. The script then filled the
gaps, extracted the block and found nothing to repair::

    ECO 1: 43 cells added
    ECO 1: 301 fill cells taken out around the new cells
    ECO 1: 76 nets routed again
    ECO 1 after routing: setup 42.7 ps SS, 275.1 ps FF; hold 33.3 ps SS, 12.2 ps FF; 0 slew, 0 capacitance, 0 fanout violations
    ECO 1: 0 of 57607 cells are SLVT (0.0%, at most 25%)

These are the flow's own extraction and timing, the same as release 1.0's before its ECO
stage, so the ECO gave away no margin. The final database, GDS and views come from the
release's own scripts, run in a folder whose ``build/flow`` and ``build/views`` are the
ECO's.

The repair branch of the script, which runs only when the routed ECO violates, was tried
on a copy with a 150 ps minimum delay into two of the ``acknowledge_rdata`` registers.
After routing, hold was -69.0 ps at SS and -110.1 ps at FF. The repair, with every
released cell untouchable, added 95 cells (hold buffers on the new read-data paths), routed 244
nets in all with no violation, and ended at +33.0 ps SS and +8.7 ps FF.

Sign-off
--------

R9a. A clean clone of ``d59571d`` with an empty build folder ran ``make signoff`` (77
minutes at 8 threads). It rebuilt release 1.0 to the bytes of R8 (``synth.v``
a640f1a2..., ``final.v`` 462c7026..., ``final.gds`` 3d52e923...), whose ECO stage again
kept the routed database, and then built release 1.1 (``final.v`` f6f44211...,
``final.gds`` 4fd237e6...). The sign-off of release 1.0 passed as in R8::

    PASS  faults       6 of 6 items passed, 246 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aeq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The sign-off of release 1.1 failed only on its record, which did not exist yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for aeq_eco1: run once with --record, and commit it
    SIGNOFF FAIL aeq_eco1 (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The project's own scripts passed on both builds. On the ECO's, they read::

    check_floorplan: scan chains PASS (lengths 1396 1396 1396 1397 1396 1401 1397 90, 0 flops off the chains, )
    check_floorplan: routing layers PASS (signals on routing levels 2 to 7, 0 signal shapes above M7, supply pins on M9)
    check_fanout: 9779 clk registers, largest load count 24, limit 24
    check_clock: 9787 sinks at SS, insertion 245.0 ps at u_pilot.u_template_y.u_macro/clk (limit 350)
    check_clock: skew 27.4 ps, from 197.5 ps at u_adapt.u_tap_bank.g_part[38].tap[6]$_DFF_P_/CLK to 224.9 ps at u_pilot.u_template_y.u_macro/clk (limit 80)
    check_vt: 0 of 57611 cells are SLVT (0.00%, limit 25%)
    equivalence reference: PASS
    equivalence copies: PASS
    SCAN PASS
    XCHECK PASS
    EVENTS VIEW PASS
    check_views: PASS (46 checks)

``XCHECK`` ran on the patched RTL and the patched synthesis, ``SCAN`` on the ECO's final
netlist (chain 5 now has 1,401 flip-flops and inverts), and ``EVENTS VIEW`` reads
``EVENTS`` through the APB pins of the ECO's netlist view after a switch event, clears it
and finds 0x028 still an error address. On the netlist view of release 1.0 the same
simulation fails six of its seven accesses (``EVENTS VIEW FAIL: 6 accesses``), which is the
fault case of ``signoff/aeq_eco1.toml``.

R9b, ``signoff run signoff/aeq_eco1.toml -j 8 --record`` on the same build (31 minutes),
wrote 18 rows for ``aeq_eco1`` into ``runs/signoff.csv`` and left the 20 rows of release
1.0 as they were (committed as ``fb6a678``)::

    PASS  frozen       5 of 5 items passed, 308 s
    PASS  equiv        6 of 6 items passed, 1315 s
    PASS  rtl          7 of 7 items passed, 1813 s
            note: not a full proof: 257 of 31909 compare points rest on 20000 random cycles (u_adapt.u_error_x.e1_modulus[10], u_adapt.u_error_x.e1_modulus[11], u_adapt.u_error_x.e1_modulus[12] and 254 more)
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 20 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS aeq_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check held ports, pins, pin order, outline and placement against the release's
final DEF and gave 43 cells added, 0 moved, 0 removed, 0 resized and 79 nets rerouted,
against the goals of at most 1,204 added, none moved and at most 95 rerouted. It counts
three more nets than the script's 76, whose wires the router touched beside the new ones.

R9c, ``signoff run signoff/aeq_eco1.toml -j 8 --release`` at ``fb6a678`` on the same
build (32 minutes), the release run of release 1.1::

    PASS  bench        15 of 15 items passed, 729 s
    PASS  frozen       5 of 5 items passed, 414 s
    PASS  equiv        6 of 6 items passed, 1434 s
    PASS  mutants      2 of 2 items passed, 1544 s
    PASS  rtl          7 of 7 items passed, 1867 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       1 of 1 items passed, 15 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aeq_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Nothing was open, and the figures lay within the record's margins (20 of 20).

Before and after
----------------

Figures of R8a (release 1.0) and R9b (release 1.1), from the sign-off command unless a
script is named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack at SS, func
     - +48.1 ps
     - +48.1 ps
   * - Setup slack at SS, shift
     - +247.6 ps
     - +236.8 ps
   * - Hold slack at SS and FF
     - +32.1 ps, +11.2 ps
     - +32.1 ps, +11.2 ps
   * - Clock insertion and skew (``check_clock``)
     - 245.0 ps, 27.4 ps
     - 245.0 ps, 27.4 ps
   * - Placed cells, cell area
     - 57,568, 9,038 um2
     - 57,611, 9,043 um2
   * - Power in the sustained window, SRAMs as signed off
     - 40.865 mW
     - 40.873 mW
   * - Power with the specification's SRAM figures alone
     - 29.57 mW
     - 29.58 mW
   * - Static drop
     - 0.83% (5.8 mV)
     - 0.83% (5.8 mV)
   * - Wire length
     - 375,501 um
     - 375,876 um

The one margin that moved is the shift mode's worst setup, the 1 ns bound on the APB
crossing into the read-data registers. The ECO put an OR gate (31 ps) in front of
``acknowledge_rdata[0]`` to ``[3]`` and loads on the address bits (3 ps more on
``held_address[1]``), so the worst endpoint moved from ``acknowledge_rdata[11]`` to
``acknowledge_rdata[0]`` and lost 10.8 ps. The functional setup and both hold slacks did not
move. Of the signed-off power, 15.1 mW is the SRAMs': the kit's Liberty power of the four
macros (11.3 mW, about 2.8 mW each) with the specification's 1.2 and 0.7 mW added for each
instance.

What failed on the way
----------------------

* The sign-off equivalence check first compared the ECO's netlist with the patched
  synthesis as written, register copies included, and failed::

      fail registers: 160 of 9879 registers' next states differ from the synthesised netlist: u_adapt.u_error_x.e1_pilot_error_i[0], ...

  No point had a counterexample. Both netlists hold the same registers by name, but the
  ECO's keeps the release's sharing of readers among the copies (for example
  ``switch_event_restore_copy1`` against ``_copy2``), and the check pairs copies by name.
  With the patched synthesis's netlist without copies as the reference
  (``synth_hints/copies/single.v``, which the project's own proof also takes), the check
  passed in 105 s. Before the copies were taken from release 1.0 (``SYNTH_COPIES``), 936
  registers failed the same way.
* The project's equivalence proof took the patched synthesis's copy hints at first, found
  no relation between the registers and ended with no proof (exit 2). With the copy hints
  of the release's synthesis (``EQUIV_ALIKE``), whose copies the ECO's netlist keeps, it
  passed in about a minute.
* ``check_floorplan`` counted fill cells as logic in the macro channels and could not read
  routed wires (a routed wire has no shape list in the Tcl interface). It now leaves fill
  and decap cells out of the channel count and reads wires step by step; a copy that
  counted above M6 instead of M7 found 14,214 signal shapes, so the routed count works.
* The first ECO run named each new gate's output net after the gate, which the sign-off
  command's netlist reader refuses. The nets are now named ``eco1_n_*``.
* The first ECO run read the SDC before it set the flag that tells the constraints that the
  tree is built, so the port budgets took ideal clocks and hold read -152.9 ps at SS on the
  sample inputs. The flag is now set first.

ECO stage of the flow
---------------------

``flow/eco.tcl`` now fails when violations remain after repair, and keeps the database as
``eco_violating.odb`` for diagnosis. It was run once on a copy of the release's routed
database whose constraints put 990 ps of input delay on ``sample_valid``, which no repair
can mend::

    ECO on the routed database: setup -442.1 ps SS, -263.8 ps FF; hold 33.3 ps SS, 12.2 ps FF; 0 slew, 0 capacitance, 0 fanout violations
    ECO: 137 nets routed again
    ECO after repair: setup -442.2 ps SS, -263.8 ps FF; hold 33.0 ps SS, 14.0 ps FF; 0 slew, 0 capacitance, 0 fanout violations
    Error: eco.tcl, 158 ECO: violations remain after repair, see build/flow/eco_violating.odb

The stage exited with 1 and wrote no ``eco.odb``. On the release build it still finds
nothing to repair and keeps the routed database.

Bench
-----

The release 1.0 bench sends samples again where it had stopped them: through every core
reset pulse of ``reset_during_write`` (about 3,420 more symbols compared across the pulses
of 6 to 20 cycles), during the snapshot-slot reads of ``converge``, ``switch`` and
``frame_shift`` (about 7,240), and over all 3,000 cycles of random reads on path 1 in
``contention`` (3,360). A flipped expected symbol inside each of these sections failed all
five runs at the section's first cycle, where the old bench had passed ``contention``. The
bench check alone took 26.6, 26.7 and 29.2 s on an idle machine, against 21.6 and 22.0 s
for the old bench in the same hour, and 31.0 s on a busy one; in the whole run R9a it took
26.5 s.

The patched bench adds the run ``events`` (about 25,000 cycles, 2.4 to 3.1 s), which
checks every bit of ``EVENTS`` for each cause and meeting at the edges of the
specification, with samples running, each reset alone and an access in the first cycle
after each reset. Two variants of the RTL patch (bit 2 set on every capture, a clear that
wins over a set) each failed it. All eleven runs took 34.1 s in R9a, 28.3 s in R9b and 30.6 s in R9c,
within the bench's 40 s. Coverage stayed at 100% of lines and branches, and the mutants of
the patched RTL at 100% and 90%, with the same two survivors as release 1.0 (98 and 100).

Not checked
-----------

* The DRC deck ran on its default draw of 46 of the die's 228 windows only. The ECO
  changed cells and wires in about 17 x 33 um near the register file.
* Two set edges of ``EVENTS`` cannot be seen at the ports (design review E4). The
  equivalence proof holds them.
* An extra mutant draw on the patched RTL (``--seed 2``, an earlier bench) left three
  survivors in release 1.0 logic, which got no better test.
* The bench of release 1.0 is just under its 30 s aim on an idle machine and over it on a
  busy one.
