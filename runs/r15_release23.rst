R15: the cold-start register and release 2.3
============================================

Release 2.3 (level ``aeq_1200b_eco3``) adds ``COLDSTART`` at 0x02C to release 2.2 by a
change in metal alone, made from release 2.2's spare cells on a copy of its routed
database (``eco/eco3``). Sign-off 1.6d, 8 threads.

R15a: the function
------------------

The specification's Cold starts section came first, then the model patch
(``eco/eco3/model.patch``, the register alone), the RTL patch over release 2.2's sources
(``eco/eco3/rtl.patch``) and the cold-start bench (``eco/eco3/aeq_eco3_tb.sv``), written
from the specification apart from the RTL. The bit is set one edge after each centre-spike
load that a switch sequence makes. That load is taken from the tap bank's centre flag, which
also follows the core reset, masked with the adaptation unit's reset replica that sampled the
same reset, and delayed one edge. The register has no reset of its own, since it is built
from a spare flip-flop without a reset pin, and the core reset state clears it one edge
later than ``EVENTS``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - Cold-start bench on the patched sources (28 runs: ``cold_reset``, ``warm_switch``,
       ``restore_cut``, ``cold_cut``, ``clear_race``, ``core_reset``, ``apb_reset`` and
       ``neighbours``, at ``pclk_half`` 4 to 7)
     - all pass, four-state and in Verilator (16.7 s for all runs in Verilator)
   * - The same bench on release 2.2's RTL with the patched model
     - all 28 fail: 0x02C ends with ``pslverr`` = 1
   * - Locked bench (11 runs), the survivors' bench and release 2.1's 12 runs on the
       patched sources, by the sign-off command
     - all pass
   * - ``make eco3-bench-periods`` (11 runs at six periods)
     - 66 passed, 0 open, 0 failed
   * - Mutants (sign-off draw)
     - 100% and 90%, survivors 98 and 100 as in release 2.2; no mutant of the draw lies in
       a changed line
   * - Coverage
     - 100% of lines and branches

The review (design review C1 to C6) planted eleven faults in copies of the patched RTL. Five
of them passed the first 25 runs. Two of those were real gaps of the bench: a clear that
ignored the address (C2) and a ``COLDSTART`` write that also cleared ``EVENTS`` (C3). A third
was an alias one address bit short (C5). The ``neighbours`` runs and the alias check at 0x42C
now fail on those three copies. The last two (the reset mask removed, and the clear one edge
early) cannot be seen at the ports, which the review worked through edge by edge.

R15b: the change in metal
-------------------------

The cone search (``make eco3-cone``) simulated release 2.2's final netlist on random
register values and found the nets that the change reads::

   target perform: _026099_ (5 loads)
   target page a[8:4] = 0: _033305_ (7 loads), ~_033306_ (1 loads)
   target register space: ~_033304_ (4 loads)
   target word 11: none (expected none)
   target in_reset: _024940_ (1 loads), ~_007520_ (2 loads)
   target centre: ~_006219_ (2 loads), ~net4770 (1 loads)
   target replica: _017743_ (1 loads), ~_000807_ (5 loads)

No net decodes 0x02C, so the change list builds the decode. The search exits with 1 when
a target has no net, or when one that is expected to have none has one; its first run,
before word 11 was marked as expected absent, failed so. The list
(``eco/eco3/changes.tcl``, and ``eco/eco3/eco.tcl`` for the scan and hold gates) and the
spare that ``make eco3-spares`` chose for each gate, by its distance from the middle of the
cells and gates that the gate connects to:

