Interface and behaviour
=======================

This is what a user sees at the ports of ``aeq`` and in its registers. It fixes every
width, rounding and cycle that the reference model and the testbench compare, so the
block can be verified from this page alone. ``TAPS`` is 5 unless stated otherwise.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``sample_valid``
     - in
     - 1
     - clk
     - The four sample buses carry a pair of samples
   * - ``sample_x_i``, ``sample_x_q``, ``sample_y_i``, ``sample_y_q``
     - in
     - 12
     - clk
     - Two 6-bit two's complement samples, bits 5:0 the earlier, 11:6 the later
   * - ``symbol_valid``
     - out
     - 1
     - clk
     - The four symbol buses carry a new symbol
   * - ``symbol_x_i``, ``symbol_x_q``, ``symbol_y_i``, ``symbol_y_q``
     - out
     - 9
     - clk
     - Equalized symbol, two's complement
   * - ``frame_start``
     - in
     - 1
     - clk
     - Marks the first symbol of a pilot frame
   * - ``switch_event``
     - in
     - 1
     - clk
     - The line has moved to another fiber path
   * - ``switch_path``
     - in
     - 1
     - clk
     - Fiber path in use (a level)
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - APB clock (100 MHz, asynchronous to ``clk``) and reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 13
     - pclk
     - Byte address, bits 1:0 ignored
   * - ``pwdata`` / ``prdata``
     - in / out
     - 32
     - pclk
     - Write and read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - pclk
     - Transfer done, transfer failed
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in`` / ``scan_out``
     - in / out
     - 8
     -
     - One scan chain per bit. ``scan_out`` is 0 in the RTL

Every ``clk`` input is captured by a register at the rising edge, and every ``clk``
output comes straight from a register.

Counting cycles
---------------

We count rising edges of ``clk``. A sample pair is *captured* at edge 1 when
``sample_valid`` is 1 at that edge. Every latency below is a number of edges after the
capture edge, and a value registered at edge *k* is on the output pins from edge *k*
until the next change.

Data path
---------

Samples
~~~~~~~

For polarization *p* (``x`` or ``y``) the complex samples are numbered in time order.
The pair captured for symbol *n* holds s\ :sub:`p`\ [2n] (bits 5:0) and
s\ :sub:`p`\ [2n+1] (bits 11:6). Only captured pairs count. A cycle with
``sample_valid`` at 0 carries nothing, and the sample buses are then ignored.

Window
~~~~~~

Let c = (TAPS-1)/2 be the centre tap and a = c mod 2. Tap *k* (k = 0 to TAPS-1, tap 0 the
newest) of symbol *n* multiplies

   w\ :sub:`p,k` = s\ :sub:`p`\ [2n + a - k]

so the centre tap always takes an earlier sample s[2n - 2] (TAPS = 5, 7) or s[2n - 4]
(TAPS = 9). At TAPS = 7 the window is s[2n+1] down to s[2n-5]. Samples from before the
last core reset are 0.

Taps and coefficients
~~~~~~~~~~~~~~~~~~~~~

There are four FIRs: ``xx`` and ``xy`` form output X, ``yx`` and ``yy`` form output Y.
Each tap h\ :sub:`f,k` is complex, with an 18-bit signed real part and an 18-bit signed
imaginary part. The filter uses the coefficient c\ :sub:`f,k` = h\ :sub:`f,k` >> 8 (bits
17:8 of each part, 10 bits signed), whose unit is 1/256.

The *centre-spike default* sets the real part of taps ``xx`` and ``yy`` at k = c to 65536
(coefficient 256, that is 1.0) and every other part of every tap to 0.

Filter
~~~~~~

For symbol *n*, with complex products (a + jb)(u + jv) = (au - bv) + j(av + bu) taken
exactly:

   S\ :sub:`x` = sum over k of c\ :sub:`xx,k` w\ :sub:`x,k` + c\ :sub:`xy,k` w\ :sub:`y,k`

   S\ :sub:`y` = sum over k of c\ :sub:`yx,k` w\ :sub:`x,k` + c\ :sub:`yy,k` w\ :sub:`y,k`

Each part of S is an exact integer of at most 21 bits. The symbol is

   y\ :sub:`p` = sat9(rne(S\ :sub:`p`, 6))

for the real and the imaginary part alike, where rne(v, m) is v / 2\ :sup:`m` rounded to
the nearest integer with ties to even, and sat9 clamps to -256 to 255. The real part goes
to ``symbol_p_i`` and the imaginary part to ``symbol_p_q``. With the centre-spike default
the symbol is 4 times the centre sample, so 16QAM at input levels of 8 and 24 leaves at 32
and 96.

