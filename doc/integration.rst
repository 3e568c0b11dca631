==============================
Winnipeg-WFS integration notes
==============================

Winnipeg-WFS is the wavefront synthesizer of the GNSS constellation and jamming
test generator. The generator chip places three instances of the hard block
``wfs``, one per GNSS band. Each instance takes one frame of channel and weight
models per 1 ms epoch from the host DMA, is configured over APB3, and drives a
16-bit I/Q sample for each of four antenna elements into the DAC interface
that abuts its east edge. It is built in IHP SG13G2 as a top level over four
hardened element tiles ``wfs_tile`` and 14 SRAM macros, in one supply domain.

One layout serves two speed grades, which differ only in the core clock
``clk``: 167 MHz (6.0 ns, 41.67 MS/s per element) and 150 MHz (6.666 ns,
37.5 MS/s per element). The layout was closed at 6.0 ns, and the 150 MHz
grade times the same layout at 6.666 ns. Outline, pins, port budgets in ns,
``pclk``, the shift clock, the clock uncertainties and the latency of
21 cycles are the same at both grades. Only the bounds on the crossings
between the clocks and on the resets follow the core period, at one period of
each grade.

The ports, registers and grades are specified in the Winnipeg-WFS interface
specification, and the floorplan, clocking and budgets are derived in the
Winnipeg-WFS design plan. Figures are from release 1.5 (commit
4fa989a, runs flow-29 for the tile and flow-31 for the top), unless a
row says otherwise. Release 1.5 changes one enable in the APB bridge (section
Resets), so its top was synthesized and laid out again, while its tile is
release 1.4's. Release 1.4 (commit b91e9df) took both levels from run flow-29,
and release 1.3 (commit 10106f3) its top from run flow-20 and its tiles from
run flow-18. Releases 1.1 to 1.5 keep the
outline, pins and port budgets of release 1.0. The sign-off command and the
project's
own checks give most of the figures. The rest (pin positions, clock
insertion, port slacks, scan chain lengths and the IR drop for each way of
feeding the supply) come from ``make integration-figures`` on the same build,
which writes them for one grade (``INTEGRATION_GRADE``, ``167mhz`` by default
or ``150mhz``) to ``build/integration/GRADE/``, with the commit and run in the
header of its summary.


Outline and placement
=====================

The block is a plain rectangle, fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 3,298.56 × 1,655.64 um (5.4612 mm²)
   * - Core
     - 3,288.96 × 1,640.52 um, 4.8 um inside the west and east edges and
       7.56 um inside the south and north edges
   * - Signal pins
     - Metal3, 185 on the west edge and 130 on the east edge
   * - Supply pins
     - ``VDD`` and ``VSS`` on TopMetal2, horizontal straps across the core
   * - Layers used inside
     - signals on Metal1 to Metal5, supply on Metal5, TopMetal1 and TopMetal2
   * - Contents
     - four tiles stacked along the east side, 14 SRAMs, 61.0% utilization
       (cells and SRAMs over the core outside the tiles)

Every figure here holds for orientation R0. MX keeps the pin edges and only
reverses the north-south order of the elements. An orientation that swaps west
and east takes the element outputs away from the DAC interface.

The block's pins and signal tracks lie on its own grid of 0.48 um across and
0.42 um up, counted from its south-west corner, and its rows are 3.78 um high.
Place the instance on the chip's 0.48 um site grid in x and on a multiple of
3.78 um in y, so that both grids line up. The platform's default Metal3 tracks
step 0.48 um in y, which misses the pins. The chip should make its Metal3
tracks on the technology's 0.42 um pitch, as the block's own layout does, or
its router reaches every pin off track.


Pins
====

All signal pins are Metal3 shapes of 0.72 × 0.20 um at the die edge.
Positions are centres, in um from the south edge. West-edge pins stand as
close as 0.84 um (two Metal3 tracks), east-edge pins exactly 2.52 um apart.

.. list-table::
   :header-rows: 1
   :widths: 16 38 7 11 9 19

   * - Interface
     - Ports
     - Dir
     - Clock
     - Edge
     - Position
   * - APB3
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``paddr[15:0]``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - west
     - 927.78 to 1,481.34
   * -
     - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - west
     - same stretch
   * - Coefficient stream
     - ``coef_valid``, ``coef_last``, ``coef_data[63:0]``
     - in
     - ``clk``
     - west
     - 805.14 to 860.58
   * -
     - ``coef_ready``
     - out
     - ``clk``
     - west
     - 805.98
   * - Epoch strobe
     - ``epoch_strobe``
     - in
     - ``clk``
     - west
     - 804.30
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - in
     -
     - west
     - 479.22, 480.06
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[12:0]``
     - in
     - ``clk``, ``pclk`` for chain 4
     - west
     - 66.78 to 364.14
   * -
     - ``scan_out[12:0]``
     - out
     - ``clk``, ``pclk`` for chain 4
     - west
     - same stretch
   * - Element outputs
     - ``elem_data[127:0]``, ``elem_valid``, ``elem_first``
     - out
     - ``clk``
     - east
     - by element, below

