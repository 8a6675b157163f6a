R7: clean rebuilds at the fixed outline, and a recorded sign-off
================================================================

Until commit ``b45a50a`` the floorplan derived the die from the synthesized cell area, so
any netlist change moved the die and every pin. The floorplan now places the frozen die of
180.144 x 112.590 um and core of 177.984 x 110.430 um, and ``check_floorplan`` holds both.
We then asked whether a rebuild repeats, because run R5 had failed the sign-off ``rtl``
check (545 RTL and 1,799 netlist registers unpaired) and R6 passed three commits later
without the cause being found.

Two rebuilds
------------

Two clean clones of ``8dfffe2`` were built with ``make all`` side by side, each with the
flow's 8 threads, into empty build folders. Each took about 5 minutes.

.. list-table::
   :header-rows: 1

   * - File
     - Build A
     - Build B
     - R6 build
   * - ``synth.v``
     - a640f1a2...
     - same
     - same
   * - ``place.v``
     - ffa8f084...
     - same
     - same
   * - ``route.def``, ``final.def``
     - e6e29e20...
     - same
     - same
   * - ``final.v``
     - 462c7026...
     - same
     - same
   * - ``final_ss.spef``
     - 41534e66...
     - same
     - same
   * - ``aeq_ss.lib``, ``aeq_ff.lib``, ``aeq.lef``
     - 7edf4943..., b0703a55..., 07a3e4f7...
     - same
     - same
   * - ``final.gds``
     - 7f1cb8a9...
     - 6a026baf...
     - c8083887...

The synthesized and final netlists are equal, and equal to those of R6, so the fixed
outline reproduces R6's layout exactly. The GDS files differed only in 452 bytes of write
times: KLayout's ``LayoutDiff`` found the two layouts identical. ``flow/gds.py`` now writes
no time stamps (``3b1bed0``), and both builds then streamed the same bytes (3d52e923...).
No step of the flow varies between runs at a fixed thread count.

Sign-off
--------

The sign-off ran on build A, brought to ``081afca`` (the GDS written again without time
stamps, and the SDC views of both modes added), with
``make signoff SIGNOFF_ARGS=--record``, which runs ``signoff run signoff/aeq.toml -j 8
--record`` and then the project's own scripts::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 1490 s
    PASS  faults       6 of 6 items passed, 171 s
    SIGNOFF PASS aeq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The new goal passed with a die of 20,282.4 um2. The figures equal R6's to the last digit,
so ``--record`` left ``runs/signoff.csv`` as it was. The own scripts passed on the same
build: ``check_floorplan`` (outline and core at the frozen values, starting utilization
53.92%), ``check_fanout``, ``check_placed``, ``check_clock``, ``check_vt``, the equivalence
proof of the placed netlist, the scan shift simulation of the final netlist, the four-state
check and the view read-back (46 checks).

The ``rtl`` check paired every register. Since the flow repeats exactly, the R5 failure
came with that netlist, which was built from older RTL and older synthesis settings and
can no longer be rebuilt from a commit that matches it. Its cause was not found and is left
open.

Worst paths
-----------

All from the sign-off command's reports of this run (``timing/MODE/CORNER``).