The taps used for symbol *n* are those held in the tap registers between edges 1 and 2
of its capture, that is after every update applied at edge 1 or earlier.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge after capture
     - Event
   * - 1
     - Pair captured, delay line shifted by two samples
   * - 5
     - Symbol registered, ``symbol_valid`` = 1 for one cycle (filter latency 5)
   * - 6 to 8
     - Error of a selected symbol formed (error unit)
   * - 11
     - Tap update from a selected symbol applied

The pipeline moves at every edge. A gap in ``sample_valid`` becomes a gap in
``symbol_valid`` five edges later, and while ``symbol_valid`` is 0 the symbol buses hold
the last symbol. The update latency, from the oldest sample of a selected window on the
pins to the first cycle in which the filter multiplies with the updated tap, is 11 plus
the age of that sample in pairs: 13 at TAPS = 5, 14 at TAPS = 7, 15 at TAPS = 9. The testbench sees the
update four edges later at the outputs.

Adaptation
----------

Selection
~~~~~~~~~

A counter of captured symbols picks the first of every four, starting from the last
*restart* (below). The picked symbol is *selected*. Its window is kept until its error
is formed. Whether it yields an update is decided at edge 6:

* In a blind entry, every selected symbol gives an update.
* In a training entry, a selected symbol gives an update only if it is a pilot (see
  Pilots). Other selected symbols give nothing and do not count.

Entry 0 of the schedule is always a training entry, whatever its mode bit says.

Error
~~~~~

For each output polarization *p*, from the registered symbol y = y\ :sub:`p` (9-bit
parts):

* Training: e = sat10(d - y) for each part, where d is the pilot point.
* Blind (constant modulus): r = y\ :sub:`i`\ :sup:`2` + y\ :sub:`q`\ :sup:`2`,
  m = R - r (R from ``CM_RADIUS``), and e = sat10(rne(y m, 12)) for each part.

sat10 clamps to -512 to 511. The pilot point of a 4-bit index q is
(L(q[1:0]) + j L(q[3:2])) times ``PILOT_AMP``, with L(0) = -3, L(1) = -1, L(2) = 1 and
L(3) = 3. The error unit takes ``CM_RADIUS`` and ``PILOT_AMP`` as they stand before edge 6.

Gradient and update
~~~~~~~~~~~~~~~~~~~

For an update with step exponent s (from the schedule entry in force at edge 6), each
tap of FIR *pq* gets

   g = e\ :sub:`p` times conj(w\ :sub:`q,k`), exact (at most 17 bits a part)

   h <= sat18(h + rne(g, s)) for the real and the imaginary part

at edge 11, where w is the selected symbol's own window and sat18 clamps to -131072 to
131071. Updates apply in the order of their symbols. No update is applied while a
snapshot is being taken (see Snapshots).

Schedule
~~~~~~~~

``SCHED0`` to ``SCHED7`` each hold a mode, a step exponent s (0 to 15) and a length in
blocks (0 holds the entry). A block is counted at edge 6 of each selected symbol that
gives an update, so training entries count only pilot blocks, and the schedule waits
while the pilots are not aligned. The entry in force for a symbol is the one before its
own block is counted. When the count of an entry reaches or passes its length, the next
entry takes over with a count of 0, so a length lowered below the count ends the entry at
its next block. An entry of length 0 counts nothing. Entry 7 holds once reached.

A restart sets the entry to 0, the block count to 0, the selection counter to 0, clears
lock and its averages, and clears the snapshot timer. Restarts happen when the core
reset ends, when a switch sequence completes, and on a write of 1 to ``CTRL.RESTART``. An
APB restart keeps the taps, the pilot alignment and the updates in flight.

Pilots
~~~~~~

``frame_start`` at 1 marks the pair captured at the same edge, or the next captured pair
when ``sample_valid`` is 0. Several pulses before that pair mark it once. Captured
symbols are then counted from 0 at the marked one (u = 0, 1, 2, ...), in captured
symbols, not cycles.

The pilots are aligned once ``ALIGN_FRAMES`` marks (0 counts as 1) have been seen since
the core reset or the last switch event, from the last of those marks on. A symbol is a
pilot when the pilots are aligned and ``OFFSET`` <= u < ``OFFSET`` + ``LENGTH``. Its pilot
index is i = u - ``OFFSET``, which selects nibble i mod 8 (bits 4(i mod 8)+3 to 4(i mod 8))
of word i / 8 of each polarization's template. ``STATUS`` bit 4 is set at edge 2 of the
symbol whose mark completes the count and cleared at edge E0 + 1 of a switch event, so a
``STATUS`` read performed at edge 2 of that symbol gives 0.