Each element's 32 bits leave beside the tile that computes them, in bit order
from south to north.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Element
     - Ports
     - Position
   * - 0
     - ``elem_data[31:0]``, ``elem_valid``, ``elem_first``
     - 1,409.94 to 1,488.06, then 1,490.58 and 1,493.10
   * - 1
     - ``elem_data[63:32]``
     - 994.14 to 1,072.26
   * - 2
     - ``elem_data[95:64]``
     - 578.34 to 656.46
   * - 3
     - ``elem_data[127:96]``
     - 162.54 to 240.66

The abstract carries the antenna areas of every pin (gate area on inputs,
diffusion area on outputs, and the block's own metal), so the chip's antenna
check sees the wires on both sides.


Supply and power grid
=====================

The block has one domain, ``VDD`` at 1.2 V and ``VSS``, with no power switch,
retention or level shifter. The SRAM pins ``VDD!`` and ``VDDARRAY!`` join
``VDD`` and ``VSS!`` joins ``VSS`` inside the block.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 10 32 24

   * - Net
     - Layer
     - Straps
     - Width
     - Centre lines (um from the south edge)
     - Extent in x (um)
   * - ``VSS``
     - TopMetal2
     - 41
     - 3.6 um
     - 27.72 + 40.32 k, k = 0 to 40
     - 4.8 to 3,293.76
   * - ``VDD``
     - TopMetal2
     - 40
     - 3.6 um
     - 47.88 + 40.32 k, k = 0 to 39
     - 4.8 to 3,293.76

Inside, vertical TopMetal1 straps (2.2 um wide, 40.32 um pitch) take the
supply down to the Metal1 rails of the rows, onto the tiles' Metal5 supply
pins, and onto Metal5 straps (2.0 um, 15.12 um pitch) that cross the SRAMs'
upright Metal4 supply pins.

TopMetal2 is the kit's top metal, so the chip can reach these straps only at
their ends. The chip's grid must join every strap at both ends with a
TopMetal2 strap of the same width on the same centre line. Note that each pin
stops 4.8 um inside the west and east edges, while the abstract obstructs
TopMetal2 over the whole outline, so the chip's grid must be allowed to draw
into that margin. A chip grid on the same 40.32 um pitch beside the block
simply continues through it. The DAC interface that abuts the east edge must
let the straps pass, or the east ends stay unfed.

The specification allows the block a static drop of 3% per rail, from its
supply pins to every cell. The design plan shares this limit between the
block's two levels, 1.5% each, because their drops add. The drop of the chip's
own grid up to the block's pins comes on top of it and is the chip's to budget.

The sign-off command feeds each level's supply pins along their whole length,
which the chip can't do for the top, so we also analysed the top with the pins
fed only where the chip can reach them. Our analysis runs at the typical
corner with the full-load activity of the power check at each grade, and
counts the power check's total to within 0.1 mW, split between the tiles, the
top's own cells and the SRAMs as section Power gives it (200.3 mW at 167 MHz
and 180.3 mW at 150 MHz). The sign-off rows rest on the sign-off command's own
power figure, which counts differently (section Power). The tile's row is from
its layout of run flow-29, and the top's rows are from run flow-31. In our
analysis ``VDD`` is the worse rail in every row.

.. list-table::
   :header-rows: 1
   :widths: 30 16 13 13 14 14

   * - Feed
     - Analysis
     - ``VDD``, 167 MHz
     - ``VSS``, 167 MHz
     - ``VDD``, 150 MHz
     - ``VSS``, 150 MHz
   * - tile pins along their length
     - sign-off, tile
     - 0.090%
     - 0.061%
     - 0.082%
     - 0.055%
   * - top pins along their length
     - sign-off, top
     - 0.248%
     - 0.223%
     - 0.225%
     - 0.202%
   * - top pins along their length
     - ours
     - 0.39%
     - 0.23%
     - 0.35%
     - 0.21%
   * - top straps at both ends
     - ours
     - 0.96%
     - 0.75%
     - 0.86%
     - 0.67%
   * - top straps at the west end only
     - ours
     - 2.80%
     - 2.73%
     - 2.52%
     - 2.46%