Setup at SS in ``func``, slack +48.1 ps, from
``u_adapt.u_lock.g_square[1].error_square_held[2]`` to ``u_adapt.u_lock.error_power[19]``.
The path holds 20 cells after the flip-flop, 16 of them full adders (FAx1), in 23 stages.
The error-power sum ripples its carry through the adders from bit 2 to bit 19::

     2.1740    0.0402    0.0723    0.2993 v .../error_square_held[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1.8071    0.0475    0.0344    0.3337 v _067991_/CON (FAx1_ASAP7_75t_L)
     ...
     2.3490    0.0616    0.0449    0.8859 v _089371_/CON (FAx1_ASAP7_75t_L)
     0.5310    0.0491    0.0217    1.0987 ^ _096990_/SN (FAx1_ASAP7_75t_L)
                             -0.0300    1.1563   clock uncertainty
                              0.0190    1.1752   clock reconvergence pessimism
                             -0.0284    1.1469   library setup time
                                        0.0481   slack (MET)

Of the 1,000 ps, 72 ps go to the clock-to-output, about 800 ps to the adders and gates,
28 ps to setup and 30 ps to uncertainty. The launch flop sits behind the clock gate of the
squares and one more leaf buffer, so its clock arrives at 227.0 ps against 186.3 ps at the
capture flop: 40.7 ps lost, of which the pessimism removal gives back 19.0 ps.

Hold at FF, slack +11.2 ps, from ``u_adapt.u_gradient.g_fir[1].g_tap[1].g_part[0].g2_value[13]``
to the scan input of ``u_adapt.u_tap_bank.g_part[11].tap[2]``. It is a scan stitch with
no cell between the two flip-flops. Timing in ``func`` still checks hold at the scan input,
because the scan flop's hold arc on ``SI`` does not depend on ``SE``::

     5.1660    0.0341    0.0393    0.1518 v .../g2_value[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                0.0342    0.0009    0.1527 v .../tap[2]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)
                0.0197    0.0037    0.1414 ^ .../tap[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
                          0.0080    0.1494   clock uncertainty
                         -0.0142    0.1352   clock reconvergence pessimism
                          0.0062    0.1414   library hold time
                                    0.0112   slack (MET)

The capture clock comes 28.8 ps after the launch clock (141.4 against 112.6 ps), because
the two flops sit under different clock gates.

Setup in ``shift``, slack +247.6 ps, is the bounded crossing from
``u_apb.held_address[1]`` (``pclk``) to ``u_regs.acknowledge_rdata[10]`` (``clk``), held to
1.0 ns by ``set_max_delay``. It is the same path and slack as in ``func``. The 729 ps of
arrival go to the holding register (103 ps into 10 loads), nine gates of address decode
(410 ps), and two buffers that fan the read select out to the 32 data bits (158 ps).
Register paths in ``shift`` run at 100 MHz and keep more than 5 ns.

Clock insertion at SS (``check_clock``, with the derates of the SDC)::

    check_clock: 9782 sinks at SS, insertion 245.0 ps at u_pilot.u_template_y.u_macro/clk (limit 350)
    check_clock: skew 27.4 ps, from 197.5 ps at u_adapt.u_tap_bank.g_part[38].tap[6]$_DFF_P_/CLK to 224.9 ps at u_pilot.u_template_y.u_macro/clk (limit 80)
    check_clock: SRAM u_pilot.u_template_x.u_macro at 217.5 ps
    check_clock: SRAM u_pilot.u_template_y.u_macro at 224.9 ps
    check_clock: SRAM u_tap_ctrl.u_snapshot_0.u_macro at 215.9 ps
    check_clock: SRAM u_tap_ctrl.u_snapshot_1.u_macro at 216.9 ps

The registers are clocked from 197.5 ps on and the SRAM pins at 215.9 to 224.9 ps, so the
SRAM branch ends at the late end of the register branch. The sign-off command reads a
``clk`` latency of 206.6 ps, skew 27.0 ps and port skew 7.7 ps.

What we would try next for margin:

* Setup: give the error-power adder a faster carry (a prefix adder from synthesis for this
  sum) or let timing repair use SLVT on it, which is allowed up to 25% and stands at 0%.
  Balancing the gated branch of the squares with the accumulator's would give back about
  20 ps without touching the logic.
* Hold: order the scan chains so that neighbours share a clock gate, or hold-repair the
  scan inputs at FF with a margin above 8 ps in the flow.
* Shift: the crossing has 248 ps. Registering the decoded read select would take the
  address decode off it, at a cost in APB read latency that the specification allows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R7
   * - Die
     - 180.144 x 112.590 um, derived
     - 180.144 x 112.590 um, fixed
   * - Setup SS / hold FF
     - +48.1 / +11.2 ps
     - +48.1 / +11.2 ps
   * - Goals
     - 3 of 3
     - 5 of 5 (with the die area, min and max)
   * - Fault cases
     - none
     - 6 of 6 (3 more run only at a release)
   * - Verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed

Not covered here: the bench changes that followed, the release-only fault cases, and the
DRC deck beyond its 46 windows (run record of the release).