The pilot reader fetches each template word once per frame, in order, ahead of the
word's first pilot. It reads word i / 8 from both template SRAMs at edge 4 of pilot i,
three edges after its capture, for every i that is a multiple of 8. For a word written while pilots
are due, whether the old or the new word is used in that frame is free. Software writes
templates while no pilots are due (``LENGTH`` at 0, or before alignment). ``OFFSET`` and
``LENGTH`` are compared with u as each symbol is captured, so a new value applies to
symbols captured after the edge at which the write is performed. A change while a
frame's pilots are being fetched leaves the pilot words of that frame free.

Lock detector
~~~~~~~~~~~~~

For every selected symbol that gives an update the detector takes the error formed at edge 8 and adds
E = \|e\ :sub:`x`\|\ :sup:`2` + \|e\ :sub:`y`\|\ :sup:`2` and
P = \|y\ :sub:`x`\|\ :sup:`2` + \|y\ :sub:`y`\|\ :sup:`2` into two sums. At edge 11 of
the 64th such symbol it sets

   lock = (sum E >> 6 <= ``LOCK_ERR``) and (``PWR_MIN`` <= sum P >> 6 <= ``PWR_MAX``)

and clears the sums. A restart at edge k clears lock and the sums after edge k, and no
symbol whose error was formed at edge k or earlier enters them, so lock needs a whole
window of errors taken since then. Symbols whose updates a switch drops do not enter the
sums either. The power window keeps a dead fiber, whose blind error also
vanishes, from reporting lock.

Switch events and restores
--------------------------

The core holds, for each fiber path, 12 snapshot slots, a valid flag and the latest slot.
``switch_path`` is read at every ``switch_event`` and when the core reset ends, and gives
the *current path*.

A ``switch_event`` captured at edge E0 starts the switch sequence:

1. At edge E0 + 1 the current path is loaded (from ``switch_path`` as captured at E0), a
   snapshot in progress is aborted (its slot is not marked, the word due at E0 + 1 is
   still written and none after it), and the pilot alignment is cleared. Symbols captured from edge E0 + 1 on count marks towards the new alignment.
   No update is applied at edges E0 + 2 to R, and every update in flight is dropped.
   A selected symbol whose edge 6 is E0 + 1 gives no update and counts no block.
2. If the path has no valid set, the centre-spike default is loaded at edge E0 + 2, and
   the sequence completes there (R = E0 + 2).
3. Otherwise the latest slot is restored. Word *w* of the slot (w = 0 to W-1) is loaded
   into the taps at edge E0 + 5 + w, and the sequence completes at R = E0 + 4 + W.
4. At R the schedule restarts. Only symbols captured after edge R are selected, so
   adaptation resumes with the first symbol filtered entirely with the restored taps.

