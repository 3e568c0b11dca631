====================================
Winnipeg-WFS interface specification
====================================

Winnipeg-WFS takes one frame of models per epoch from the host DMA on a 64-bit
valid/ready stream, is configured over APB3, and delivers one 16-bit I/Q sample
for each of four antenna elements every four ``clk`` cycles. An epoch starts at
a pulse on ``epoch_strobe`` that takes a frame, and every element's output is
bit-exact to the arithmetic given here. The reference model and the testbench
are written from this document. Sizes are given at ``LANES`` = 4, with the rule
wherever they scale (Winnipeg-WFS design plan, section Levels and names).


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 150 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``pclk``
     - in
     - 1
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous assertion
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - APB3 control
   * - ``paddr``
     - in
     - 16
     - byte address, bits 1:0 ignored
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data
   * - ``pready``, ``pslverr``
     - out
     - 1
     - transfer end and error
   * - ``coef_valid``, ``coef_last``
     - in
     - 1
     - stream beat valid, last beat of a frame
   * - ``coef_data``
     - in
     - 64
     - stream beat
   * - ``coef_ready``
     - out
     - 1
     - stream beat accepted when high with ``coef_valid``
   * - ``epoch_strobe``
     - in
     - 1
     - epoch strobe, a one-cycle pulse in the ``clk`` domain
   * - ``elem_valid``
     - out
     - 1
     - one cycle per output sample
   * - ``elem_first``
     - out
     - 1
     - with ``elem_valid``, sample 0 of an epoch
   * - ``elem_data``
     - out
     - 128
     - element e in bits 32e+31:32e, as Q in the upper and I in the lower
       16 bits
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift and reset-synchronizer bypass, low in functional mode
   * - ``scan_in``
     - in
     - 13
     - scan chain inputs
   * - ``scan_out``
     - out
     - 13
     - scan chain outputs

Every signal is sampled or driven at the rising edge of its clock. The APB
ports belong to ``pclk`` and all other functional ports to ``clk``. In mode
``shift`` both clocks run at 25 MHz, ``test_mode`` and ``scan_en`` are high,
chains 0 to 3 hold the top's ``clk`` flops, chain 4 its ``pclk`` flops and
chain 5 + 2t + j chain j of tile t.


Element outputs
===============

``elem_valid`` is high for one cycle per output sample. While an epoch runs it
rises exactly every 4 cycles, and the four elements always change together.
``elem_data`` changes only at the edge that raises ``elem_valid`` and holds its
value until the next one. ``elem_first`` is high together with ``elem_valid``
for sample 0 of every epoch and low otherwise. Before the first accepted strobe
after a core reset, ``elem_valid`` and ``elem_first`` stay low and
``elem_data`` is undefined.

The latency is counted from the ``clk`` edge S that samples ``epoch_strobe``
high. If that strobe starts an epoch, ``elem_valid`` and ``elem_first`` are
high in the cycle after edge S+21, on all four elements, and sample n of the
epoch follows after edge S+21+4n. The latency is therefore exactly 21 cycles
on every element, within the specification's limit of 24.

An accepted strobe that arrives while an epoch runs cuts the frame in progress
short. That frame of the old epoch is not output, so the last ``elem_valid``
of the old epoch comes 4 to 7 cycles before ``elem_first``. A strobe that
starts no epoch does not disturb the outputs.


Coefficient stream
==================

A beat is transferred at every ``clk`` edge at which ``coef_valid`` and
``coef_ready`` are both high, and ``coef_last`` is taken with it. The block does
not require ``coef_valid`` to stay high until a beat is accepted.
``coef_ready`` never depends on ``coef_valid`` in the same cycle.

Frame format
------------

