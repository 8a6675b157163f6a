Units and their signals
=======================

The RTL is split into the units below, one module per file under ``rtl/``. Each unit is
described here by the signals it exchanges with its neighbours and the edges at which it
acts. The edges are counted as in the interface specification, from the capture edge of
a symbol (edge 1) or from the capture of a switch event (E0).

Common rules
------------

* One clock domain per unit except the APB front end. Every flip-flop has a synchronous
  reset or none. The unit reset ``reset`` is active high and comes from a register of the
  reset tree's first stage. A unit that needs more than one load group builds its own
  second stage of replicas, so that the tree has the same depth to every leaf.
* After placement no ``clk`` register may drive more than 24 loads, counted through
  buffers and inverters. A control that reaches many registers is built as replicated
  registers, each driving at most 24 loads, and the replicas are kept by synthesis.
* Datapath registers have no reset; their valid bits do.
* Clock gates are instances of ``aeq_clock_gate`` (ports ``clk``, ``enable``,
  ``test_enable``, ``gated_clk``) with ``test_enable`` on ``scan_en``.
* The tap vector V (4 x TAPS x 36 bits, in the order of the snapshot slot) is the one
  name for all taps between units: ``taps[36*(TAPS*f + k) + 17 : 36*(TAPS*f + k)]`` is the
  real part of tap k of FIR f (0 ``xx``, 1 ``xy``, 2 ``yx``, 3 ``yy``) and the 18 bits
  above it the imaginary part.
* A window bus holds tap k's 6-bit sample at bits 6k+5:6k.

Sample delay line (``aeq_delay_line``)
---------------------------------------

Inputs ``sample_valid`` and the four 12-bit sample buses straight from the pins. Two
copies, north (output X) and south (output Y), each with its own input register at the
west pins. ``capture_valid`` is 1 in the cycle after a capture edge. The window buses
``window_north_x_i`` and so on (TAPS x 6 bits) hold the window of the captured symbol
from the capture edge until the next one. Reset clears the samples to 0.

Butterfly filter (``aeq_filter``)
----------------------------------

Inputs ``capture_valid``, the north and south windows and ``taps``. It forms S with
Booth-recoded partial products that stay in carry-save form until one carry-propagate
adder per output part, in four stages:

* F1 (edge 2): products, reduced per tap to carry-save,
* F2 (edge 3): sum of the 2 x TAPS complex products of each output, reduced to about six
  rows,
* F3 (edge 4): last reduction levels and the carry-propagate add,
* F4 (edge 5): round half to even, saturate, output register.

Outputs ``symbol_valid`` and the four symbol buses, registered at edge 5 at the east
edge and driving the ports.

Adaptation (``aeq_adapt``)
--------------------------

Contains the regressor queues, the two error units, the lock detector, the gradient
engine and the tap bank. Inputs from the control:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``capture_select``
     - In the cycle after a capture edge: the captured symbol is selected. Its windows
       enter the regressor queues at the next edge (edge 2).
   * - ``error_select``, ``error_update``, ``error_training``, ``error_step[3:0]``,
       ``pilot_x[3:0]``, ``pilot_y[3:0]``
     - In the cycle after edge 5 of a selected symbol (with ``symbol_valid``): the symbol
       on the symbol buses is selected, whether it gives an update, its mode, step and
       pilot indices. The error unit registers E1 at edge 6.
   * - ``drop``
     - A one-cycle pulse in the cycle before edge k: every update not yet applied whose
       tap edge is after k is discarded, and the queues are emptied at k.
   * - ``freeze``
     - Sampled at every edge k - 1: if 1, an update due at edge k is discarded.
   * - ``load_default``
     - A pulse sampled at edge k - 1: the taps take the centre-spike default at edge k.
       It takes precedence over every other tap write.
   * - ``restore_valid``, ``restore_index[4:0]``, ``restore_word[63:0]``
     - From the staging register at the SRAM, sampled at edge k - 1 into the
       distribution registers (one per half): the taps load bits 64 x index to
       64 x index + 63 of V at edge k.
   * - ``cm_radius``, ``pilot_amp``, ``pilot_amp_y``, ``lock_err``, ``pwr_min``, ``pwr_max``
     - Register values; ``pilot_amp`` feeds the X error unit and ``pilot_amp_y``, a replica
       of it, the Y error unit.
   * - ``lock_clear``
     - A pulse sampled at edge k: the lock sums and ``lock`` are 0 after edge k.

Outputs ``taps`` (V) and ``lock``. Reset loads the centre-spike default and clears lock.

The error unit takes the symbol register at E1 (edge 6) and forms the error at E2 and E3
(edge 8), written into the error replicas only for a symbol with ``error_update``. The
gradient stages G1 (edge 9) and G2 (edge 10) and the tap write T (edge 11) follow, with
the step exponent carried from E1.

Tap-reset controller (``aeq_tap_ctrl``), schedule (``aeq_schedule``), pilot reader (``aeq_pilot``)
--------------------------------------------------------------------------------------------------

The schedule owns the selection counter, the symbol tags from capture to E1, the entry
and block count, and drives ``capture_select`` and the ``error_*`` signals. The pilot
reader owns the frame marks, the alignment, the pilot index of each captured symbol and
the template SRAMs with their arbitration, and supplies ``pilot_x`` and ``pilot_y``. The
tap-reset controller owns the switch sequence, the restore and snapshot engines, the
snapshot SRAMs with their arbitration, the valid flags and latest slots, and drives
``drop``, ``freeze``, ``load_default``, ``restore_*`` and the restart.

Register file (``aeq_regs``) and APB front end (``aeq_apb``)
--------------------------------------------------------------

The front end lives in the ``pclk`` domain. The register file lives in the core domain,
performs register accesses itself and passes memory accesses to the SRAM owners by a
request held until done:

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``mem_request``
     - Held at 1 until ``mem_done``, or dropped to cancel an access not yet performed
   * - ``mem_target[1:0]``
     - 0 template X, 1 template Y, 2 snapshot path 0, 3 snapshot path 1
   * - ``mem_address[8:0]``
     - Template: word (8 bits). Snapshot: word and half (bit 0 is the half)
   * - ``mem_write``, ``mem_wdata[31:0]``
     - Direction and write data
   * - ``mem_done``, ``mem_rdata[31:0]``
     - One-cycle pulse when performed, with the read data from a holding register

Register values go to the units as ``sched_mode[7:0]`` (entry j at bit j),
``sched_step[31:0]`` (entry j at 4j+3:4j), ``sched_length[95:0]`` (entry j at 12j+11:12j),
``cm_radius[17:0]``, ``pilot_amp[7:0]`` with its replica ``pilot_amp_y[7:0]`` (written and reset
together, one for each error unit), ``pilot_offset[10:0]``, ``pilot_length[11:0]``,
``align_frames[3:0]``, ``lock_err[20:0]``, ``pwr_min[18:0]``, ``pwr_max[18:0]`` and
``snap_interval[7:0]``, with the one-cycle pulses ``restart_request`` and
``snapshot_request`` at the edge after the write is performed. The status comes back as
``lock``, ``current_path``, ``switch_running``, ``snapshot_running``, ``aligned``,
``schedule_entry[2:0]``, ``path_valid[1:0]``, ``latest_slot_0[3:0]`` and
``latest_slot_1[3:0]``.

Wrappers
--------

``aeq_sram_256x32`` and ``aeq_sram_256x64`` hold the kit macros (ports ``clk``,
``enable``, ``write``, ``address``, ``write_data``, ``read_data``). ``aeq_sync`` is two
flip-flops. ``aeq_clock_gate`` holds the kit's clock-gate cell.