A new ``switch_event`` captured at E0' during a sequence starts it again with the newer
path. Words of the old sequence are still loaded at edges up to E0' + 2 as scheduled,
and none later. Its restore reads take their SRAM at edges up to E0' + 1 and none later. At E0' + 2 a centre-spike load takes precedence over such a word. Symbols
stay valid throughout, and symbols computed during a restore use the taps as they stand.
The completion of a sequence is decided at R - 1, so a sequence replaced at E0' = R - 1
(also E0' = E0 + 1 where R = E0 + 2) still restarts the schedule and clears lock at its R.
The new sequence restarts them again at its own R'. A sequence replaced earlier has no
restart of its own.

A slot holds the tap vector V of 4 x TAPS x 36 bits in W = ceil(4 x TAPS x 36 / 64)
64-bit words (12 at TAPS = 5, 16 at TAPS = 7, 21 at TAPS = 9). V lists FIRs ``xx``, ``xy``, ``yx``,
``yy``, within each tap 0 to TAPS-1, within each tap the real then the imaginary part,
each 18 bits with its least significant bit first. Bit b of V is bit b mod 64 of word b /
64, and unused high bits of the last word are 0. Slot *j* starts at word j x W.

Snapshots
---------

A snapshot copies the taps into the next slot of the current path (slot 0 when the path
has no valid set, else the latest plus one, modulo 12). It starts on a write of 1 to
``CTRL.SNAPSHOT``, or automatically at the first edge at which the lock detector has
reported lock for at least ``SNAP_INTERVAL`` x 1024 cycles in a row (0 turns this off and holds the timer at 0).
The count is a bound, so a write that lowers ``SNAP_INTERVAL`` x 1024 to or below the
cycles already counted requests a snapshot at the first edge that uses the new value. A request
raised at edge P (the edge at which the core performs the write, or at which the count is
reached) is taken at edge S = P + 1, unless a switch sequence or a snapshot is running at
P, in which case it is dropped.

A snapshot taken at edge S freezes the taps: no update is applied at edges S+1 to C,
where C = S + 1 + W. Word *w* of V is written to the SRAM at edge S + 2 + w. At C the
slot becomes the path's latest and its valid flag is set, and the taps are free again.
An automatic snapshot is marked only if lock is 1 before edge C. The snapshot timer starts
again from 0 after each snapshot and whenever lock is 0. It is held at 0 from S + 1 to C.
A restart at the edge at which the count is reached raises no request, and lock falling by
the detector's decision at that edge does not stop it.

Register file
-------------

All registers are 32 bits in the core domain. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RESTART``, bit 1 ``SNAPSHOT``: a 1 starts the action, reads 0
   * - 0x004
     - ``STATUS``
     - R
     - see text
     - bit 0 lock, 1 current path, 2 switch sequence running, 3 snapshot running,
       4 pilots aligned, 10:8 schedule entry, 16 path 0 valid, 17 path 1 valid,
       23:20 path 0 latest slot, 27:24 path 1 latest slot
   * - 0x008
     - ``CM_RADIUS``
     - RW
     - 13517
     - 17:0 R, unsigned
   * - 0x00C
     - ``PILOT_AMP``
     - RW
     - 32
     - 7:0 amplitude, unsigned
   * - 0x010
     - ``PILOT_FRAME``
     - RW
     - 0x1000_0000
     - 10:0 ``OFFSET``, 27:16 ``LENGTH`` (0 to 2048), 31:28 ``ALIGN_FRAMES``
   * - 0x014
     - ``LOCK_ERR``
     - RW
     - 0
     - 20:0 threshold on the mean of E
   * - 0x018
     - ``PWR_MIN``
     - RW
     - 0
     - 18:0 lowest mean of P
   * - 0x01C
     - ``PWR_MAX``
     - RW
     - 0
     - 18:0 highest mean of P
   * - 0x020
     - ``SNAP_INTERVAL``
     - RW
     - 0
     - 7:0 interval in units of 1024 cycles, 0 off
   * - 0x024
     - ``EVENTS``
     - RW1C
     - 0
     - bit 0 lock lost, 1 switch, 2 switch again, 3 snapshot dropped (release 1.1)
   * - 0x02C
     - ``COLDSTART``
     - RW1C
     - 0
     - bit 0 cold start (release 2.3)
   * - 0x040 + 4j
     - ``SCHEDj``
     - RW
     - 0x81 (j = 0), 0
     - bit 0 mode (1 training, 0 blind), 7:4 step exponent, 27:16 length in blocks
   * - 0x800 + 4a
     - template X
     - RW
     - none
     - word a (0 to 255), eight 4-bit pilot indices
   * - 0xC00 + 4a
     - template Y
     - RW
     - none
     - as template X
   * - 0x1000 + 8a (+4)
     - snapshot path 0
     - R
     - none
     - word a, bits 31:0 (bits 63:32 at +4)
   * - 0x1800 + 8a (+4)
     - snapshot path 1
     - R
     - none
     - as path 0

A read of ``STATUS`` after the core reset gives 0 but for the current path. Bit 2 reads 1
for reads performed at edges E0 + 2 to R of a switch sequence, and bit 3 for reads
performed at S + 1 to C of a snapshot. An access to
any other address or a write to a read-only address ends with ``pslverr`` = 1 and has
no effect (reads return 0). In release 1.0, which has no ``EVENTS`` register, 0x024 is
such an address, and so is 0x02C in every release before 2.3.

Events
~~~~~~

``STATUS`` shows protection switching only as it stands when software polls it, so a short
loss of lock or a dropped snapshot request between two polls would go unseen. Release 1.1
adds ``EVENTS``, whose bits record such events until software clears them. Each bit is set
at the edge given below, holds until a write clears it, and is cleared by writing 1 to it.
A write of 0 leaves a bit as it is, and bits 31:4 read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Event
     - Set at
   * - 0
     - lock lost
     - L + 1, where lock falls from 1 to 0 at edge L for any cause: the detector's decision
       at edge 11 of the window's last symbol, a restart by ``CTRL.RESTART`` (L = P + 1 for
       the write performed at P), or the restart at R that ends a switch sequence
   * - 1
     - switch
     - E0 + 1, for every ``switch_event`` captured at E0
   * - 2
     - switch again
     - E0' + 1, for a ``switch_event`` captured at E0' while a switch sequence runs, that is
       E0 < E0' < R of a sequence started at E0. Bit 1 is set at the same edge
   * - 3
     - snapshot dropped
     - P + 1, for a snapshot request raised at P (a write of ``CTRL.SNAPSHOT`` performed at P,
       or the timer reaching its count at P) while a switch sequence runs (E0 <= P < R) or a
       snapshot runs (S <= P < C)

