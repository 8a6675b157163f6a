R8: release 1.0
===============

Release 1.0 hands the block to chip integration at the frozen outline. Since R7 the flow
gained the ECO stage and the SDC views of both modes, every own check gained a fault case
that the sign-off command runs, the bench gained directed cases on the SRAM read-return
hazards and became faster, and the reference model now follows the specification where the
bench had worked round it. Power and drop are now taken over the workload run's sustained
window. None of this touched the RTL or the layout.

Build
-----

A clean clone of ``e4cb664`` with an empty build folder ran
``make signoff SIGNOFF_ARGS="--release --record"``. It built the block to GDS and the
views in under 6 minutes, and ran the project's own scripts, which all passed. The sign-off
command refused the two flags together::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so the two runs were made one after the other on that build. The build equals those of R7:
``final.v`` 462c7026..., ``final.gds`` 3d52e923..., the same bytes as R7's rebuilds once
their GDS was written without time stamps. The layout picture drawn from this GDS by
``make layout-image`` is byte for byte the committed one.

The ECO stage found nothing to repair and kept the routed database::

    ECO on the routed database: setup 42.7 ps SS, 275.6 ps FF; hold 33.3 ps SS, 12.2 ps FF; 0 slew, 0 capacitance, 0 fanout violations
    ECO: nothing violates, so the routed database is kept as it is

These are the flow's own extraction and timing, 5.4 ps below sign-off's setup slack at SS
and 1.0 ps above its hold slack at FF.

Sign-off
--------

R8a, ``signoff run signoff/aeq.toml -j 8 --record`` (29 minutes), wrote the figures to
``runs/signoff.csv`` (committed as ``34a671f``)::

    PASS  faults       6 of 6 items passed, 129 s
            note: 5 faults are planted only at a release
    SIGNOFF PASS aeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

R8b, ``signoff run signoff/aeq.toml -j 8 --release`` on the same build at ``34a671f``:

::

    PASS  bench        14 of 14 items passed, 998 s
    PASS  mutants      2 of 2 items passed, 1389 s
    PASS  rtl          7 of 7 items passed, 1698 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       11 of 11 items passed, 121 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aeq: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every fault case made its check fail with the line named in the configuration, the five
release cases included (``check_clock: FAIL``, ``check_vt: FAIL``, ``check_views: lef
pin symbol_x_q[3] FAIL``, ``check_views: ff liberty pin sample_valid FAIL``,
``check_views: ss/ff clock-to-output FAIL``). The figures lay within the record's margins
(20 of 20), and nothing was open. The drop was 0.83% (5.8 mV) at 40.9 mW, coverage 100% of
lines and branches, and the mutants 100% and 90%, with survivors 98
(``reset_replica[SRAM_GROUP]`` stuck at 0 in ``u_tap_ctrl.read_return``) and 100
(``read_return[g]`` stuck at 1 in ``u_pilot.template_rdata``).

Own scripts on the same build (``make signoff``): ``check_floorplan``, ``check_fanout``,
``check_placed``, ``check_clock``, ``check_vt``, the equivalence proof (``equivalence
reference: PASS``, ``equivalence copies: PASS``), the scan shift of the final netlist
(``SCAN PASS``), the four-state check on RTL and netlist (``XCHECK PASS``) and the view
read-back (``check_views: PASS (46 checks)``).

Bench
-----

The bench keeps its ten runs. The runs ``restore_apb_reset`` and ``contention`` now hold
the directed read-return cases (design review, case C3), and ``resets`` a case that places
a frame mark against STATUS reads after a cut-off transfer. One clock process drives both
clocks with the ``pclk`` edges on falling ``clk`` edges, waits are shorter, and samples
stop where no check needs them. The bench check's ``rtl_simulation_s`` for all ten runs
was 21.3, 22.1, 23.2 and 23.4 s in four runs of the bench check alone on an idle machine,
against 30.1 s for the old bench, and 27.4 s alone with a load average near 13. Single
runs varied by up to half between measurements: the old bench gave 23.4 s in the whole run
R7. The mutants kept 100% and 90% with the same two survivors, and coverage stayed at 100%
of lines and branches.

Views read back
---------------

