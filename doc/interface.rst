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
     - core clock, 150 or 167 MHz by speed grade (section Speed grades)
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
     - epoch strobe in the ``clk`` domain, one strobe for each cycle in which
       it is high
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

Speed grades
============

One hard macro serves two grades, which differ only in the core clock:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` period
     - Samples per element
   * - 150 MHz
     - 6.666 ns
     - 37.5 MS/s
   * - 167 MHz
     - 6.0 ns
     - 41.67 MS/s

Both grades have the same layout, outline, pins, function and cycle counts:
the latency of 21 cycles (at most 24, equal on every element), one sample per
element every 4 cycles, and every bound given here in cycles. What is given
in ns is the same too: the port budgets, ``pclk`` at 50 MHz (20 ns), the
25 MHz shift clock and the clock uncertainties. Only the bounds on the
crossings between ``clk`` and ``pclk`` and on the asynchronous resets follow
the core period, at one period of each grade. A rate that is a fraction of a
cycle per sample gives a frequency that scales with the grade.


Element outputs
===============

``elem_valid`` is high for one cycle per output sample. While an epoch runs it
rises exactly every 4 cycles, and the four elements always change together.
``elem_data`` changes only at the edge that raises ``elem_valid`` and holds its
value until the next one. ``elem_first`` is high together with ``elem_valid``
for sample 0 of every epoch and low otherwise. Before the first accepted strobe
after a core reset, ``elem_valid`` and ``elem_first`` stay low and
``elem_data`` is 0. It reads 0 from the second ``clk`` edge after ``rst_n``
falls, while ``clk`` runs, until the first sample of that epoch.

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
- The cycle after each accepted weight beat, because the weight buffer writes
  32 bits a cycle.
- The three cycles after beat 96 · LANES − 1 is accepted, whether or not it
  carries ``coef_last``. The beat is written in the first two and the frame is
  reported in the second, and the third lets the sequencer's answer reach
  ``coef_ready``, so no beat is accepted before the half can close.
- The inactive half is closed. A good frame that is held (section Taking a
  frame) closes it, so ``coef_ready`` stays low after those three cycles until
  the frame is decided. The half reopens when the frame is discarded, or when
  the strobe takes it and the interval pass stopped by that strobe has
  released the old half. After an accepted strobe sampled at edge S,
  ``coef_ready`` is high again from edge S+4. While the epoch load of a frame
  runs, it stays closed.

For example, if the last beat is accepted at ``clk`` edge A, ``coef_ready`` is
low in the cycles after edges A, A+1 and A+2. For a frame that is dropped as
bad or discarded as late on arrival it is high again from edge A+3, and the
next frame's beat 0 can be accepted at edge A+4. For a held frame it stays low.

At full rate the beats of a frame take 96 · LANES + 32 · LANES cycles (512 at 4
lanes), and the three cycles after the last beat add two more before the next
frame can start.

Synchronization and bad frames
------------------------------

The stream counts beats from the beat after a ``coef_last``. After a core reset
it is not synchronized. It accepts and drops every beat up to and including
the next one with ``coef_last``, and is synchronized from the beat after it.
While it is not synchronized, no beat counts as a weight beat or as the last
beat of a frame, so ``coef_ready`` stays high as long as the half is open.
``STATUS.STREAM_SYNCED`` shows the state.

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
upper word. A code rate of 1.023 Mchip/s at 37.5 MS/s (150 MHz grade), for example,
is 0x06FBD274 in bits 63:32, and 0x06490A35 at 41.67 MS/s (167 MHz grade).
A jammer whose seed is 0 stays on chip 0.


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

Let A be the ``clk`` edge that accepts the last beat of a good frame. The
frame is compared with the count at edge A+2, and that count includes every
strobe sampled up to and including edge A+1. If the frame's strobe is among
them (tag − ``STROBES`` is 0 or less), the frame is late on arrival. It is
discarded at edge A+2 without being held, ``LATE_FRAMES`` increments and the
half stays open, so ``coef_ready`` is high again from edge A+3. Otherwise the
frame is held from edge A+2 (``STATUS.FRAME_HELD``), and the interpolator and
the weight unit load the epoch shadows from it in the cycles that their
interval passes leave free (``STATUS.FRAME_LOADED`` when both are done). A
frame whose last beat is accepted at least 0.2 ms before its strobe is always
loaded in time.

A strobe sampled at edge S is counted and decided at edge S+1. The count
increments, and the new count N is compared with the held frame.

- If a frame is held, loaded and tagged N, the strobe is accepted and starts
  the new epoch.
- Otherwise the strobe is an underrun. ``UNDERRUNS`` increments and the
  running epoch, if any, goes on unchanged. A held frame tagged N or earlier is
  then discarded and ``LATE_FRAMES`` increments. A held frame tagged later
  stays held.

A frame is discarded once its strobe has been counted, whether it was still
arriving, waiting for its load, or completed in the same cycle as the strobe.
A frame whose last beat is accepted at the edge that samples its strobe, at
the edge before, or at any later edge, is late on arrival. The strobe is an
underrun (``STROBES`` and ``UNDERRUNS`` increment at edge S+1), the running
epoch goes on, ``STATUS.FRAME_HELD`` never rises, and the frame is discarded
at edge A+2 as above. A frame whose last beat is accepted two or more edges
before the edge that samples its strobe is held and starts its load. Unless
that load is done, the strobe discards it at edge S+1, and the half reopens
only when the load in progress has ended.

A late frame therefore never delays the frames after it. For example,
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
   WI   = (g * C(p) + 256) >>> 9                      12 bits
   WQ   = (g * S(p) + 256) >>> 9
   frac = delay[15:8]                                 8 bits, unsigned

The weight needs no saturation. Because g is at most 2047 and the table at
most 511 in magnitude, g · C(p) is at most 1,046,017 in magnitude, and
(1,046,017 + 256) >>> 9 = 2043 while (−1,046,017 + 256) >>> 9 = −2043. WI and
WQ therefore lie in [−2043, 2043] for every model and always fit 12 bits. The
fraction delays the channel by frac / 256 of a sample.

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
     - 31:16 0x5746, 15:8 LANES, 7:0 ``REVISION`` (0x57460401 at 4 lanes)
   * - 0x0004
     - ``EPOCH_CFG``
     - RW
     - 11:0 ``INTERVAL`` in samples (512), 19:16 ``OUT_SHIFT`` (0)
   * - 0x0008
     - ``STATUS``
     - RO
     - 0 ``RUNNING``, 1 ``FRAME_HELD``, 2 ``FRAME_LOADED``, 3
       ``STREAM_SYNCED``, 4 ``ACTIVE_HALF`` (all 0). ``FRAME_LOADED``: the
       held frame's epoch load is done (0 while no frame is held).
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

``REVISION`` (bits 7:0 of ``ID``) is the revision of the block. Release 1.2
reads 0x01, as releases 1.0 and 1.1 did, and a later release that changes only
metal layers gives it a new value. Each bit is driven by one cell of its own
pair of tie cells, one tied high and one tied low, and the other cell of the
pair stands unconnected next to it, so a metal change can swap the two cells
of any bit.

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
and back. With ``clk`` at 150 MHz or faster and the core out of reset, a transfer
ends within 16 ``pclk`` cycles of its access phase.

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
     - The frame is late on arrival and is discarded without being held. The
       strobe is an underrun, the running epoch goes on and the half stays
       open (section Taking a frame). The same holds when the last beat comes
       one edge before the strobe is sampled, or later.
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
synchronizer in its own domain. The table below and the two sections after it
are the only place that gives their lengths and effects.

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
       word whose write was in flight. The APB side of the bridge keeps its
       state but withdraws the request of a transfer in flight.
     - ``elem_valid``, ``elem_first`` and ``coef_ready`` are low and strobes
       are not counted. APB accesses end after one wait state with
       ``pslverr`` 1 and ``prdata`` 0 (section APB accesses and the core
       reset).
     - The core leaves reset at the second or third ``clk`` edge after
       ``rst_n`` rises. From the next edge on, ``coef_ready`` is high and
       ``epoch_strobe`` is sampled, and the stream first drops beats up to
       the next ``coef_last``. An APB access whose setup phase ends at the
       fifth ``pclk`` edge after ``rst_n`` rises, or later, ends normally.
   * - ``presetn`` alone
     - 8 ``pclk`` cycles, with ``clk`` running, so that the core finishes a
       transfer in flight while ``presetn`` is low.
     - Clears the APB side of the bridge, except its request to the core.
       Keeps the whole core, whose registers, epochs, stream and outputs run
       on.
     - ``pready``, ``pslverr`` and ``prdata`` are 0 and no transfer is taken.
       A transfer cut by the reset gets no answer, but the core still carries
       it out once if the bridge had taken it (section Transfers cut by
       ``presetn``).
     - An access may start in any ``pclk`` cycle after ``presetn`` rises. It
       waits with ``pready`` low until the bridge has settled and any cut
       handshake has ended, and is then carried out normally.
   * - both
     - Both of the above.
     - Both of the above.
     - ``pready`` is low while ``presetn`` is low. While only ``rst_n`` is
       low, accesses end with ``pslverr``.
     - As in the row of the reset that is released last. An access that
       waits while the bridge settles after ``presetn`` is decided once it has
       settled: it ends with ``pslverr`` if the bridge then still sees the
       core in reset, and normally otherwise.

No port accepts a transfer while the logic behind it is in reset, and an APB
access that begins during a core reset has no effect. Once its reset has
acted, no control output (``elem_valid``, ``elem_first``, ``coef_ready``,
``pready``, ``pslverr``) is unknown, whatever the state of the datapath
registers that have no reset.

APB accesses and the core reset
-------------------------------

The bridge learns of the core reset through a two-flop synchronizer of its own
on ``pclk``, fed from ``rst_n``, so it answers even with ``clk`` stopped. An
access that it answers because of the core reset ends with ``pslverr`` 1 and
``prdata`` 0. Its ``pready`` is low in the first access cycle and high in the
second at the earliest, so it has one wait state.

- When ``rst_n`` falls, the bridge sees it at the second ``pclk`` edge after
  the fall, or at the third if the fall comes within the setup and hold
  window of the first ``pclk`` edge after it. Every access in
  progress then, or started since the fall, ends with ``pslverr``, and its
  ``pready`` rises at the next edge or after its one wait state, whichever is
  later. For an access already in its access phase, ``pready`` therefore rises
  at the third (or fourth) ``pclk`` edge after ``rst_n`` falls. The core may
  already have carried out such an access, so a code write that ends this way
  may or may not have been written. An access whose normal answer has already
  reached the ``pclk`` side by then ends normally.
- While the bridge sees the core in reset, every access ends after one wait
  state with ``pslverr`` and has no effect.
- When ``rst_n`` rises, the bridge sees the core leave reset at the fourth
  ``pclk`` edge after the rise, or at the fifth if the rise comes within the
  recovery and removal window of the first ``pclk`` edge after it. An access whose setup phase ends at one of the first three ``pclk``
  edges after the rise ends with ``pslverr`` and has no effect. One whose setup
  phase ends at the fourth edge ends either that way or normally, and every
  later one ends normally.

For example, if ``rst_n`` falls in the middle of a ``pclk`` cycle while a read
of ``ID`` is in its access phase, ``pready`` is high after the third ``pclk``
edge and the read ends at the fourth with ``pslverr`` 1 and ``prdata`` 0.

Transfers cut by ``presetn``
----------------------------

``presetn`` clears the APB side of the bridge but not its request to the core,
so a handshake in flight always runs to its end. The bridge takes a transfer at
the ``pclk`` edge that ends its setup phase, or, with ``clk`` at 150 MHz or
faster, at the second ``pclk`` edge after the previous transfer ended if that
is later (the third if the clocks' edges nearly meet). The request alone
decides: the edge that raises it also loads the transfer into the holding
registers, which then stay as they are until it falls.

- If ``presetn`` falls after the bridge has taken the transfer, the core
  carries it out exactly once, with the master's direction, address and write
  data, possibly after ``presetn`` has fallen. A write takes effect as usual
  and the read data is dropped.
- If ``presetn`` falls before that, the core never sees the transfer.
- If ``presetn`` falls within the setup and hold window of the edge that
  would take the transfer, either of the two above holds. The core never
  carries out part of it, another transfer, or the previous one again.

This holds with the APB signals as the master drives them when it is reset
with the bridge: ``psel`` and ``penable`` may fall as ``presetn`` falls, and
``paddr``, ``pwrite`` and ``pwdata`` change only at ``pclk`` edges.

On the APB side ``pready``, ``pslverr`` and ``prdata`` go to 0 as ``presetn``
falls, and the cut transfer gets no answer.

After ``presetn`` rises, the bridge settles for four ``pclk`` edges. If it left
a request in flight, it then waits for that handshake's acknowledge, withdraws
the request and waits for the acknowledge to fall. Only then does it take a new
transfer, so an access is safe from the first ``pclk`` cycle after the rise and
needs no delay by the master. With ``presetn`` of the minimum length and
``clk`` at 150 MHz or faster, the bridge can take a transfer from the fifth (or sixth)
``pclk`` edge after the rise, or up to four edges later when a transfer was
cut. The first access after the rise ends within 24 ``pclk`` cycles of its
access phase, and later ones within the usual 16 (section Transfers).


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