A write to ``EVENTS`` performed at P clears at P each bit whose ``pwdata`` bit is 1, unless
the same bit is set at P, in which case it stays set. A read performed at P returns the
register as it stands before P, so it does not show a bit set at P. That bit is seen by
the next read.

The core reset clears the register, and no event reaches it while the core is in reset. A
loss of lock caused by the core reset itself is not recorded, since lock is 0 from the
first edge in reset. The APB reset alone leaves the register as it is.

Where requests meet on the register, the outcome is this:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - A bit set at the edge P of a write that clears it
     - The bit stays set. A read performed at P returns it as it stood before P.
   * - Two causes of one bit at one edge (a ``CTRL.SNAPSHOT`` request and a timer request
       raised at the same P)
     - The bit is set once.
   * - ``switch_event`` captured at E0 while a snapshot runs (S <= E0 < C)
     - Bit 1 at E0 + 1. The snapshot is aborted, which sets no bit.
   * - Snapshot request raised at P = E0, the edge that captures a ``switch_event``
     - The request is dropped: bits 1 and 3 at E0 + 1.
   * - Snapshot request raised at P = E0 - 1
     - The snapshot is taken at S = E0 and aborted at E0 + 1. Only bit 1 is set.
   * - Snapshot request raised at P = R, the edge that ends a switch sequence
     - The request is taken at R + 1. No bit is set by it, and bit 0 is set at R + 1 if lock
       fell at R.
   * - ``switch_event`` captured at R, the edge that ends a switch sequence
     - A new sequence: bit 1 only.
   * - Core reset while a write to ``EVENTS`` is in flight
     - The register is 0 from the first edge in reset. A write not performed before the reset
       is answered with ``pslverr`` = 1 (see Resets) and clears nothing afterwards.
   * - APB reset while a write to ``EVENTS`` is in flight
     - A write that the core has already copied is performed and clears its bits. One that it
       has not copied has no effect.
   * - Read performed at the first opportunity after the core reset ends
     - Returns only the events since the first edge E out of reset. A ``switch_event`` at E is
       captured there, so bit 1 can be set from E + 1 on.
   * - Read performed at the first opportunity after the APB reset ends
     - Returns the register as the core kept it through the APB reset.

Cold starts
~~~~~~~~~~~

A switch sequence either restores the new path's latest set, so the taps start
converged, or loads the centre-spike default when that path has no valid set, so the
taps start blind and take far longer to acquire. ``EVENTS`` bit 1 records the switch but
not which of the two happened. Release 2.3 adds ``COLDSTART``, whose bit 0 records every
centre-spike load that a switch sequence makes until software clears it.

* Bit 0 is set at edge L + 1 for a centre-spike load at edge L, that is L = E0 + 2 of a
  sequence whose path has no valid set, including L = E0' + 2 of a newer
  ``switch_event`` captured during a sequence. A sequence that restores a set loads no
  default and sets nothing, and neither does the default that the core reset loads.
* A write to ``COLDSTART`` performed at P clears bit 0 at P when ``pwdata`` bit 0 is 1,
  unless the bit is set at P, in which case it stays set. A write of 0 leaves it as it
  is. Bits 31:1 read 0 and ignore writes.
* A read performed at P returns the register as it stands before P, so it does not show
  a bit set at P. The next read returns it.

The register has no reset of its own. It takes the core's reset state (Resets), so
with E1 the first edge in reset and E the first edge out of it, a set due at E1 is
still made, and the register is 0 after every edge from E1 + 1 to E. A centre-spike
load can reach it again from E + 3 on, for a ``switch_event`` captured at E. A
clearing write performed at E1 may take effect there, which no read can show. The APB
reset alone leaves the register as it is.