``make check-views`` loads the LEF and both Liberty files into the layout tool under a top
with one ``aeq``. Lines from the release build::

    check_views: outline PASS (180.144 x 112.590 um, 20282.4 um2, 1.600:1, frozen outline 20280 to 20285 um2)
    check_views: lef pin set PASS (every RTL port bit has one pin and no other signal pin)
    check_views: corners PASS (SS at 0.63 V and 100.0 C as the specification times it, FF at 0.77 V and 0.0 C)
    check_views: ss liberty arcs PASS (192 of 192 port bits with the arcs of their kind and clock)
    check_views: ff liberty arcs PASS (192 of 192 port bits with the arcs of their kind and clock)
    check_views: netlist ports PASS (192 port bits in aeq.v, reaching an SRAM: clk)
    check_views: ss samples clk PASS (49 ports, budget 400.0 ps, setup up to 190.3 ps, hold up to 136.0 ps, slack setup 153.0 ps (sample_valid), hold 40.8 ps (sample_x_i[7]))
    check_views: ss symbols clk PASS (37 ports, budget 450.0 ps, clock-to-output 296.7 to 346.2 ps, slack setup 358.6 ps (symbol_valid), hold 62.0 ps (symbol_x_q[0]))
    check_views: ff samples clk PASS (49 ports, budget 400.0 ps, setup up to 105.0 ps, hold up to 89.0 ps, slack setup 323.5 ps (sample_valid), hold 14.3 ps (sample_x_i[7]))
    check_views: ss/ff clock-to-output PASS (FF faster on 158 of 158 late and early arcs)
    check_views: ss/ff clk PASS (insertion 184.8 to 226.7 ps at SS, 111.3 to 141.5 ps at FF, minimum period 957.3 and 532.2 ps, estimate with SRAM paths)
    check_views: spef SS and FF are the same extraction
    check_views: PASS (46 checks)

The ``clk`` insertion and minimum period include paths into the SRAMs, whose views are
typical only, so they are estimates. No port has a path to or from an SRAM, so the port
figures are not.

DRC beyond the drawn windows
----------------------------

The deck runs on a draw of 46 of the die's 228 windows of 10 um. On the same GDS
(3d52e923...) it was run with eight more draws, each as ``signoff run signoff/aeq.toml
--only drc --seed N --out build/drc-seedN``, besides the default draw of the whole runs.

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - New windows
     - Windows so far
     - Judged markers
     - Stock markers
   * - default
     - 46
     - 46
     - 46
     - 0
     - 28,823
   * - seed 1
     - 46
     - 32
     - 78
     - 0
     - 28,603
   * - seed 2
     - 46
     - 29
     - 107
     - 0
     - 28,214
   * - seed 3
     - 46
     - 18
     - 125
     - 0
     - 26,378
   * - seed 4
     - 46
     - 13
     - 138
     - 0
     - 29,295
   * - seed 5
     - 46
     - 9
     - 147
     - 0
     - 28,934
   * - seed 6
     - 46
     - 11
     - 158
     - 0
     - 28,433
   * - seed 7
     - 46
     - 7
     - 165
     - 0
     - 27,434
   * - seed 8
     - 46
     - 5
     - 170
     - 0
     - 27,463

The nine draws covered 170 of the 228 windows (75%), found by the window each checked
file covers, and no marker in a judged rule. The markers of the rules that stock blocks
break too, counted once where draws overlap, were 100,173 in 13 rules: V7.M8.AUX.2
(32,195), V4.M5.AUX.2 (20,608), V5.M6.AUX.2 (12,514), V2.M3.AUX.2 (10,165), M1.S.2
(9,516), LIG.S.4-5 (9,074), V6.M7.AUX.2 (2,838), M4.S.5 (2,510), M5.S.5 (436), V0.S.1
(219), M4.S.3 (63), M4.S.4 (19) and LIG.LISD.S.7 (16). The sign-off command does not
judge them, and no fix was made for them. 58 windows were never checked.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - Setup slack at SS, func / shift
     - +48.1 / +247.6 ps
     - +48.1 / +247.6 ps
   * - Hold slack at SS / FF
     - +32.1 / +11.2 ps
     - +32.1 / +11.2 ps
   * - Clock insertion / skew (``check_clock``)
     - 245.0 / 27.4 ps
     - 245.0 / 27.4 ps
   * - Power, drop
     - 37.1 mW over the whole workload, 0.82%
     - 40.9 mW over the sustained window, 0.83%
   * - Bench, all runs (``rtl_simulation_s``)
     - 30.1 s alone on an idle machine, 23.4 s in the whole run R7
     - 21.3 to 23.4 s alone on an idle machine, 27.4 s alone on a busy one, 24.1 s in the whole run R8b
   * - Mutants, all / control
     - 100% / 90%
     - 100% / 90%
   * - Fault cases
     - 6 run
     - 6 in every run, 5 more at a release
   * - DRC windows checked
     - 46
     - 170 of 228
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF PASS, release

Open after the release: no scan capture patterns, typical-only SRAM views (figures through
the macros are estimates), one extraction for SS and FF, 58 windows never checked by the
deck, 258 rtl compare points resting on random cycles, and the two surviving control
mutants argued in the testbench notes.