.. list-table::
   :header-rows: 1
   :widths: 6 32 24 10

   * - Gate
     - Function
     - Spare
     - Distance
   * - G1
     - NAND2 of a1 and a0
     - ``spare_7_0_nand2_4``
     - 11.3 um
   * - G2
     - NAND2 of a3 and ~a2
     - ``spare_7_1_nand2_4``
     - 16.9 um
   * - G3
     - NAND2 of perform and a[8:4] = 0
     - ``spare_8_0_nand2_4``
     - 10.9 um
   * - G4
     - NOR2 of G1 and G2: word 11 in a[3:0]
     - ``spare_7_0_nor2_5``
     - 13.8 um
   * - G5
     - NOR2 of G3 and a10 | a9
     - ``spare_8_0_nor2_5``
     - 4.5 um
   * - G6
     - NAND2 of G4 and G5: no access to 0x02C
     - ``spare_9_0_nand2_4``
     - 11.8 um
   * - G8
     - AO22 as AND2: ``acknowledge_error``'s next state and G6
     - ``spare_8_0_mux2_11``
     - 8.7 um
   * - G9
     - NAND2 of ``held_write`` and ``held_wdata[0]``
     - ``spare_8_1_nand2_4``
     - 17.4 um
   * - G10
     - NOR2 of G6 and G9: the clear
     - ``spare_8_1_nor2_5``
     - 7.8 um
   * - G17
     - BUF of ~``centre_load[1]``, beside the tap bank
     - ``spare_3_1_buffer_3``
     - 12.9 um
   * - G13
     - NOR2 of G17 and the reset replica: the load to delay
     - ``spare_7_1_nor2_5``
     - 5.7 um
   * - F1
     - SDFHx1: the delayed load (``cold_start_loaded``)
     - ``spare_7_1_flop_13``
     - 6.4 um
   * - F2
     - SDFHx1: the register (``cold_start``)
     - ``spare_8_1_flop_13``
     - 6.6 um
   * - G11
     - OAI21: set, or hold unless cleared
     - ``spare_8_1_oai21_8``
     - 2.4 um
   * - G12
     - AO22 as AND2 with ~``core_in_reset``: F2's next state
     - ``spare_8_1_mux2_11``
     - 10.0 um
   * - G14
     - NOR2 of G6 and ``held_write``: a read of 0x02C
     - ``spare_9_0_nor2_5``
     - 8.2 um
   * - G15
     - INV of F2's QN
     - ``spare_9_0_inverter_1``
     - 9.6 um
   * - G16
     - AO22: ``acknowledge_rdata[0]``'s next state, or F2 on a read of 0x02C
     - ``spare_9_0_mux2_11``
     - 10.5 um
   * - G18
     - BUF between ``scan_in[6]``'s hold buffer and its input buffer (hold repair)
     - ``spare_3_0_buffer_3``
     - 14.5 um

F1 and F2 are stitched ahead of the nearest clk flip-flop whose scan input is a net of its
own (``u_tap_ctrl.reset_replica[0]`` and ``u_pilot.template_rdata[0]``), with that
flip-flop's scan enable, so chains 5 and 6 are one longer each (1,311 and 1,312), and the
shift simulation flushes all eight. Only the changed nets are routed, held to M2 and M3,
and the router adds their new branches to the wires that they keep.

What failed on the way, in the working build (each ECO run takes about 10 seconds, its
final stage and views half a minute):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Attempt
     - Finding and fix
   * - 1: the change list on the spares nearest to hand-written anchors
     - Timing, rtl, routing, electrical and the goals passed. The ``[frozen]`` layers
       listed the ECO's masks, but the command holds the layers that ``layers`` names,
       so that list now names every layer that must not change. The routing-layer range
       stayed set in the database and failed the floorplan check's layer rule; the script
       now restores it. The equivalence check failed on 326 registers against a fresh
       synthesis of the patched sources.
   * - 2: a reference with release 2.2's register copies
     - 321 registers still differed: their next states read another one of equal
       registers or copies (such as ``u_adapt.reset_replica[0]_copy1`` for
       ``u_adapt.reset_replica[0]``). The reference is now release 2.2's synthesized netlist
       with the change list applied (``eco/eco3/reference.tcl``), and the equivalence check
       passes. The project's own proof against the patched sources passes with the
       copies' hints (``make eco3-equiv``).
   * - 3: layers again
     - ``frozen`` failed on M1: the vias onto cell pins carry M1 landings. M1 is a mask of
       the change.
   * - 4: three other ways of holding the layers
     - No design-wide range (branches went up to M5), M2 to M4 for all (M4 used widely),
       and M2 to M4 for the nets that had M4 (nets with M5 routed again): each changed M4.
       The D-SI bridge of a used spare flip-flop is on M4 in 55 of the 56 groups, so M4
       and V3 stay masks.
   * - 5: review E1 and E2
     - A buffer beside the tap bank takes the default load, and the plan's anchors are each
       gate's connections, chosen in passes until settled.
   * - 6: hold at FF 10.9 ps
     - The new wires couple to clock leaves around the register file, and the
       ``scan_in[6]`` path's hold at FF fell from 12.1 to 10.9 ps. A spare buffer on that
       path first went on a net that runs up to M6, which the router then routed again
       whole (M5 and M6 changed); it now stands between the port's hold buffer and its input
       buffer, on a net of M2 and M3, and the worst hold is release 2.2's +11.3 ps.