Where requests meet on the register, the outcome is this:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - Bit 0 set at the edge P of a write that clears it
     - The bit stays set. A read performed at P returns 0 if the bit was clear before P.
   * - A clearing write performed at P = L + 2, one edge after the set
     - The bit is cleared at P, so reads performed from P + 1 on return 0 until the next
       set. A read performed at L + 1 returns the bit as it stood before the set.
   * - Two sequences, the first a cold start that software has cleared, the second a
       cold start again
     - The bit is set again at L' + 1 of the second load. A clear performed between the
       two sets leaves only the second.
   * - A newer ``switch_event`` captured at E0' = E0 + 1 of a cold-start sequence
     - Loads at E0 + 2 and, if the newer path has no valid set either, at E0 + 3. The
       bit is set at E0 + 3, and the second load sets it again at E0 + 4, so a clearing
       write performed at E0 + 4 leaves it set.
   * - A newer ``switch_event`` captured at E0' during a restore, to a path with no valid
       set
     - The restore's words stop after E0' + 2, the default is loaded at E0' + 2, and the
       bit is set at E0' + 3.
   * - A newer ``switch_event`` captured during a cold-start sequence, to a path with a
       valid set
     - The old sequence's load at E0 + 2 is still made (E0' = E0 + 1) and sets the bit
       at E0 + 3. The restore sets nothing.
   * - Core reset while a write to ``COLDSTART`` is in flight
     - The register is 0 from E1 + 1. A write not performed before the reset is answered
       with ``pslverr`` = 1 (see Resets) and clears nothing afterwards.
   * - Core reset with a centre-spike load at E1 - 1
     - The bit is set at E1 and is 0 again after E1 + 1. A read performed after the reset
       returns 0.
   * - APB reset while a write to ``COLDSTART`` is in flight
     - A write that the core has already copied is performed and clears the bit. One that
       it has not copied has no effect.
   * - Read performed at the first opportunity after the APB reset ends
     - Returns the register as the core kept it through the APB reset.

SRAM accesses
~~~~~~~~~~~~~

Each SRAM serves one access per cycle. Snapshot SRAMs serve a restore first, then a
snapshot, then APB. Template SRAMs serve the pilot reader first, then APB. An APB access
to an SRAM is performed at edge P (see below) and takes its SRAM at edge P + 2. If a
restore read, a snapshot write or a pilot fetch takes that SRAM at P + 2, the access
waits for the first later edge at which none does. A read returns the word as it stands
before the edge at which it takes the SRAM. Its data is held one edge after that edge and
its acknowledge is raised two edges after it, so at P + 4 for an access that does not
wait. Restore reads take the SRAM of the new path at edges E0 + 2 to E0 + 1 + W of a
switch event captured at E0, or up to E0' + 1 where a newer event captured at E0' replaces
the sequence, and snapshot writes at S + 2 to S + 1 + W.

Where an APB access meets other work on its SRAM, the outcome is this:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - Template read or write whose SRAM edge is a pilot fetch's
     - The access takes the SRAM one edge later. The fetch and the read return the stored
       words. A write to a word that no pilot of the current frame uses takes effect.
       Writes to a word whose pilots are due are covered under Pilots.
   * - Snapshot read whose SRAM edge falls in a restore
     - The read waits until the restore's last read and returns the stored word.
   * - Switch event captured at an edge from P to P + 4 of a snapshot read
     - The read ends with ``pslverr`` = 0 and the stored word.
   * - Snapshot read performed at an edge from S to C of a snapshot of its path
     - The read waits for the snapshot's last write and returns the word as the snapshot
       leaves it. A read performed before S returns the word as it stood before S.
   * - Core reset during a snapshot or template read
     - See Resets.

APB transfers and the crossing
------------------------------

A transfer follows AMBA APB (setup phase, then access phase with ``penable`` = 1 until
``pready`` = 1). ``pready`` is 0 in the first access cycle of every transfer, so every
transfer has wait states. The front end captures the transfer into holding registers at
its setup phase and raises a request, which is synchronised into ``clk`` by two
flip-flops. The core performs the access at the edge after the request is seen, raises an
acknowledge with the read data held, and the acknowledge is synchronised back. The front
end then ends the transfer with ``pready`` and both levels return to 0 (four-phase).

The request rises at the ``pclk`` edge that samples the setup phase (``psel`` = 1,
``penable`` = 0) if the front end sees the previous acknowledge low there. The acknowledge
reaches the front end through two ``pclk`` flip-flops, so the request rises at the first
``pclk`` edge m, from the setup edge on, such that the acknowledge was 0 at ``pclk`` edge
m - 2. An edge at which the front end is in reset counts as acknowledge 1, since the
synchroniser resets to 1. The core lowers its acknowledge at the third ``clk`` edge after the request falls,
so after a transfer that ended normally the next request rises at its setup edge. The
first ``clk`` edge after the request rises is the first synchroniser stage, and the core
performs the access at the third ``clk`` edge after the request rises (P). A register write takes effect
there, so the value written is used from the next edge. A register read returns the
values as they stand before P. The acknowledge of a register access is raised at P, and
that of an SRAM access as given under SRAM accesses.
The front end raises ``pready`` at the third ``pclk`` edge after the first one that samples the
acknowledge, and the transfer ends at the next, so a register transfer ends at the fifth
``pclk`` edge after its setup edge. The testbench places every ``pclk``
edge on a falling edge of ``clk``, half a period away from the rising edges, so that these
counts are exact in simulation.