The drop follows the power, so it is about 11% higher at 167 MHz. The rows of
our analysis compare with each other, but not exactly with sign-off's, since
the two model the sources and the activity differently. With both ends of
every strap fed, the top takes 0.96% at 167 MHz, within its 1.5%, and the
block as a whole takes that plus the tile's own drop
(0.090% at 167 MHz, from the tile's sign-off) out
of its 3%. Fed from the west end alone, the top would take 2.80%, nearly
twice its share and most of the block's limit, so the chip must feed both
ends.


Keep-outs
=========

The abstract obstructs every layer from Metal1 to TopMetal2 over the whole
outline, and the block uses all of them. No chip wire may cross the block, and
nets between the chip's west and east sides must go around it. The TopMetal2
supply straps at the west and east edges are the only exception.

The block keeps no halo of its own beyond its die edge. Its cells stop at the
core, 4.8 um inside the west and east edges and 7.56 um inside the south and
north edges, so chip cells may be placed up to the outline. In front of the
west edge the chip should leave the Metal3 tracks of the 185 pins free, so
that each wire can leave straight west before it changes layer. The east edge
belongs to the DAC interface.


Clocks
======

``clk`` enters at the west edge (479.22 um) and drives one ``sg13g2_inv_8``,
the root of the tree, about 594 um east of the pin. The pin loads 90.8 fF at
the slow corner, 69.2 fF of it wire. ``pclk`` enters among the APB pins
(1,074.78 um) and drives one ``sg13g2_buf_4`` about 672 um east of the pin and
one clock gate about 765 um east of it. It loads 134.4 fF, 125.1 fF of it
wire. The block was timed with an ``sg13g2_buf_8`` driving each clock pin,
which gives a transition of 0.094 ns at the ``clk`` root and 0.134 ns at the
``pclk`` buffer (0.136 ns at its gate) at the slow corner. The tree runs a
trunk east along the middle of the core, on
Metal4 and Metal5 with double width and spacing, and reaches each tile's clock
pin early by the tile's own insertion delay. Each SRAM clock pin has a buffer
of its own on the branch that clocks it early enough for hold at its inputs,
so every SRAM is clocked well before the registers around it (1.116 to
1.863 ns at the slow corner, against 2.495 ns for the top's registers). The
``pclk`` tree stays in the control column near the west edge.

The table gives the insertion delay from the pin to the clock pins of the
registers, without OCV derate. The top holds 11,250 registers on ``clk`` (34
of them spare flops) and 93 on ``pclk``, and each tile 3,557 (10 spare). The
spread is the latest register less the earliest, over the top's and the
tiles' registers together. Insertion does not depend on the grade, and the
figures at 150 MHz are the same to the picosecond.

.. list-table::
   :header-rows: 1
   :widths: 16 19 21 14 10 20

   * - Corner
     - Top's registers, min, mean, max (ns)
     - Tiles' registers, min, means, max (ns)
     - SRAM clock pins (ns)
     - Spread (ns)
     - ``pclk`` registers, min, mean, max (ns)
   * - slow, 1.08 V, 125 °C
     - 2.353, 2.495, 2.609
     - 2.253, 2.407 to 2.418, 2.493
     - 1.116 to 1.863
     - 0.357
     - 0.644, 0.661, 0.680
   * - typical, 1.20 V, 25 °C
     - 1.459, 1.551, 1.621
     - 1.369, 1.478 to 1.488, 1.527
     - 0.677 to 1.155
     - 0.252
     - 0.402, 0.412, 0.423
   * - fast, 1.32 V, −40 °C
     - 0.954, 1.016, 1.056
     - 0.865, 0.947 to 0.956, 0.979
     - 0.423 to 0.752
     - 0.191
     - 0.260, 0.269, 0.276

The slowest transition at a ``clk`` sink is 0.148 ns at the slow corner,
0.095 ns at the typical corner and 0.060 ns at the fast corner, without
derate. The trees aim at a slew of 0.15 ns at the register clock pins in a
tile and 0.14 ns at the top, so that small inverters can drive the leaf
clusters, and the clock network draws about 11 mW less than in release 1.3
(section Power). The slower leaves widen the spread and lengthen the
insertion against release 1.3. A tile alone spreads 0.229 ns at the slow
corner (0.183 ns in release 1.3) and all registers together 0.357 ns
(0.338 ns). The top's tree was built again with its layout, and its
registers are now clocked 2.495 ns after the pin on average, 0.291 ns earlier
than in release 1.4 (2.786 ns). A chip tree balanced for release 1.4
therefore clocks each instance's registers 0.291 ns early against the chip's
own at the slow corner (0.157 ns typical, 0.073 ns fast) and must be balanced
to the new figures.

The chip's tree must give each instance the following, at either grade.

- Every port budget counts from the block's mean register clock arrival (the
  written constraints name a register near it), not from the clock pin. The
  chip's registers that exchange data with an instance must therefore be
  clocked at about that time. The chip's tree reaches each instance's ``clk``
  pin earlier than those registers by the mean insertion delay of the top's
  registers above (2.495 ns at the slow corner, 1.551 ns at the typical
  corner and 1.016 ns at the fast corner), as the block's tree does for its
  tiles. Whatever difference is left comes out of the port slacks in section
  Port budgets, whose least at 167 MHz is +0.459 ns.
- A driver of at least the strength of ``sg13g2_buf_8`` near each clock pin,
  or the insertion delay grows with the transition.
- A 50% duty cycle, because the clock gates are latch-based and use the low
  phase (3.0 ns at 167 MHz).
- Jitter within the 200 ps setup and 50 ps hold uncertainty that the block
  was closed with, on both clocks. The uncertainties are the same in ns at
  both grades.

The three instances share no path, so the skew between their clock pins costs
the blocks nothing. It matters only for chip paths that reach several
instances, such as a common strobe or APB bus, and for the alignment of the
three bands' samples, which is the chip's. ``pclk`` is asynchronous to ``clk``
at 50 MHz at both grades, and the block crosses between them inside. In scan
shift both clocks run at 25 MHz.


Resets
======

Both resets are active low. Each asserts at once, also with its clock stopped,
and is released through a two-flop synchronizer in every domain that it
reaches. Any pulse on either pin acts at once, so the chip must drive both
glitch-free. The lengths and effects below are specified in the Winnipeg-WFS
interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Reset
     - Minimum length
     - After release
   * - ``rst_n``
     - 10 ``clk`` cycles and 3 ``pclk`` cycles, with both clocks running
     - The core leaves reset at the second or third ``clk`` edge after the
       rise. An APB access whose setup phase ends at the fifth ``pclk`` edge
       after the rise, or later, ends normally.
   * - ``presetn``
     - 8 ``pclk`` cycles, with ``clk`` running
     - An access may start in any ``pclk`` cycle after the rise. It waits
       with ``pready`` low until the bridge has settled.

The order of the two is free. Either may be asserted and released alone, in
mid-traffic, or together with the other. After both, the first transfers
behave as the interface specification's Resets table gives in its row for
both: as after the one released last, except that an access that waits while
the bridge settles after ``presetn`` is decided once it has settled, with
``pslverr`` only if the bridge then still sees the core in reset. A transfer
cut by ``presetn`` is carried out once or not at all, never in part (section
Transfers cut by ``presetn`` there), with ``psel`` and ``penable`` free to
fall as ``presetn`` falls and ``paddr``, ``pwrite`` and ``pwdata`` changing
only at ``pclk`` edges. At power-up the chip asserts both,
starts both clocks and holds them for the longer of the two lengths (160 ns at
50 MHz). The SRAM contents, the code banks among them, are kept by every reset
and are undefined after power-up until the host writes them.

The block's constraints bound each reset's delay from its pin to the
registers that it reaches to one core period of the grade (``core_period``,
6.0 ns at 167 MHz and 6.666 ns at 150 MHz), with no hold check. The hand-off
SDC of each grade carries the number.

.. code-block:: tcl

   set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
   set_false_path -hold -from [get_ports {rst_n presetn}]

Inside the block the slowest of these paths takes about 2.5 ns at the slow
corner in mode ``func`` (slack +3.470 ns at 167 MHz and +4.136 ns at
150 MHz), and about 5.2 ns in mode ``shift`` (slack +0.847 ns and +1.513 ns),
where ``rst_n`` runs straight to every reset pin. A Liberty arc can't carry
such a bound. The block's Liberty views time ``rst_n`` as an input with setup
checks against ``clk`` and ``pclk``, and ``presetn`` with one against
``pclk``, as if they were synchronous. The chip's SDC must therefore repeat
the bound for every instance, with the same maximum delay that ignores clock
latency and no hold check, on the path from the chip's reset source through
the instance's ``rst_n`` and ``presetn``. Against the Liberty view that path
ends at the pin, and the chip's part of it has the remaining 3.5 ns at
167 MHz (4.1 ns at 150 MHz), in mode ``shift`` 0.8 ns (1.5 ns). In scan shift
``test_mode`` passes both resets straight past their synchronizers, and the
tester holds them released.


Port budgets
============

The external delays are the specification's, with a minimum of 0 ns,
counted from the mean register clock arrival as explained in section Clocks.
They are the same at both grades. Inputs are driven by ``sg13g2_buf_4`` and
outputs carry 20 fF, except the element outputs, which carry 10 fF. The slacks
were measured with both levels flat, 5% OCV, the hand-off SPEFs and the
written constraints of each grade, in mode ``func``, setup at the slow corner
and hold at the fast corner, on the layouts of release 1.5. Hold does not
depend on the grade. Any skew that
the chip adds between its own interface registers and the block's mean
arrival comes out of them.

.. list-table::
   :header-rows: 1
   :widths: 17 29 16 13 13 12

   * - Interface
     - Ports
     - External (ns)
     - Setup slack, 167 MHz (ns)
     - Setup slack, 150 MHz (ns)
     - Hold slack (ns)
   * - APB inputs
     - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - 8.0 (``pclk``)
     - +9.177
     - +9.177
     - +0.109
   * - APB outputs
     - ``prdata``, ``pready``, ``pslverr``
     - 8.0 (``pclk``)
     - +9.892
     - +9.892
     - +0.256
   * - Stream inputs
     - ``coef_valid``, ``coef_last``, ``coef_data``
     - 3.3
     - +0.459
     - +1.125
     - +0.180
   * - Stream output
     - ``coef_ready``
     - 3.3
     - +1.550
     - +2.216
     - +0.151
   * - Epoch strobe
     - ``epoch_strobe``
     - 2.7
     - +1.866
     - +2.532
     - +0.183
   * - Element outputs
     - ``elem_valid``, ``elem_first``, ``elem_data``
     - 2.4
     - +1.768
     - +2.434
     - +0.204
   * - Test inputs
     - ``scan_en``, ``test_mode``, ``scan_in``
     - 3.3
     - +0.643
     - +1.309
     - +0.093
   * - Scan outputs
     - ``scan_out``
     - 3.3
     - +0.618
     - +1.284
     - +0.155
   * - Resets
     - ``rst_n``, ``presetn``
     - one core period at most, to the registers that take them
     - +3.470
     - +4.136
     -

Every setup slack but those of the APB ports is 0.666 ns larger at 150 MHz,
the difference of the periods. In mode ``shift`` every port has 16 ns
in and out of the 40 ns period at either grade, and the hold slacks are the
same as in mode ``func``. Note that at 167 MHz the stream inputs (+0.459 ns)
have the least setup margin, followed by the scan outputs (+0.618 ns) and the
test inputs (+0.643 ns). The least hold margin is at the test inputs
(+0.093 ns), followed by the APB inputs (+0.109 ns). The DMA side must fit
its launch and wire within the 3.3 ns budget with no more than about 0.46 ns
of clock skew at 167 MHz (1.12 ns at 150 MHz).

The element outputs come from the tiles' output registers at their east edges
and pass one port buffer in the 16.32 um strip between the tiles and the east
edge. The DAC interface abuts that edge, and its input pins should face the
element pins on Metal3 at the same height, so that each wire stays within the
10 fF that the block was timed with. Its capture registers must meet the
2.4 ns external delay, including their setup time and clock skew against the
block's mean arrival, and their hold time at the fast corner must stay within
the +0.204 ns of hold slack. ``elem_valid`` and ``elem_first`` leave only
beside element 0. A DAC interface that needs them beside every element must
buffer them on its side, within the same 2.4 ns.


Scan
====

Full scan uses mux-D flops on 13 chains. ``scan_en`` selects the scan inputs
and opens every clock gate, and ``test_mode`` bypasses the reset synchronizers.
Both are high throughout shift and low in functional mode. Shift runs at
25 MHz on both clocks, with the port budgets of mode ``shift``. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes clocks. The lengths
come from the stitching reports of the layouts of release 1.5, and they are
the same as in releases 1.2 to 1.4. The spare flops
stand outside the chains.

``scan_en`` may change only on an edge of the 40 ns shift clock, within the
16 ns input budget of mode ``shift``, which times its transition to every scan
flop and clock gate. Its buffer tree inside is built for that rate, not for
the core clock of either grade, so the chip must hold it low in functional
mode and never switch it while ``clk`` runs at the core clock. ``test_mode``
is held in every mode, so its transitions are timed nowhere. It picks the
source of every reset, so the chip must switch it only while ``rst_n`` and
``presetn`` are asserted, when both sources are low.

.. list-table::
   :header-rows: 1
   :widths: 24 36 20 20

   * - Chains
     - Flops
     - Clock
     - Length (flops)
   * - 0 to 3
     - top
     - ``clk``
     - 2,804 each
   * - 4
     - top, APB side of the bridge
     - ``pclk``
     - 93
   * - 5 + 2t
     - tile t, chain 0
     - ``clk``
     - 1,773
   * - 6 + 2t
     - tile t, chain 1
     - ``clk``
     - 1,774

The longest chain loads in 112 us at 25 MHz. The 14 SRAMs are outside the
chains, but their address and capture registers are scanned. Their built-in
self-test pins are tied off inside the block, so the code banks, which APB
writes and reads, are the only memories that a test can reach directly.


Power
=====

Power was measured at the typical corner (1.20 V, 25 °C) on the final netlists
of both levels, with the typical SPEFs and the activity of three testbench
workloads from gate-level simulation, at the clock period of each grade
(``make power``, into ``build/power/GRADE``). Each workload streams
back-to-back epochs of 1,640 ``clk`` cycles, with an update interval of
200 samples and an output shift of 9. Even channels are satellites and odd
channels jammers, with amplitudes of 200 and more. The first epoch of every
workload has all 16 channels enabled, and the power window holds the two
epochs from just before the second strobe (3,280 cycles). The testbench sets
up the first epoch over APB, whose clock stays at 20 ns, so the second strobe
does not move in proportion to the core period. The window starts at
15,390 ns at 167 MHz, 13 core cycles ahead of the strobe at 15,468 ns, and at
16,500 ns at 150 MHz.

- Full load enables all 16 channels in every epoch.
- Quarter load enables channels 0 to 3 after the first epoch, so lanes 1 to 3
  and three quarters of every tile go idle.
- Idle enables no channel after the first epoch. The clock tree up to the
  gates, the sequencer, the stream and the interval passes still run.

The figures are from the power check on the layouts of release 1.5, with the
testbench of release 1.0, which later releases keep and which takes its clock
period from the grade. The spare flops and their clock leaves took about
0.6 mW of full load in release 1.2 (a layout-tool estimate, not measured
again), since their clocks run ungated. The SRAM figures rest on the kit's
typical Liberty of the
macro and are estimates. The specification limits idle standard-cell power to
15% and quarter-load power to 40% of full load.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 12 17 17

   * - Grade
     - Workload
     - Standard cells (mW)
     - SRAMs, estimate (mW)
     - Total (mW)
     - Cells against full load
     - Total against full load
   * - 167 MHz
     - full load
     - 195.4
     - 4.9
     - 200.3
     -
     -
   * -
     - quarter load
     - 69.8
     - 3.2
     - 73.1
     - 35.7% (limit 40%)
     - 36.5% (limit 40%)
   * -
     - idle
     - 19.8
     - 2.7
     - 22.4
     - 10.1% (limit 15%)
     - 11.2%
   * - 150 MHz
     - full load
     - 175.9
     - 4.4
     - 180.3
     -
     -
   * -
     - quarter load
     - 62.9
     - 2.9
     - 65.8
     - 35.7% (limit 40%)
     - 36.5% (limit 40%)
   * -
     - idle
     - 17.8
     - 2.4
     - 20.2
     - 10.1% (limit 15%)
     - 11.2%

Both grades run the same cycles, so power follows the clock's rate and the
ratios are the same at both. The chip should budget each instance at the
figure below, which is the power check's at full load.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 16 12 14 14

   * - Grade
     - Instance (mW)
     - Current at 1.2 V
     - Each tile (mW)
     - Top's own cells (mW)
     - SRAMs, estimate (mW)
     - Three instances
   * - 167 MHz
     - 200.3
     - 167 mA
     - 37.0 to 37.3
     - 46.7
     - 4.9
     - 0.60 W
   * - 150 MHz
     - 180.3
     - 150 mA
     - 33.3 to 33.6
     - 42.0
     - 4.4
     - 0.54 W

The sign-off command's own power figure differs because it averages the
whole workload run from reset, about 9% of which is the set-up of the first
epoch, in its own timer,
which puts about twice the Liberty's internal energy on each flop clock-pin
transition (it adds the pin's internal power group without a condition to
the state's own group), while our check averages 3,280 cycles of full load with the
Liberty's energy per transition. Release 1.4 drew 201.0 mW at 167 MHz and
180.9 mW at 150 MHz, and release 1.3 211.3 mW and 190.2 mW.

At the typical corner the clock network takes 33.5% of the full load at both
grades (``make clock-figures`` with ``CLOCK_GRADE`` set to each grade, on the
same layouts). The SRAMs' clock pins are counted outside it. At 167 MHz it
draws 67.1 mW (67.5 mW in release 1.4), against 78.1 mW in release 1.3 and
79.7 mW in run flow-26, the same flow without the slew aims of section
Clocks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Clock network at full load
     - 167 MHz (mW)
     - 150 MHz (mW)
   * - tree cells
     - 31.7
     - 28.5
   * - clock gates
     - 3.0
     - 2.7
   * - registers' clock pins
     - 32.5
     - 29.2
   * - in all
     - 67.1
     - 60.4
   * - of which the top's own cells
     - 19.2
     - 17.3
   * - of which each tile
     - 12.0
     - 10.8
   * - SRAMs' clock pins, not in the total
     - 4.7
     - 4.2

The power check measured no other corner. The activity comes from zero-delay
simulation, so glitch power is left out.


Fill and density
================

The layout inserts no metal or active fill, and no density check was run on
it. The chip's fill step and its density check must cover the block's area
like the rest of the die. The rows hold filler cells only and no decap cells,
because the kit's decap cells break the Metal1 spacing rule M1.b. Fill over the
block adds wire capacitance that none of the figures above includes, so the
chip's timing after fill should extract the block with it.


Hand-off views
==============

``make handoff`` writes the views of each level from its final layout into
``build/LEVEL/handoff/``, named after the level (``wfs`` for the block,
``wfs_tile`` for the tile). The chip needs those of ``wfs``. The tile's views
serve flat timing and LVS of the hierarchy, and its abstract and Liberty views
are the ones that the top was built with. Every view but the GDS names in its
header the commit and the run that made it. The views of release 1.5 name
commit 4fa989a and run release-1.5 at both levels, although the tile's
layout in them is that of run flow-29, built again to the same DEF and
netlist.

The SDC views are written for each mode and grade (``LEVEL_MODE_GRADE.sdc``,
the tile's likewise). They differ in the period of ``clk`` and in the bounds on
the crossings and resets, one core period each. The GDS, LEF, Liberty, SPEF
and netlists are single and serve both grades. The Liberty views hold no
period, so they are the same at both grades.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - Files
     - Content
   * - GDS
     - ``wfs.gds``
     - the final layout, with the tiles and SRAMs merged in
   * - LEF
     - ``wfs.lef``
     - the abstract, with signal and supply pins, antenna areas and the
       obstruction of every layer
   * - Liberty
     - ``wfs_slow.lib``, ``wfs_typ.lib``, ``wfs_fast.lib``
     - timing views at the three corners, from the final layout with the
       SPEF of the same corner
   * - Netlist
     - ``wfs.v``
     - the logic alone, without fill, decap, antenna diodes or taps
   * -
     - ``wfs_timing.v``
     - the logic and the antenna diodes, as the SPEFs describe them
   * -
     - ``wfs_physical.v``
     - every cell, physical cells included, with the supply connections, for
       LVS at the chip
   * - SPEF
     - ``wfs_slow.spef``, ``wfs_typ.spef``, ``wfs_fast.spef``
     - extracted parasitics at the three corners
   * - SDC
     - ``wfs_func_167mhz.sdc``, ``wfs_func_150mhz.sdc``,
       ``wfs_shift_167mhz.sdc``, ``wfs_shift_150mhz.sdc``
     - the constraints of mode ``func`` and mode ``shift`` at each grade,
       written against the extracted layout, with the reference register of
       the port budgets named

``make handoff-check`` compares each level's Liberty views with its routed
layout's own timing at the ports, at every corner and at both grades: setup
and hold at the inputs, clock to output and the clock's insertion. On run
flow-15 it passed on both levels, within 8 ps at every port of the tile and
23 ps at the top. On the layouts of release 1.5 it passed on both levels at
both grades, 123 rows in the tile within 7 ps and 171 at the top within
25 ps, and the views are the same at both grades. Two rows of the top (hold
at ``psel`` and ``penable`` at the slow corner, 23 ps) lie beyond the check's
bound only through the ports' driving cells, which meet the wire's resistance
in the layout and a lumped pin load in the view. Since every input's buffer now
stands at its pin, the tile's
inputs load their drivers with one gate, and the view's lumped pin loads
agree with the layout.
The top's views give ``scan_en`` and ``test_mode`` the arcs of any input,
for the chip to constrain as sections Scan and Resets describe.

The corners are slow (1.08 V, 125 °C), typical (1.20 V, 25 °C) and fast
(1.32 V, −40 °C, with the SRAM's −55 °C Liberty). The SPEFs take the nominal
extraction with the capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast corner, as sign-off reads it. Resistance stays nominal at every
corner.


Metal-only fixes and the revision
=================================

A fix found once the chip's base layers are taped out is made in metal only,
on spare cells that every level carries from release 1.2 on (the plan's
sections Spare cells and ECO procedure). A tile holds 10 clusters and the top
39, denser in the control column, and no standard cell stands more than
380 um from a cluster (at most 255.7 um in a tile, run flow-29, and 347.9 um
at the top, run flow-31). The fix changes only metal and via layers. Cells,
fill, pins and the outline stay where they are, so the base masks of the
chip stay valid.

The chip places the block three times, and each block holds the same tile
cell four times. A fix inside the tile is made once, on the tile's routed
database, and its new GDS and views serve all twelve tile copies. The top is
then merged again with the new tile, its own metal changed where the fix
reaches it, and the one new ``wfs`` cell serves the block's three copies. The
chip takes the new GDS and views of ``wfs`` (``make handoff`` on the fixed
layout), times them again, and changes the metal masks alone.

Each metal-only release also raises the revision, bits 7:0 of ``ID``, by
moving each changed bit from its tie-low to its tie-high cell or back.
Releases 1.0 to 1.5 all read 0x01 (``ID`` = 0x57460401), so software that
must know whether a fix is in reads the revision, not the release's name.
Both grades share the revision, since they share the
layout. A fix description names cells and nets of one synthesis and
placement. The netlists of releases 1.3, 1.4 and 1.5 each renamed those
of the trial fix, which was mapped again each time (plan, section ECO
procedure). On release 1.5 the trial fix joins the nets ``_02301_`` (the
STATUS decode) and ``_02400_`` (bit 5 of the other registers) and the read
gate ``_24897_``.

Sign-off and what it left out
=============================

Release 1.5 (commit 4fa989a, runs flow-29 for the tile and flow-31
for the top) is signed off in all four configurations, the tile and the top
at both grades. The last column gives the verdict of ``signoff run
--release`` on a clean checkout of the release commit. The record run before
it (``make signoff`` with ``SIGNOFF_RECORD=1`` on commit 9ef6855, whose layout
inputs are the release's) also passed whole: the sign-off command in all four
configurations, the trial ECO's groups, and every one of the project's own
checks, each of which also failed on its spoiled input (run record, section
Release 1.5).

.. list-table::
   :header-rows: 1
   :widths: 24 22 16 16 22

   * - Configuration
     - Level and grade
     - Setup (ns)
     - Hold (ns)
     - Release run
   * - ``wfs_tile``
     - tile, 150 MHz
     - +0.939
     - +0.070
     - SIGNOFF PASS, 29 checks
   * - ``wfs_tile_167mhz``
     - tile, 167 MHz
     - +0.273
     - +0.070
     - SIGNOFF PASS, 29 checks
   * - ``wfs``
     - top, 150 MHz
     - +0.993
     - +0.064
     - SIGNOFF PASS, 31 checks
   * - ``wfs_167mhz``
     - top, 167 MHz
     - +0.327
     - +0.064
     - SIGNOFF PASS, 31 checks

Releases 1.4 (commit b91e9df, run flow-29) and 1.3 (commit 10106f3, runs
flow-18 and flow-20) gave SIGNOFF PASS in the same four configurations on
their own clean checkouts. Their release runs are recorded in the run record
with their verdicts, as are those of releases 1.2
(commit 7b0f724, run flow-16), 1.1 (commit 8340f88, run flow-15) and 1.0
(commit 08dcd5f, run flow-9), each of which stays signed off on its own
layout at 150 MHz.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Area
     - Checked at sign-off
   * - Function
     - testbench on the RTL and both netlists, coverage, mutants, gate
       simulation from random starts, equivalence, a four-state run in which
       no control output is unknown after reset, transfers cut by
       ``presetn``, and a shift simulation through all 13 chains
   * - Timing
     - setup and hold in modes ``func`` and ``shift`` at the slow and fast
       corners, with extracted parasitics and 5% OCV, port budgets, clocks
       and exceptions, and flat timing of the top with its tiles at both
       grades (``make flat-timing`` on release 1.5, setup +0.406 ns at
       167 MHz and +1.072 ns at 150 MHz, hold +0.050 ns)
   * - Electrical
     - slew, capacitance and fanout
   * - Layout
     - placement, routing, antennas, the power grid, static IR drop at the
       typical corner, DRC and LVS
   * - Power
     - the ratios of the table in section Power, and the share of flops
       behind clock gates (97.2% in release 1.5)
   * - Views
     - each level's Liberty views against its layout (``make handoff-check``)

These were not checked, or only in part:

- The kit's extra DRC rules are left out of the sign-off runs above 10,000
  cells, the releases included. They run alone on each release's GDS (run
  record, sections on the kit's extra DRC rules and on release 1.1). On
  release 1.5 they found no marker on the new top, with the tiles as black
  boxes, whose layout passed them in release 1.4.
- DRC and LVS of the top take the tiles and the SRAMs as black boxes, and
  DRC drops any marker inside them. The kit's SRAM draws Metal2 and NWell
  shapes 0.025 um inside its outline, so two SRAMs that touched broke M2.b
  and NW.b1 in the merged layout of flow-8, unseen by sign-off. In flow-9,
  SRAMs that meet back to back stand one row (3.78 um) apart, and the
  release's DRC reports hold no marker at all.
- Metal fill and density were not checked (section Fill and density).
- Current density in the supply and signal wires was not checked.
- Static IR drop was measured with the supply pins fed along their whole
  length. For the feed that the chip can give, our own estimate is in
  section Supply and power grid.
- Power and IR drop were analysed at the typical corner only. Glitch power is
  not modelled, and SRAM power is an estimate from the macro's typical Liberty.
- The least hold slack at the fast corner is +0.070 ns in the tile and
  +0.064 ns at the top at sign-off, and +0.050 ns in flat timing, the same at
  both grades.
- Sign-off's own power figure is not the one given for the block. Its power
  step puts about twice the Liberty's internal energy on each flop clock-pin
  transition, so the project's power check stands in (section Power), and
  the figure is listed as open in ``signoff/pending``.
- The layouts of release 1.5 place 4 × 24,042 + 45,683 = 141,851 cells
  (141,803 in release 1.4), against 140,369 in release 1.2. The clock trees
  that meet the slew aims take more, smaller cells (155 more in a tile and
  about 400 more at the top than in run flow-26, with less standard-cell
  area), and the miss is listed as open in ``signoff/pending``.
- The trial metal-only ECO was signed off without power and IR drop, whose
  workload is the locked testbench, which fails on it at the ``ID`` read.
  A fix inside the tile has not been tried.
- The flow takes the paths from ``test_mode`` as false, since every mode holds
  it. That rests on the chip switching it only while both resets are
  asserted (section Scan), which no testbench checks.
- Capture in test mode (``scan_en`` low, ``test_mode`` high) has no mode of
  its own. It differs from mode ``func`` only in the resets, which then come
  straight from the pins.
- The block was laid out at 4 lanes only.