The masks and their reasons are in the integration notes (Release 2.3): M1, V1, M2, V2, M3,
V3 and M4.

Timing of the change
--------------------

The sign-off command's worst setup at SS and hold at FF are release 2.2's paths: setup
+8.3 ps (release 2.2 +7.9) on the ``switch_path`` input, hold +11.3 ps (release 2.2 +11.3)
inside the gradient engine. The ECO's own endpoints, in the flow's timing of the final
databases (the grade's SDC with the flow's extraction, ``func`` mode):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Release 2.2, setup SS / hold FF
     - Release 2.3, setup SS / hold FF
   * - ``u_regs.acknowledge_rdata[0]`` D
     - 178.0 / 25.9 ps
     - 72.6 / 47.3 ps
   * - ``u_regs.acknowledge_error`` D
     - 427.1 / 35.5 ps
     - 349.5 / 64.3 ps
   * - F2 (``cold_start``) D and SI
     - (spare)
     - 373.7 / 31.9 ps and 680.4 / 25.5 ps
   * - F1 (``cold_start_loaded``) D and SI
     - (spare)
     - 540.8 / 32.3 ps and 662.3 / 21.9 ps
   * - SI of the flip-flops after F1 and F2
     - 663.8 / 21.1 and 681.5 / 25.3 ps
     - 687.5 / 23.5 and 671.3 / 25.1 ps

Existing paths that the taps load lost up to 24 ps at SS: the APB read crossing into
``acknowledge_rdata[21:29]`` (86.3 to 63.0 ps in the flow's timing; the sign-off
command's worst setup in ``shift`` at SS went from +99.6 to +77.5 ps) and the register
writes of ``PILOT_FRAME`` (about 20 ps, 235 ps left). Hold moved by at most 0.24 ps on
any endpoint in the flow's timing, but the sign-off command's extraction showed the new
wires' coupling onto 18 clock leaves around the register file, and the ``scan_in[6]`` path,
whose input delay follows the tree's arrival, fell from 12.1 to 10.9 ps at FF until the
spare buffer G18 was added (attempt 6).

R15c: clean build and the recorded sign-off
-------------------------------------------

A clean clone of ``34149cd`` with an empty build folder built releases 1.0, 1.1, 2.0.1,
2.1 and 2.2 (``make all eco1 aeq_1200 eco2 aeq_1200b-synth aeq_1200b``, with release 2.3
as it stood then, 17 minutes in all) to their recorded bytes, then pulled to ``1a77a1f`` (the amended change list, the fault case,
CI), emptied release 2.3's folder and built it again (``make eco3 eco3-synth``, 1 min
22 s). Release 2.3's final netlist, DEF and GDS equal those of the working build byte for
byte. ``make signoff-aeq_1200b_eco3 SIGNOFF_ARGS=--record`` gave::

   PASS  frozen       19 of 19 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  rtl          7 of 7 items passed, 901 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       5 of 5 items passed, 48 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS aeq_1200b_eco3: 30 passed; not applicable: antenna, rebuilt, levels, record

and the project's own checks all passed: ``check_fanout`` (largest load count 23),
``check_placed``, ``check_clock`` (insertion 236.7 ps, skew 20.3 ps), ``check_vt`` (15 of
58,495 SLVT), ``check_floorplan`` on the final database with the list of used spares
(19 used in 7 groups, 0 faults), both jobs of the proof against the patched sources
(EQUIVALENT), the scan shift (8 chains, 512 bits each, 0 mismatches), the four-state check
on the RTL and the final netlist, the read-back of the views (46 checks), release 2.1's
start-up runs on the RTL, the reference and the final netlist, and the testbench at six
periods (66 passed, 0 open). The figures: 33.83 mW, 8,982.5 um2, drop 0.67% (4.7 mV), 50
nets rerouted, 0 cells added, removed, moved or resized, DRC 0 judged markers in the
default 46 windows, LVS pass, mutants 100% and 90% (survivors 98 and 100), 118 of 30,098
compare points of the rtl check on random cycles.

R15d: the release run
---------------------