Resets
------

Both resets are asynchronous at the pins and are synchronised in their own domain by two
flip-flops and a register tree two stages deep, so each takes effect four edges of its
own clock after the pin changes.

Power-up
   Both resets must be low when power comes up, with both clocks running. ``rst_n`` must
   be low at the first two ``clk`` rising edges at least, because the taps take their
   default from the reset tree's first stage, one edge ahead of the rest of the core, and
   a single edge would load them from registers that the reset has not reached yet.
   The front end's request is undefined until its first edge in reset (R, the fourth
   ``pclk`` rising edge after the first one at which ``presetn`` is low). The core samples
   the request only once it is out of reset and has seen ``presetn`` high (Core reset
   alone below), and that first sample must come at least one ``clk`` period after R, so
   that the defined request has crossed. Either of two rules meets this, and beyond them
   the resets may be released in any order and after any time:

   * ``presetn`` low at the first six ``pclk`` rising edges (60 ns at 100 MHz), whatever
     the length of ``rst_n``, since the core then sees ``presetn`` high a full ``pclk``
     period after R;
   * ``rst_n`` held low until R, whatever the length of ``presetn``, since the core then
     leaves reset at least four ``clk`` edges after R.

Core reset alone (``rst_n``)
   The core is in reset at every edge E such that ``rst_n`` was 0 at edge E - 4. Then the
   taps take the centre-spike default, the valid flags are cleared (the SRAM contents
   stay), the registers take their reset values, the pilot alignment is cleared, the
   delay line is cleared, ``symbol_valid`` is 0 and samples are ignored. The first pair
   captured is the one at the first edge E such that ``rst_n`` was 1 at edge E - 4. At
   that edge the current path is loaded from ``switch_path`` and the schedule restarts,
   so, as after a switch, only symbols captured after E are selected.
   While the core is in reset, an APB transfer ends at once with ``pslverr`` = 1,
   ``prdata`` = 0 and no effect. The core's reset state is a register that holds, after
   each ``clk`` edge, whether the core was in reset at that edge, and it reaches the front
   end through two ``pclk`` flip-flops. Once the front end has raised a request, a reset
   state sampled before the request rose no longer ends the transfer, so a waiting transfer
   ends with ``pslverr`` = 1 from the second ``pclk`` edge after its request rose. A transfer
   whose setup phase is sampled at the first ``pclk`` edge after the core leaves reset is
   either performed and ends with ``pslverr`` = 0, or ends with ``pslverr`` = 1 and has no
   effect. A transfer whose setup phase is sampled at the second ``pclk`` edge after the
   core leaves reset, or later, is performed.
   After the core reset the core also watches ``presetn``, through two ``clk``
   flip-flops of its own. With E0 the first edge out of reset, the core sees a request at
   edge E only if ``presetn`` was 1 at some edge from E0 - 2 to E - 2. While ``presetn``
   has been high throughout, as in normal operation, this changes nothing. A request that
   the core sees at an edge E from E0 to the first edge from E0 + 2 on for which the rule
   above holds (E0 + 2 while ``presetn`` has been high) was raised before the core left
   reset, and the front end may have ended it on the reset state sampled as it rose. The
   core raises its acknowledge at E with the answer that it gave that request before the
   reset, or with an error if it had not answered it, and does not perform it. An
   unanswered transfer therefore gets ``pslverr`` = 1 and is not performed again.
   If the front end has already raised ``pready`` with ``pslverr`` for that transfer at
   ``pclk`` edge F and the acknowledge is high at F, the request of the next transfer
   rises at F + 3 at the earliest, one ``pclk`` period after a setup phase sampled at
   F + 2. A write that meets
   a core reset may already have taken effect. A read whose acknowledge is not yet
   raised at the first edge in reset ends with ``pslverr`` = 1 and ``prdata`` = 0, also
   when its SRAM was already read. Once the acknowledge is raised, the core holds the read
   data and the error flag until it sees the request low, through the reset, and changes
   them only with a new acknowledge. The reset clears the acknowledge, so the front end may
   or may not see it before it sees the reset, and the read ends either with its data and
   ``pslverr`` = 0 or with ``pslverr`` = 1 and ``prdata`` = 0.