A frame is 96 · LANES beats (384). The first 64 · LANES beats (256) are the
channel records, 16 words of 64 bits per channel. The last 32 · LANES beats
(128) carry the weight models, two 32-bit words per beat and four words per
channel and element.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Beat
     - Content
   * - i = 0 to 64 · LANES − 1
     - record word i mod 16 of channel i / 16 (section Channel record)
   * - 0
     - also carries the frame's epoch tag in bits 63:48
   * - 64 · LANES + j
     - weight words 2j in bits 31:0 and 2j+1 in bits 63:32, where word
       4m + k is word k of model m = 4 · channel + element (section Weight
       model)
   * - 96 · LANES − 1
     - last beat, with ``coef_last`` high

Beat j of the weight part therefore carries words 0 and 1 of model j / 2 when
j is even, and words 2 and 3 when j is odd.

Ready rules
-----------

The stream writes a frame into the inactive half of the coefficient and weight
buffers. ``coef_ready`` is high except in these cases.

- The core is in reset, and until its reset synchronizer has released (section
  Resets).
- The inactive half is closed. It closes at the last beat of a good frame
  (``coef_ready`` is low from the next cycle on, and no beat is accepted until
  the frame is decided). It reopens when that frame is discarded, or when the
  strobe takes it and the interval pass stopped by that strobe has released
  the old half. While the epoch load of a frame runs, it stays closed.
- The cycle after each accepted weight beat, because the weight buffer writes
  32 bits a cycle.

At full rate a frame takes 96 · LANES + 32 · LANES cycles (512 at 4 lanes).

Synchronization and bad frames
------------------------------

The stream counts beats from the beat after a ``coef_last``. After a core reset
it is not synchronized. It accepts and drops every beat up to and including
the next one with ``coef_last``, and is synchronized from the beat after it.
While it is not synchronized, ``coef_ready`` is high and no beat counts as a
weight beat. ``STATUS.STREAM_SYNCED`` shows the state.

A good frame has ``coef_last`` on beat 96 · LANES − 1 and on no other beat. Two
kinds of bad frame are dropped and counted in ``BAD_FRAMES``.

- ``coef_last`` on an earlier beat. The frame ends there, and the next beat is
  beat 0 of a new frame.
- Beat 96 · LANES − 1 without ``coef_last``. The stream then drops beats up to
  and including the next one with ``coef_last``, as after a reset.

A dropped frame leaves the inactive half open, and the next frame overwrites
whatever it wrote. A good frame is then taken or discarded by the epoch rules
below.


Channel record
==============

Words of the 16-word record of each channel, as streamed. Bits not named are
reserved and ignored, and words 9 to 15 are reserved.

.. list-table::
   :header-rows: 1
   :widths: 8 30 20 42

   * - Word
     - Name
     - Bits
     - Meaning
   * - 0
     - control
     - 0
     - enable
   * -
     -
     - 1
     - LFSR select (1 for a jammer)
   * -
     -
     - 25:16
     - amplitude A, unsigned
   * -
     -
     - 43:32
     - code last, the chip index after which the index wraps to 0
   * -
     -
     - 63:48
     - epoch tag, in channel 0 only
   * - 1
     - code phase
     - 31:0
     - chip fraction at sample 0
   * -
     -
     - 43:32
     - chip index at sample 0
   * - 2
     - carrier phase
     - 31:0
     - carrier phase at sample 0
   * -
     -
     - 54:32
     - LFSR seed
   * - 3
     - code rate R
     - 63:0
     - the NCO uses bits 63:32
   * - 4
     - code first difference D1
     - 63:0
     -
   * - 5
     - code second difference D2
     - 63:0
     -
   * - 6
     - carrier rate R
     - 63:0
     - the NCO uses bits 63:32
   * - 7
     - carrier first difference D1
     - 63:0
     -
   * - 8
     - carrier second difference D2
     - 63:0
     -

The rates are fractions of a cycle per sample scaled by 2\ :sup:`32` in their
upper word. A code rate of 1.023 Mchip/s at 37.5 MS/s, for example, is
0x06FBD274 in bits 63:32. A jammer whose seed is 0 stays on chip 0.