``signoff run signoff/aeq_1200b_eco3.toml -j 8 --release --out OUT`` on R15c's build, with
the clone pulled to ``14f4c73`` (the record), gave::

   PASS  rtl          7 of 7 items passed, 856 s
   PASS  faults       6 of 6 items passed, 50 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS aeq_1200b_eco3: 31 passed; not applicable: antenna, rebuilt, levels

The eleven locked runs took 17.7 s of simulation (their wall times added). The extra
benches (the survivors', release 2.1's and the cold-start bench) ran inside the mutant and
coverage checks, which need every run to pass with no mutant on.

R15e: the earlier releases' configurations
------------------------------------------

On the same clean build, each earlier configuration ran in a run of its own
(``signoff run signoff/NAME.toml -j 4 --out OUT``, beside R15c and R15d), with the
scripts of this release (the floorplan check's spare rule and the spare search changed
behind their settings):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``signoff/aeq.toml`` (release 1.0)
     - SIGNOFF PASS, 30 passed
   * - ``signoff/aeq_eco1.toml`` (release 1.1)
     - SIGNOFF PASS, 31 passed
   * - ``signoff/aeq_1200.toml`` (release 2.0.1)
     - SIGNOFF PASS, 31 passed
   * - ``signoff/aeq_1200_eco2.toml`` (release 2.1)
     - SIGNOFF PASS, 31 passed
   * - ``signoff/aeq_1200b.toml`` (release 2.2, at 8 threads)
     - SIGNOFF PASS, 31 passed

CI
--

``.ci/run`` in a fresh clone of the release commit ``7a9299e``, with an empty ``HOME`` on an
otherwise idle machine, took 8 min 14 s: 20 passed, 0 failed, release 2.3's sources step
1 s, its function step 32 s and its cold-start bench 29 s. The older releases' function
steps stay in CI.

Hashes
------

Release 2.3, from R15c's clean build:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/aeq_1200b_eco3/flow/final.v``, ``views/aeq.v``
     - 6152d094e683682856c125274645e16c4a5506743f90c03acbcd7c777fa4a65f
   * - ``build/aeq_1200b_eco3/flow/final.gds``, ``views/aeq.gds``
     - a2e185670180d3ab6d74fddfc5a0adb8fb82d06af2bfeff012652cd5589c8940
   * - ``views/aeq.lef`` (release 2.2's, byte for byte)
     - 22daff330b9eacd1f03002025cac33a6d05f6b02f5b9ef08b71d2284bf266a28
   * - ``views/aeq_ss.lib``
     - 21c1805d0e5754f75952bbe1f535eb5896e99c27ff6ebfbe3363575359056957
   * - ``views/aeq_ff.lib``
     - 94b671b8512066ebc57f10961877fec027370e79d6356dbd1dd69f5ebdbdf172
   * - ``views/aeq_ss.spef``, ``views/aeq_ff.spef``
     - 6bb8b89a844f4d46ddce82ab3f8f57f7bdeadf83de76991950693eaa3b1fb029
   * - ``build/aeq_1200b_eco3/flow/reference.v`` (equivalence reference)
     - ae1743a86aed5369409023fd11e9561265afbd2afeb0e9a4f6c09bd24330bf6a
   * - ``build/aeq_1200b_eco3/flow/synth.v`` (patched sources, own proof)
     - 21fd20bca6bd2a29cc977d71d0df826c1ac529977eea07ae7abd7755e27368e1

The earlier releases, rebuilt in the same clean build, gave their recorded bytes: release
1.0's synthesized netlist a640f1a2..., final netlist 462c7026... and GDS 3d52e923...;
release 1.1's final netlist f6f44211... and GDS 4fd237e6...; release 2.0.1's final netlist
d851e0a6... and GDS 0c2f73d9...; release 2.1's synthesized netlist 180ea6cd..., final
netlist d1aac90b... and GDS 160deb97...; release 2.2's synthesized netlist d1c15384...,
final netlist 8db158ec..., GDS c1cc6707..., LEF 22daff33..., Liberty 49cac3e9... (SS) and
6f9645e1... (FF) and SPEF 8d1070c5....

Not run or not checked
----------------------

* No ATPG; the SRAM views are typical only; the SS and FF parasitics are one extraction;
  the DRC deck ran on its default 46 of 228 windows.
* The timing of the ECO's own paths above is the flow's, not the sign-off command's, whose
  reports list only the worst paths of each group.
* No layout of release 2.3 runs in CI.