APB reset alone (``presetn``)
   The front end is in reset at every ``pclk`` edge E such that ``presetn`` was 0 at edge
   E - 4. It drops its request and ``pready``. A transfer that the core has already
   copied completes in the core and its acknowledge is discarded. The core keeps running
   with its registers. If the request falls before its acknowledge, the core drops a
   copied access that still waits for its SRAM slot and clears the acknowledge within
   three ``clk`` cycles. The front end's acknowledge synchroniser resets to 1, so the
   first transfer after the APB reset waits until the acknowledge is seen low. A transfer
   whose setup phase is at the first ``pclk`` edge out of reset is accepted. No transfer
   may start before that edge: the front end ignores a setup phase while it is in reset,
   and that transfer is never answered.

Errata of earlier releases
--------------------------

Earlier releases differ from this page in the points below. Everything else on this page
holds for them as written.

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - Point
     - Releases
     - Behaviour there
     - Fixed in
   * - T1, start-up
     - 1.0 to 2.0.1
     - The core takes the request whatever ``presetn`` has done. A core that leaves reset
       before the front end's first edge in reset decides on its undefined request, and
       can answer a transfer that APB did not make or perform it with undefined address
       and data. ``rst_n`` must be held low until the front end's first edge in reset,
       the fifth ``pclk`` rising edge counted from the first at which ``presetn`` is low.
     - 2.1: the core takes a request only once it has seen ``presetn`` high after its
       reset, and its start-up decision waits for that too (Resets). The resets may be
       released in any order under either rule of the Power-up paragraph.
   * - T2, core reset state
     - 1.0 to 2.0.1
     - The state that crosses to the front end rises one ``clk`` edge before the core's
       first edge in reset and falls one edge before its first edge out of reset. A
       ``pclk`` edge in either half period sees a state that the core does not have yet,
       so a transfer can end with ``pslverr`` = 1 although it was performed, or be handed
       over one edge early and end with ``pslverr`` = 1.
     - 2.1: the state is 1 after exactly the edges at which the core is in reset.
   * - T3, snapshot interval
     - 1.0 to 2.0.1
     - The timer requests only on equality with ``SNAP_INTERVAL`` x 1024 - 1, so a write
       that lowers ``SNAP_INTERVAL`` below the running count gives no automatic snapshot
       until the 18-bit timer wraps, about 262,000 cycles in lock later.
     - 2.1: the count is a bound (Snapshots).
   * - T4, read data across a core reset
     - 1.0 to 2.3
     - The core reset clears the error flag at its first edge and the read data from the
       next, while the front end may still be taking them. A read acknowledged shortly
       before a core reset can end with ``pslverr`` = 0 and ``prdata`` = 0. In release 2.3
       at 10:1 a register read does so when the reset begins 25 or 26 ``clk`` edges after its
       acknowledge (3 edges in reset), 16 to 26 (12 edges) or 8 to 26 (40 edges).
     - 2.4: the core holds both until it sees the request low and changes them only with a
       new acknowledge (Resets).
   * - T5, transfer after a short core reset
     - 1.0 to 2.3
     - The front end ends a waiting transfer on a reset state sampled before its request
       rose. A transfer whose setup phase is sampled at the first ``pclk`` edge after a
       core reset shorter than two ``pclk`` periods can end with ``pslverr`` = 1 although
       it is performed. In release 2.3 at 10:1 a write does so after a reset of 3 edges
       whose first edge out of reset is 8 to 10 ``clk`` edges before that ``pclk`` edge,
       or of 12 edges whose first edge out of reset is 1 to 8 edges before it.
     - 2.4: a reset state sampled before the request rose no longer ends the transfer, and
       the core answers with an error a request that it first sees within two edges of
       leaving reset (Resets).

Scan
----

In the ``shift`` mode (``scan_en`` = 1, both clocks at 100 MHz) the 8 chains shift from
``scan_in[i]`` to ``scan_out[i]`` on rising edges. Chains 0 to 6 hold the ``clk``
registers, balanced within 10% of each other, and chain 7 holds the APB front end.
Clock gates pass the clock while ``scan_en`` is 1. From release 2.2 the four SRAM macros
are clocked through gates of their own, which pass the clock only in cycles that enable
the macro, in shift as well, since no chain passes through a macro. The macros' contents
after a shift are therefore undefined, as they were before.