Weight model
============

Each channel and element pair has one model m = 4 · channel + element of four
32-bit words 4m to 4m+3.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Word
     - Bits
     - Meaning
   * - 0
     - 31:0
     - phase
   * - 1
     - 31:0
     - phase step per interval
   * - 2
     - 15:0
     - gain, unsigned
   * -
     - 31:16
     - gain step per interval, signed
   * - 3
     - 15:0
     - delay in 1/65536 of a sample, unsigned
   * -
     - 31:16
     - delay step per interval, signed


Epochs
======

Strobes and tags
----------------

The block counts every strobe that it samples while the core is out of reset,
in the 16-bit register ``STROBES``, which wraps. Each cycle in which
``epoch_strobe`` is high counts as one strobe. After a core reset the count is
0, so the first strobe is strobe 1. The host tags each frame with the number
of the strobe that is to start its epoch. Tags are compared by their signed
16-bit difference from the count, so a frame can be up to 32,767 strobes
ahead.

Taking a frame
--------------

When the last beat of a good frame is accepted, the frame is compared with the
count. If its strobe has already been counted (tag − ``STROBES`` is 0 or less),
the frame is late. It is discarded, ``LATE_FRAMES`` increments and the half
reopens. Otherwise the frame is held (``STATUS.FRAME_HELD``), and the
interpolator and the weight unit load the epoch shadows from it in the cycles
that their interval passes leave free (``STATUS.FRAME_LOADED`` when both are
done). A frame whose last beat is accepted at least 0.2 ms before its strobe
is always loaded in time.

At each strobe the count increments, and the new count N is compared with the
held frame.

- If a frame is held, loaded and tagged N, the strobe is accepted and starts
  the new epoch.
- Otherwise the strobe is an underrun. ``UNDERRUNS`` increments and the
  running epoch, if any, goes on unchanged. A held frame tagged N or earlier is
  then discarded and ``LATE_FRAMES`` increments. A held frame tagged later
  stays held.

A frame is discarded as soon as its strobe has been counted, whether it was
still arriving, waiting for its load, or completed in the same cycle as the
strobe. A late frame therefore never delays the frames after it. For example,
when a DMA stall makes frame 6 complete 200 cycles after strobe 6, strobe 6 is
an underrun, frame 6 is discarded when it completes, and frame 7, on time, is
taken at strobe 7. After a core reset the host tags the next frame
``STROBES`` + 1 or later.

Accepted strobe
---------------

At an accepted strobe the halves swap (``STATUS.ACTIVE_HALF`` toggles), any
interval pass in flight stops, ``ACTIVE_EPOCH`` takes the frame's tag and
``STATUS.RUNNING`` is set. Sample 0 of the new epoch is generated from the
frame's records and models, and the frame's ``INTERVAL`` and ``OUT_SHIFT``
(below) take effect with it. The epoch runs until the next accepted strobe.
After an underrun it goes on, and its samples and intervals keep counting.

Intervals and ``EPOCH_CFG``
---------------------------

Sample n = k · INTERVAL (k = 0, 1, ...) is the first of interval k. At it every
channel's rates and every weight take their values for interval k (section
Arithmetic).

``EPOCH_CFG`` is captured when the first beat of a frame is accepted and
travels with the frame. Its ``INTERVAL`` and ``OUT_SHIFT`` become active at
the strobe that takes that frame, never earlier, so the interval always matches
the differences in the frame. Writing ``EPOCH_CFG`` does not affect the running
epoch or a frame whose first beat has already been accepted.


Arithmetic
==========

All values are two's complement unless marked unsigned. ``>>>`` is an
arithmetic right shift, which rounds toward minus infinity, and every other
operation is exact. Rounding is half up, as ``(v + 2^(s−1)) >>> s``.
``satN(v)`` clamps v to [−2\ :sup:`N−1`, 2\ :sup:`N−1` − 1]. The notation
``a[h:l]`` selects bits.

Sine table
----------

The table has 1024 entries of 10 bits, built from a quarter wave of 256.

.. code-block:: text

   T[k]     = floor(511 * sin(2 * pi * (k + 0.5) / 1024) + 0.5)   k = 0 .. 255
   table(p) = +T[p[7:0]]         if p[9:8] = 0
              +T[255 - p[7:0]]   if p[9:8] = 1
              -T[p[7:0]]         if p[9:8] = 2
              -T[255 - p[7:0]]   if p[9:8] = 3
   S(p) = table(p)     C(p) = table((p + 256) mod 1024)

T runs from 2 (k = 0) to 511 (k = 249 to 255), and the table is never 0.

Channel generator
-----------------

Channel c of an epoch has, at sample n, a chip fraction ``frac`` (32 bits,
unsigned), a chip index ``index`` (12 bits, unsigned), a carrier ``phase`` (32
bits, unsigned) and an ``lfsr`` (23 bits). At n = 0 they come from record words
1 and 2. With the control word's enable E, LFSR select L and amplitude A,
sample n is

.. code-block:: text

   chip = L ? lfsr[22] : code bit index of channel c
   p    = phase[31:22]
   sign = chip ? -1 : +1
   I    = sat10((sign * A * C(p) + 256) >>> 9)
   Q    = sat10((sign * A * S(p) + 256) >>> 9)
   I = Q = 0 if E = 0

and the step to sample n + 1 is

.. code-block:: text

   {carry, frac'} = frac + code_rate(n)                    33-bit sum
   index'         = carry ? (index == code_last ? 0 : (index + 1) mod 4096) : index
   lfsr'          = carry ? {lfsr[21:0], lfsr[22] ^ lfsr[17]} : lfsr
   phase'         = (phase + carrier_rate(n)) mod 2^32

Code bit i of channel c is bit i mod 32 of word (c mod 2) · 128 + i / 32 of
code bank c / 2 (section Registers). An amplitude above 512 can saturate.

The rates follow the forward differences of the record, stepped once per
interval in 64-bit modular arithmetic.

.. code-block:: text

   R(0) = word 3     D1(0) = word 4     D2 = word 5
   R(k+1)  = R(k) + D1(k)
   D1(k+1) = D1(k) + D2
   code_rate(n) = R(k)[63:32]    with k = n / INTERVAL

``carrier_rate(n)`` is built alike from words 6, 7 and 8. So the step from
sample n to n + 1 uses the rate of the interval that contains n.

Weights
-------

Model m of the frame is model(0). Once per interval it is stepped in modular
arithmetic, and samples of interval k use model(k).

.. code-block:: text

   phase(k+1) = (phase(k) + phase step) mod 2^32
   gain(k+1)  = (gain(k) + gain step) mod 2^16
   delay(k+1) = (delay(k) + delay step) mod 2^16

   p    = phase[31:22]
   g    = gain[15:5]                                  11 bits, unsigned
   WI   = sat12((g * C(p) + 256) >>> 9)
   WQ   = sat12((g * S(p) + 256) >>> 9)
   frac = delay[15:8]                                 8 bits, unsigned

The fraction delays the channel by frac / 256 of a sample.

Element sample
--------------

For element e, sample n and channel c, let x be the channel's sample n and xp
its sample n − 1, with xp = 0 at sample 0 of an epoch. With the weight of
model 4c + e,

.. code-block:: text

   dI = xp_I - x_I                                    11 bits
   yI = x_I + ((frac * dI + 128) >>> 8)                fits 10 bits
   (the same for Q)
   PI = yI * WI - yQ * WQ                              23 bits
   PQ = yI * WQ + yQ * WI
   PI = PQ = 0 if the channel is disabled
   accI = sum of PI over all channels                  27 bits
   elem_I = sat16(rs(accI, OUT_SHIFT))                 (the same for Q)
   rs(v, 0) = v      rs(v, s) = (v + 2^(s-1)) >>> s

No intermediate value can overflow its width, and only the final ``sat16``
saturates. At 5 lanes the sum has 20 terms and still fits 27 bits.


Registers
=========

The register file is in the core domain and is reached over APB3. Offsets are
byte addresses in ``paddr``, and bits 1:0 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 24 16 8 52

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x0000
     - ``ID``
     - RO
     - 31:16 0x5746, 15:8 LANES, 7:0 0x01 (0x57460401 at 4 lanes)
   * - 0x0004
     - ``EPOCH_CFG``
     - RW
     - 11:0 ``INTERVAL`` in samples (512), 19:16 ``OUT_SHIFT`` (0)
   * - 0x0008
     - ``STATUS``
     - RO
     - 0 ``RUNNING``, 1 ``FRAME_HELD``, 2 ``FRAME_LOADED``, 3
       ``STREAM_SYNCED``, 4 ``ACTIVE_HALF`` (all 0)
   * - 0x000C
     - ``STROBES``
     - RO
     - 15:0 strobes counted since reset (0)
   * - 0x0010
     - ``ACTIVE_EPOCH``
     - RO
     - 15:0 tag of the running epoch's frame (0)
   * - 0x0014
     - ``UNDERRUNS``
     - RO
     - 15:0 strobes that took no frame (0)
   * - 0x0018
     - ``LATE_FRAMES``
     - RO
     - 15:0 good frames discarded as late (0)
   * - 0x001C
     - ``BAD_FRAMES``
     - RO
     - 15:0 frames dropped for a misplaced ``coef_last`` (0)
   * - 0x8000 + 0x400 · b + 4 · a
     - ``CODE[b][a]``
     - RW
     - word a (0 to 255) of code bank b (0 to 2 · LANES − 1), bit j is chip
       32 · (a mod 128) + j of channel 2b + a / 128

Reserved bits read as 0 and writes to them are ignored. The counters wrap. The
code banks are not cleared by any reset, so their content is undefined after
power-up until the host writes it.

These accesses end with ``pslverr`` high, ``prdata`` 0 and no effect:

- a read or write of an offset not in the table (0x0020 to 0x7FFC, and code
  banks from 2 · LANES on)
- a write to an RO register
- a write to ``EPOCH_CFG`` whose ``INTERVAL`` lies outside
  [``INTERVAL_MIN``, 4095], where ``INTERVAL_MIN`` is max(128, 32 · LANES),
  128 at 4 lanes and 160 at 5 (``OUT_SHIFT`` is not written either)
- any access while the core is in reset (section Resets)

Transfers
---------

A transfer has the usual APB3 setup and access phases. ``pready`` is low from
the access phase until the answer, and ``pslverr`` and ``prdata`` are valid in
the cycle in which ``pready`` is high. The block takes one transfer at a time
and needs wait states on every transfer, because each crosses into the core
and back. With ``clk`` at 150 MHz and the core out of reset, a transfer ends
within 16 ``pclk`` cycles of its access phase.

A code access waits for a slot in which the lane does not read that bank, and
is made within 8 ``clk`` cycles.


Requests that meet
==================

Wherever two requests can meet on one address or resource, the outcome is
fixed as below, or the order is stated to be free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - APB access to a code bank and the lane's chip reads of it
     - They never meet. The lane reads its even bank in slots 0 and 1 and its
       odd bank in slots 2 and 3, and the APB access uses the other slots (any
       slot when no epoch runs).
   * - APB write to the code of a running channel
     - Takes effect at an unspecified sample during the transfer. Every chip
       read after the transfer has ended sees the new word. An APB read
       returns the stored word.
   * - Stream writes and the interpolator or weight unit
     - They never meet. The stream writes only the inactive half and only
       while it is open. The interval passes use the active half, and the
       epoch load reads the inactive half only while a frame is held, when the
       half is closed. After an accepted strobe the half reopens only once
       the stopped pass has released it.
   * - Epoch load and interval pass in one unit
     - The load uses the cycles that the pass leaves free, and the pass always
       ends within its interval.
   * - Shadow write and commit of that shadow
     - They never meet. Shadows for a boundary are written only after every
       commit of the previous boundary and before the first commit of the
       next one.
   * - Epoch commit and interval commit on one sample
     - Sample 0 of an epoch is also the first of interval 0. The epoch commit
       wins, and the sample uses the frame's values.
   * - Strobe during the epoch load of a held frame
     - An underrun. A frame tagged for this strobe is discarded as late, and
       the half reopens when the load in progress has ended. Its shadows are
       never committed. A frame tagged for a later strobe stays held and its
       load goes on.
   * - Strobe while a frame is arriving
     - An underrun, unless a loaded frame for it is held. The arriving frame is
       decided by its tag when its last beat is accepted.
   * - Strobe in the same cycle as the last beat of the frame tagged for it
     - The frame is discarded as late and the strobe is an underrun.
   * - Accepted strobe and an interval pass in flight
     - The pass stops at once and writes nothing more. The next pass starts
       on the new active half after sample 0 of the new epoch.
   * - ``EPOCH_CFG`` write and the first beat of a frame
     - A write that has ended (``pready``) before the beat is accepted is
       taken by the frame. For a write in flight while the beat is accepted,
       the order is free.
   * - APB read of ``STATUS`` or a counter and its update
     - The order is free. The read returns the value before or after the
       update.
   * - APB access during a reset
     - Section Resets.


Resets
======

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. The table below is the only place that gives
their lengths and effects.

.. list-table::
   :header-rows: 1
   :widths: 12 18 24 23 23

   * - Reset
     - Minimum length
     - Clears and keeps
     - Ports during the reset
     - First transfers after it
   * - ``rst_n`` alone
     - 10 ``clk`` cycles and 3 ``pclk`` cycles, with both clocks running.
       Assertion acts at once, also with ``clk`` stopped.
     - Clears the core's control state, so no epoch runs, no frame is held,
       ``STROBES``, ``ACTIVE_EPOCH`` and the counters are 0, ``ACTIVE_HALF``
       is 0, ``EPOCH_CFG`` returns to ``INTERVAL`` 512 and ``OUT_SHIFT`` 0,
       and the stream is not synchronized. Keeps the SRAM contents, except a
       word whose write was in flight, and the APB side of the bridge.
     - ``elem_valid``, ``elem_first`` and ``coef_ready`` are low and strobes
       are not counted. Every APB access, also one in flight when the reset
       asserts, ends with ``pslverr`` 1 and ``prdata`` 0. A code write in
       flight may or may not have been written.
     - The core leaves reset at the second or third ``clk`` edge after
       ``rst_n`` rises. From then on strobes are counted and the stream
       accepts beats, first dropping up to the next ``coef_last``. An APB
       access that begins in the first 3 ``pclk`` cycles after ``rst_n``
       rises ends either with ``pslverr`` and no effect or normally. Later
       ones end normally.
   * - ``presetn`` alone
     - 8 ``pclk`` cycles, with ``clk`` running, so that a handshake in flight
       can finish in the core.
     - Clears the APB side of the bridge. Keeps the whole core, whose
       registers, epochs, stream and outputs run on.
     - ``pready`` is low and no transfer is taken. A transfer in flight when
       the reset asserts gets no answer. The core carries it out in full, with
       the master's address and data, or not at all.
     - The bridge takes no transfer until the handshake of an abandoned
       transfer has returned to idle, which the minimum length covers. An
       access whose setup phase is in the first ``pclk`` cycle after
       ``presetn`` rises is carried out normally, after extra wait states.
   * - both
     - Both of the above.
     - Both of the above.
     - ``pready`` is low while ``presetn`` is low. While only ``rst_n`` is
       low, accesses end with ``pslverr``.
     - As in the row of the reset that is released last.

No port accepts a transfer while the logic behind it is in reset, and an APB
access that begins during a core reset has no effect. Once its reset has
acted, no control output (``elem_valid``, ``elem_first``, ``coef_ready``,
``pready``, ``pslverr``) is unknown, whatever the state of the datapath
registers that have no reset.


Element tile
============

``wfs_tile`` computes one element. The top places four instances ``u_tile0``
to ``u_tile3``, and tile t drives element t. ``elem_valid`` and ``elem_first``
come from ``u_tile0``. Every tile input and output is registered inside the
tile, and nothing but the clock, the reset and scan crosses its boundary
combinationally.

.. list-table::
   :header-rows: 1
   :widths: 24 8 14 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - opens the tile's clock gates
   * - ``scan_in``
     - in
     - 2
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - chain outputs, tied low until the chains are stitched
   * - ``smp_valid``
     - in
     - 1
     - the cycle carries one slot of a running epoch
   * - ``smp_slot``
     - in
     - 2
     - slot s, so lane l carries channel 4l + s
   * - ``smp_epoch_first``
     - in
     - 1
     - the frame is sample 0 of an epoch
   * - ``smp_interval_first``
     - in
     - 1
     - the frame is sample k · INTERVAL, sample 0 included
   * - ``smp_active``
     - in
     - LANES
     - bit l, the channel of lane l is enabled
   * - ``smp_i``, ``smp_q``
     - in
     - 10 · LANES
     - lane l in bits 10l+9:10l
   * - ``wgt_write``
     - in
     - 1
     - this tile's weight write strobe
   * - ``wgt_epoch``
     - in
     - 1
     - 1 writes the epoch shadow, 0 the interval shadow
   * - ``wgt_channel``
     - in
     - CH_W
     - channel of the write
   * - ``wgt_data``
     - in
     - 32
     - frac in 31:24, WQ in 23:12, WI in 11:0
   * - ``ctl_out_shift``
     - in
     - 4
     - ``OUT_SHIFT`` of the epoch
   * - ``out_valid``, ``out_first``
     - out
     - 1
     - as ``elem_valid`` and ``elem_first``
   * - ``out_data``
     - out
     - 32
     - Q in 31:16, I in 15:0

The sample bus carries the slots of a frame in the order 0, 1, 2, 3 on
consecutive cycles, with the flags and ``smp_active`` on all four.
``smp_valid`` is high for whole frames, except that a slot-0 sample flagged
``smp_epoch_first`` may cut the frame in progress short. The tile gives no
output for a cut frame. If the slot-0 sample of a frame is on the ports in the
cycle before edge E, the frame's result is on ``out_data`` with ``out_valid``
(and ``out_first`` if that sample was flagged ``smp_epoch_first``) in the cycle
after edge E+11. ``out_valid`` is high for one cycle per frame and
``out_data`` holds until the next.

Each channel has an active weight and two shadows. ``wgt_write`` writes
``wgt_data`` into the shadow of ``wgt_channel`` that ``wgt_epoch`` selects. At
a sample flagged ``smp_epoch_first`` the channel's active weight takes the
epoch shadow, and otherwise at a sample flagged ``smp_interval_first`` it takes
the interval shadow. That sample already uses the new weight. A write to a
shadow comes at least 4 cycles before or at least 4 cycles after every sample
of that channel that commits it, and a write at least 4 cycles before such a
sample is used by it. The previous sample of every channel is taken as 0 at a
sample flagged ``smp_epoch_first``.

``ctl_out_shift`` changes only after an accepted strobe, at least 4 cycles
before the new epoch's first sample is on the tile ports, and then holds until
the next accepted strobe. Frames from the one whose slot 0 is flagged
``smp_epoch_first`` on use the new value, and older frames still in the tile
use the old one. The tile computes its element as in section Arithmetic.
