Runs
====

Every figure comes from the flow at full size (LANES = 4) at the commit named, at the slow corner
unless stated. Utilization counts placed standard cells and macros over the core, with the tile
outlines taken out of the top's core. Die area is the outline in the flow settings at the run's
commit. Standard-cell area is the cell area of the routed layout without fill. It comes from the
sign-off command's figures (signoff.csv for flow-7, and the console excerpts for flow-3 at the
top and for flow-5, which print five figures), and for the tile of flow-3 from the sizing note in
the tile's flow settings. No record holds it for place-1, flow-4 or flow-6.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns, fast)
     - Overflow
     - Router DRC
     - Utilization
     - Die area (mm²)
     - Standard-cell area (um²)
   * - place-1
     - wfs_tile
     - placement
     - +0.292
     - 0
     - not timed
     - n/a
     - n/a
     - 60.4%
     - 0.6776
     - not recorded
   * - place-1
     - wfs
     - placement
     - +0.135
     - 0
     - not timed
     - n/a
     - n/a
     - 59.0%
     - 5.6623
     - not recorded
   * - flow-3
     - wfs_tile
     - GDS
     - +0.575 (sign-off +0.549)
     - 0
     - +0.065 (sign-off +0.064)
     - 0
     - 0
     - 62.6%
     - 0.6776
     - 414,594
   * - flow-3
     - wfs
     - GDS
     - +0.249 (sign-off +0.164)
     - 0
     - +0.062 (sign-off +0.060)
     - 0
     - 0
     - 62.0%
     - 5.6623
     - 1,095,800
   * - flow-4
     - wfs
     - GDS
     - -0.354
     - n/a
     - +0.065
     - 0
     - 0
     - 62.0%
     - 5.4612
     - not recorded
   * - flow-5
     - wfs_tile
     - GDS
     - +0.768 (sign-off +0.770)
     - 0
     - +0.061 (sign-off +0.069)
     - 0
     - 0
     - 67.4%
     - 0.6299
     - 415,190
   * - flow-5
     - wfs
     - GDS
     - +0.256 (sign-off -0.097)
     - 0 (sign-off -0.097)
     - +0.071 (sign-off +0.049)
     - 0
     - 0
     - 62.1%
     - 5.4612
     - 1,092,900
   * - flow-6
     - wfs_tile
     - GDS
     - +0.791
     - 0
     - +0.064
     - 0
     - 0
     - 67.4%
     - 0.6299
     - not recorded
   * - flow-6
     - wfs
     - GDS
     - +0.262 (sign-off +0.257)
     - 0
     - +0.017 (sign-off +0.030)
     - 0
     - 0
     - 62.1%
     - 5.4612
     - not recorded
   * - flow-7
     - wfs_tile
     - GDS
     - +0.767
     - 0
     - +0.079
     - 0
     - 0
     - 68.8%
     - 0.6299
     - 423,773
   * - flow-7
     - wfs
     - GDS
     - +0.188 (sign-off +0.137)
     - 0
     - +0.009 (sign-off +0.015)
     - 0
     - 0
     - 62.7%
     - 5.4612
     - 1,110,130
   * - flow-8
     - wfs_tile
     - GDS
     - +0.767 (sign-off +0.758)
     - 0
     - +0.085 (sign-off +0.070)
     - 0
     - 0
     - 68.8%
     - 0.6299
     - 423,773
   * - flow-8
     - wfs
     - GDS
     - +0.273 (sign-off +0.259)
     - 0
     - +0.101 (sign-off +0.087)
     - 0
     - 0
     - 63.7%
     - 5.4612
     - 1,138,932
   * - flow-9
     - wfs_tile
     - GDS
     - +0.767 (sign-off +0.758)
     - 0
     - +0.085 (sign-off +0.070)
     - 0
     - 0
     - 68.8%
     - 0.6299
     - 423,773
   * - flow-9
     - wfs
     - GDS
     - +0.317 (sign-off +0.277)
     - 0
     - +0.099 (sign-off +0.092)
     - 1 Metal4 edge over its adjusted capacity, tracks free
     - 0
     - 63.1%
     - 5.4612
     - 1,121,321
   * - flow-16
     - wfs_tile
     - GDS
     - +0.866 (sign-off +0.877)
     - 0
     - +0.068 (sign-off +0.075)
     - 21 gcell edges over their adjusted capacity, tracks free
     - 0
     - 69.8%
     - 0.6299
     - 430,136
   * - flow-16
     - wfs
     - GDS
     - +0.296 (sign-off +0.306)
     - 0
     - +0.114 (sign-off +0.094)
     - 1 gcell edge over its adjusted capacity, tracks free
     - 0
     - 61.4%
     - 5.4612
     - 1,071,857

Run place-1 (commit acc85dd) was the first placement of both levels. The outlines were sized
from the first synthesis (tile 19,899 cells and 3,532 flops, top 33,698 cells and 11,281 flops)
with every flop at scan-flop area and a 17.5% growth allowance. Both levels met setup at
placement, so no RTL change was needed for timing.

Run flow-3 (commit 619e166) took both levels to GDS. Two fixes decided it. The tile's 34
output pins were packed together on its east edge and overflowed the top's east strip, so
they are now spread 2.52 um apart. The router left 850 Metal1 shorts against the tile's Metal1
blockage until the tiles got a 0.96 um halo on their west and east sides. The SRAM clock pins
were moved off the leaf net that drove three of them past the 150 ps slew limit and hung one
buffer above the leaf of their address registers. The excerpts are in wfs_tile_flow_run3.txt,
wfs_flow_run3.txt, wfs_tile_signoff_run2.txt, wfs_signoff_run1.txt and
wfs_signoff_slack_runs.txt.

The whole sign-off runs of flow-3 failed mainly because the bench did not build at that
commit (its file list in the design description was stale). That was fixed afterwards. The
routed tile is at 62.6% against the 68% target, because the growth allowance was larger than
the tree and repair took. This is listed in signoff/pending and is not yet fixed.

Run flow-4 (working tree after commit 3b1ca11 less its last two fixes) shrank the tile. The
routed cell area of flow-3 at 67.5% gave a core 1,597.44 um wide, and the top's core lost the
same 121.44 um. The tile then routed at 67.4%. At the top two paths appeared. The taps that
drive SRAM clock pins kept the single-strength buffers that the tree builder had chosen before
the pins joined, so the coefficient SRAMs saw a 0.70 ns clock slew (their limit is 0.595 ns)
and launched their reads 0.3 ns late (routed +0.071 ns, down from +0.249). With those taps
made ``sg13g2_buf_8`` the top failed at -0.354 ns on ``u_tile2/scan_out[1]`` to
``scan_out[10]``: the tile's scan outputs left its east edge, so in func mode the path crossed
the tile and then the whole top to the west-edge port.

.. code-block:: text

   u_tile2/clk (wfs_tile)                      0.690
   u_tile2/scan_out[1] (wfs_tile)    0.775  2.515  3.205
   ...five repair buffers...                        5.375
   output external delay             -3.300        5.021
   slack (VIOLATED)                                -0.354

Run flow-5 (commits bc39093 and 7338084) put the tile's ``scan_out`` pins on its west edge with
a 4.6 ns budget derived from the top, and added the clock gate fix below. Both levels routed
clean and met timing in the flow.

The first whole sign-off of the tile on flow-3's layout (its run 3, before the gate fix)
failed gate simulation. Every bench run failed from one of the three random starts, for
example ``ACTIVE_EPOCH reads 60737, expected 0``. Registers with an asynchronous reset behind a
clock gate see the reset only on its falling edge, and when the synchronized reset starts low
there is no edge, so they kept their power-up values. The same failure showed on the RTL from
that start. The 19 gates in front of such registers now also open while their reset is
asserted, and all ten runs pass from six random starts.

Whole sign-off runs on flow-5: the tile (run 5, 4 min 48 s) passed every check and is open
only for its record row; the top (run 2, 11 min) passed every check but one setup path of the
register read, ``u_bridge.copy_address[4]`` to ``u_bridge.result_read_data[13]``, at -0.097 ns.
The flow had reported +0.256 ns there, because it repaired and reported with the nominal
extraction while sign-off takes the capacitance times 1.12 at the slow corner and 0.88 at the
fast one. Excerpts are in wfs_tile_signoff_run5.txt and wfs_signoff_run2.txt.

Run flow-6 (commits 4c8a46d and 0414103) scales the flow's parasitics per corner as sign-off
does. Repair then met the read path but left the core reset's path to the tiles at -0.244 ns:
the reset crossed the top from its synchronizer near the west edge, through the scan bypass
mux and a chain of twenty repair buffers, into the tiles' 3.3 ns input budget. Each tile now
takes its reset from a register of its own, placed beside it and released a cycle after the
core. Sign-off's timing on flow-6 gives setup +0.257 ns and hold +0.030 ns at the top.

The first run of the power script on flow-6 missed both ratios:

.. code-block:: text

   run          cells mW    SRAM mW   total mW
   full          172.225      4.463    176.688
   quarter        78.152      2.921     81.073
   idle           42.231      2.407     44.638
   idle/full         24.5%    25.3%
   quarter/full      45.4%    45.9%

A breakdown by instance showed the lanes' NCO, LFSR and index registers at 2.4 mW in idle
(4.3 mW at full load), the per-stage registers of every lane near their full-load power, and
the tiles' clock trees at 6.7 mW. The lanes' state selects rotated every cycle, so the shared
NCO adders toggled the inputs of every disabled channel's registers, and the tiles clocked
every slot whether or not its channel was active. Run flow-7 (commit c599dd0) holds the
selects while no channel steps, nests each lane's channel gates under a lane gate computed a
cycle ahead, gives the lane's load decode, bank address and output register gates of their
own, and clocks the spine's per-lane sample copies, the tile lanes and the accumulator by
active samples alone.

.. code-block:: text

   run          cells mW    SRAM mW   total mW
   full          178.573      4.452    183.024
   quarter        63.050      2.914     65.964
   idle           17.972      2.402     20.374
   idle/full         10.1%    11.1%
   quarter/full      35.3%    36.0%

Full load rose by 4 mW, mostly in the clock subtrees under the new gates. Against the full load
before the change, idle would be 10.3% and quarter load 36.1% and 36.9%, so the ratios do not
rest on that rise. The gated share rose from 95.4% to 97.5%. Between flow-5 and flow-7 the
tile's cell area grew from 415,190 to 423,773 um² (68.8%) and the top's from 1,092,900 to
1,110,130 um² (62.7%). No area was recorded for flow-6, so the growth cannot be split between
its changes and the gating. The top's hold margin fell to +0.015 ns at sign-off's fast corner,
which is thin but positive. Flat timing of flow-7 gives func setup +0.188 ns at the slow corner
and hold +0.015 ns at the fast corner, with the tiles' registers clocked 0.06 to 0.10 ns before
the top's.

Sign-off
--------

``make signoff`` on a clean checkout of commit 02ed8e6 (flow-7) rebuilt both levels, ran the
sign-off command on the tile (run 6) and the top (run 3) and the project's own scripts, in 24
minutes at 8 jobs. Both levels gave SIGNOFF PASS, and every own script passed and failed on
its spoiled input (make_signoff_run2.txt). The run before it, on commit 01698c8, failed only
on the pending rows of the record, which it wrote into signoff.csv, and on the spoiled input
of the gated-flop check, whose pattern matched the placed netlist's clock nets but not the
final one's.

.. code-block:: text

   SIGNOFF PASS wfs_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS wfs: 31 passed; not applicable: frozen, rebuilt, faults

The bench then gained a full-load first epoch in the quarter run, to catch a tile mutant, and
``make signoff`` ran again on commit aa92a65 (make_signoff_run3.txt, 27 minutes). Both
levels gave SIGNOFF PASS again (tile run 7, top run 4) and every own script passed. With the
new quarter run, quarter load reads 35.8% of full load on standard cells and 36.5% in total,
and the top's mutant draw caught 27 of 30 (17 of 20 in control). The tile's draw caught 29 of
30 and 14 of 20 in control, exactly its bar: six control survivors in the tile lane's gate
enables and the accumulator's enable came with the gating change and have not yet been
analysed one by one.

Hold at the top, and flow-8
---------------------------

Sign-off's fast-corner hold at the top was +0.015 ns on flow-7 although the flow repairs hold
to 0.1 ns. Of sign-off's twenty worst hold endpoints (hold_flow8.txt), the two worst are the
paths from ``scan_in[1]`` and ``scan_in[0]`` through the port buffer to the first flop of
their chains (+0.015 and +0.048 ns). Eleven are SRAM inputs, the coefficient SRAMs' data pins
and a lane SRAM's address and enable (+0.074 to +0.095 ns), six are flop-to-flop scan shift
paths (+0.079 to +0.094 ns), and one is an APB input into the bridge's holding register
(+0.094 ns). None crosses a tile's boundary, and flat timing gave the same +0.015 ns on the
same path, so the tile's abstract is not the cause. Nor is a detour, since the wire from the
port buffer to the flop is 46 um long.

The flow's own stage reports show where the margin went. The repair behind the tree and at
global routing saw +0.091 and +0.094 ns on the worst path, with estimated wires. The estimates
put the port buffer's delay at 0.140 to 0.157 ns, against 0.062 ns with extracted wires, and
the capture clock 0.19 ns later than extraction does. Once routed and extracted the path read
+0.009 ns in the flow and +0.015 ns at sign-off, whose reference register for the port
budgets differs a little from the flow's. A hook behind detailed routing (flow/wfs_eco.tcl)
now extracts the routed top, reads it at both corners with sign-off's capacitance scales,
reads the constraints again so that the port budgets count from the routed tree, repairs hold
to 0.07 ns and routes the touched nets again. A first trial with 0.1 ns added 2,147 buffers,
mostly on scan shift paths that sign-off already passes above 0.08 ns, so the margin was set
to 0.07 ns, which sign-off's own extraction matches within a few picoseconds.

In the same run the tile's timing views moved from the nominal extraction to the scaled SPEF
of their corner (the views were up to 210 ps optimistic for setup at the slow corner,
wfs_liberty_check.txt). The top's repair grew with the slower views, by about 1,500 repair
and 600 hold cells, and the routed repair added 837 hold buffers. Run flow-8 (commit 5ee85f6,
``make signoff`` run 4 on a clean checkout, 34 minutes at 6 jobs) gave sign-off's top hold
+0.087 ns and setup +0.259 ns, and flat timing hold +0.091 ns and setup +0.273 ns. The tile's
layout did not change. The top now routes at 63.7% against the 62% that sized it.

.. code-block:: text

   SIGNOFF PASS wfs_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL wfs (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
           fail cell_area_um2: 1.1389e+06, recorded as 1.1101e+06 (within 2.22e+04)

Every other check of both levels and every own script passed. The record check failed because
the top's cell area grew by 2.6%, more than the 2% that it allows, so signoff.csv is written
again with ``--record`` in the release run.


The kit's extra DRC rules, and flow-9
-------------------------------------

The kit's whole rule set, extra rules included, ran once on the signed-off GDS of each level of
flow-7 (signoff/wfs_tile_drc_full.toml and wfs_drc_full.toml, ``--only drc``). The tile
passed with no marker in 27 minutes (drc_full.txt). At the top the main rules' reports held
2,594 Metal2 spacing markers (M2.b, 0.05 um against 0.21 um) and 520 markers of the PWell width
between NWells (NW.b1, 1.8 um). The same markers stand in the working sign-off runs' reports.
They pass there because sign-off checks the SRAMs as black boxes and drops markers inside
them, and every one of these lies where two SRAMs meet back to back: the lane quad's middle
walls (y = 827.82 um) and the control column's two joints (554.40 and 1,101.24 um). The kit's
SRAM draws Metal2 and NWell shapes 0.025 um inside its outline, so two touching outlines put
them 0.05 um apart. They are real faults of the merged layout, whatever the verdict.

The macro placement (flow/wfs_macros.tcl) now keeps one row (3.78 um) between SRAMs that meet
back to back, and the floorplan check fails when two SRAMs stand closer than 1.8 um. On
flow-8's layout it fails on the four touching pairs, as it should. Run flow-9 (commit 08dcd5f)
is the layout with the gap. Its main, wells and front-end DRC reports hold no marker, and the
top routes at 63.1%, with sign-off setup +0.277 ns and hold +0.092 ns.

The top's extra rules did not finish on flow-7: sign-off's one-core extra-rule step reached its
180-minute time-out, and a check that can't finish fails. On flow-9 they ran at 8 jobs, which
splits them into six parts. The tile passed the whole set again in 11 minutes. At the top, the
main rules and all six parts gave no marker, and the run passed in 115 minutes
(drc_full.txt).

Release 1.0
-----------

Release 1.0 is commit 08dcd5f, layout flow-9, built from a clean checkout (release_1.0.txt).
``make signoff`` with ``SIGNOFF_RECORD=1`` rebuilt both levels in 27 minutes at 8 jobs and
wrote runs/signoff.csv, and every own script passed and failed on its spoiled input. Then
``signoff run --release`` gave SIGNOFF PASS on the tile (29 checks, 6 minutes) and on the top
(31 checks, 15 minutes), ``make handoff`` found every view of both levels up to date, and
``make integration-figures`` rebuilt the integration notes' figures.

.. code-block:: text

   SIGNOFF PASS wfs_tile: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS wfs: 31 passed; not applicable: frozen, rebuilt, faults

The release leaves out the kit's extra DRC rules, as sign-off does for a release of over 10,000
cells, and checks no density. Its equivalence checks note that a few compare points rest on
20,000 random cycles rather than a proof (414 of 10,675 in the tile, 119 of 36,792 at the top,
all in the multipliers' partial products). The mutant draws caught 29 of 30 and 16 of 20 in
control at the tile, and 27 of 30 and 17 of 20 at the top.

=====================================  ==================  ==================
Figure                                 flow-7 (run 3)      release 1.0
=====================================  ==================  ==================
top setup, sign-off, slow              +0.137 ns           +0.277 ns
top hold, sign-off, fast               +0.015 ns           +0.092 ns
flat timing setup / hold               +0.188 / +0.015 ns  +0.317 / +0.091 ns
top utilization, routed                62.1%               63.1%
top cells as placed                    48,872              50,887
full load, standard cells / total      178.6 / 183.0 mW    179.0 / 183.4 mW
idle / quarter, standard cells         10.1% / 35.8%       10.0% / 35.6%
tile control mutants                   14 of 20            16 of 20
=====================================  ==================  ==================

Recovery on the frozen RTL: flow-10 to flow-15
----------------------------------------------

Release 1.0 carried cells that the constraints and the flow added without need. The RTL,
function, outline, pins and port budgets stay as released, and so does the bench.
``make repair-cells`` sorted the release's 12,972 repair cells at the top and 3,204 in a tile
by the repair that placed them and the net that they serve (repair_1.0.txt).

``scan_en``. The flow timed it as a 150 MHz input with the 3.3 ns of a port without a named
budget, so its trees held 4,751 cells at the top and 791 in a tile, 2.87 and 1.52 times the
least number that the fanout limit of 8 allows. It switches only in test, on an edge of the
40 ns shift clock. The flow now times its transition with the 16 ns of a shift port, captured
six ``clk`` periods later, and mode ``shift`` leaves it free, so that sign-off times the same
transition at 40 ns. The first run with these constraints still kept most of the trees, since
placement builds them before any repair. A hook before the first design repair now takes them
out and builds a tree by halving the sinks (flow/scan_enable_tree.tcl): 1,659 buffers at the
top and 523 in a tile, two above the floor. Without dont_touch on its buffers, the repair
behind the clock tree took 402 of the top's tree out and buffered those nets again with 846
cells. In mode ``shift`` the crossings' bound from ``clk`` to ``pclk`` had also caught
``scan_en`` on its way to the 93 ``pclk`` flops of chain 4 (slack −13.5 ns in the flow); it now
starts at the ``clk`` registers, since both clocks come from the tester's shift clock in that
mode. A first try that gave this path a maximum delay of 40 ns broke the specification's
longest maximum delay (6.666 ns) in sign-off's sdc check.

``test_mode``. Left free in the flow, it was timed as a 150 MHz input through the reset
bypass multiplexers to every reset pin and to the tiles' ``rst_n``, and missed by 1.0 ns,
which the repair could not close but paid for. flow-10 to flow-13 held it at 0 in the flow, as
mode ``func`` does. That left the bypass from ``rst_n``, which mode ``shift`` bounds to one core
period from the pin, untimed in the flow, and flow-11's top missed that bound by 48 ps at the
slow corner (``rst_n`` to ``gen_lane[1].u_lane.commit_side[2]``, 4 of 1,027 endpoints). The flow
now leaves ``test_mode`` free again, so that both legs of each multiplexer are timed, and takes
the paths from ``test_mode`` itself as false: every mode holds it, and the chip switches it
only while both resets are asserted, when both inputs of each multiplexer are low.

Tie cells. The flow's repair already shares the tie cells on flop reset pins, eight pins to
a cell, which is the floor under the fanout limit. The SRAMs' 1,540 tied pins kept a cell
each. A hook after the first design repair (flow/share_ties.tcl) groups neighbouring pins of
the same value, up to eight within a 50 um span, onto one cell. In the first run the tree
builder gave every pin its own cell again (1,288 added); the shared nets are now dont_touch,
and the top holds about 1,700 tie cells against 2,990.

Input buffers. Timing-driven placement had pulled the tiles' input buffers up to 1.6 mm from
their pins (``smp_i[38]``: 1,654 um of port wire), so the parent drove that wire through the
pin. A hook moves each input's buffer to its pin (flow/input_buffers.tcl) and keeps it there
with dont_touch. Left at ``sg13g2_buf_1`` under dont_touch, the top's ``scan_in[6]`` buffer
drove 0.18 pF with a 1.15 ns slew and missed setup by 1.1 ns at placement, so the buffers
are now of strength 4 at least. The tile's Liberty then agrees with its layout within 4 ps at
every port and corner, with no LOAD row (wfs_liberty_check.txt).

Setup margin. The top's setup repair aimed 0.2 ns beyond the limit, from the time when the
flow's parasitics were nominal. On flow-10's placement, a margin of 0.1 ns gave 1,170 repair
and 765 hold cells fewer, and a routed setup slack of +0.461 ns against +0.378 ns in the
flow's slow corner. flow-10 routed the top at 62.1%, flow-11 at 61.7%.

flow-11 was the candidate for release 1.1. Two later trials changed the tile, and with it the
tile's timing views, so the top's tree came out differently each time. flow-12 took
``sg13g2_buf_1`` at the scan enable tree's leaves and ``sg13g2_buf_4`` above, in place of
``_2`` and ``_8``, which cut the tile's cell area from 425,787 to 421,852 um² (69.1% to
68.5%), while repair at global routing split more of the weaker leaves. Its top routed at
61.9% with 2,301 hold cells. Its tile failed sign-off on one net: the tree builder had chosen
inverter pairs for the tile's tree (996 cells against 706 buffers), and on the layout that
followed, sign-off's extraction split the net ``g_lane[3].u_lane.sample_i0[6]`` in two, the
driver with three loads and two flop inputs on their own (``parasitics``: 1 of 24,174 loaded
nets with partial parasitics). Its LVS passed and the flow's own extraction joins the net
whole, so the wire is connected; the same net routed again gave the same wire. flow-13 kept
the tile's tree to buffers and took input buffers of strength 2. Its tile passed sign-off
with 23,433 cells at 68.6% and an insertion of 1.525 ns at the slow corner, but its top's
tree came out with 278 ps of skew, 3,150 hold cells and a flow setup slack of +0.139 ns on an
SRAM read path. The settings of flow-11 therefore stand.

flow-11 then failed sign-off at the top in mode ``shift`` (``test_mode`` above), and flow-14,
with ``test_mode`` free again and the paths from it false, passed at both levels. Its pins,
though, were not those of release 1.0. The pin placer places each pin within its interface's
stretch of the edge for the shortest wires, and with the new netlist 145 of the top's 315
signal pins had moved, the APB group by up to 170 um. The flow now places every signal pin of
the top at its release 1.0 position, fixed, from a list that scripts/pin_positions.py writes
from release 1.0's final DEF (flow/wfs_pin_positions.tcl). The tile's pins had not moved.
flow-15, the layout of release 1.1, is flow-14 with the pins held: the top routes at 61.6%.

Clock tree trials
~~~~~~~~~~~~~~~~~

``make clock-figures`` measured release 1.0's clock network at 68.0 of 183.5 mW (37%) at the
typical corner and full load: 36.0 mW in tree buffers, 2.7 mW in clock gates and 29.2 mW in
the registers' clock pins (clock_1.0.txt). The trials below changed one setting of the tree
builder on a fixed placement. The tile's figures are from its own final layout at the slow
corner, without derate, and a comparative clock power (the power report's clock group at the
typical corner, estimated wires, 10% input activity). The top's are from the tree builder's
report and the flow's final timing.

.. list-table::
   :header-rows: 1

   * - Level
     - Setting
     - Outcome
   * - tile
     - builder's own (release 1.0)
     - insertion 1.700 ns mean, skew 0.170 ns, clock group 4.78 mW
   * - tile
     - builder's own, with the flow of flow-10
     - 1.637 ns, skew 0.157 ns, 4.60 mW (kept)
   * - tile
     - slew aim 0.15 ns at the registers
     - 1.843 ns, skew 0.183 ns, 3.98 mW; leaves of ``sg13g2_buf_2`` and ``_4``
   * - tile
     - slew aim 0.12 ns
     - 1.615 ns, skew 0.225 ns, 4.33 mW
   * - tile
     - slew aim 0.10 ns
     - 1.792 ns, skew 0.166 ns, 4.50 mW
   * - tile
     - non-default rule on every level, trunks on Metal3 and Metal4
     - 1.630 ns, skew 0.181 ns, 4.60 mW
   * - top
     - builder's own
     - 2,189 buffers, setup +0.509 ns, 2,290 hold cells
   * - top
     - non-default rule on every level, trunks on Metal4 and Metal5
     - 2,189 buffers, setup +0.516 ns, 2,225 hold cells, router DRC 0 (kept)
   * - top
     - slew aim 0.15 ns
     - 2,651 buffers; no tap under the fanout limit left for the SRAM clock pins
   * - top
     - leaf buffers ``sg13g2_buf_4`` or ``_2``
     - 2,739 or 3,178 leaves against 1,776, setup +0.159 or +0.108 ns behind the tree
   * - top
     - cluster diameter 100 or 150 um
     - 3,150 or 2,310 leaves
   * - top
     - root buffer at the pin, tree built below it
     - the builder treated only the nets named to it: gated branches unbuilt, 5.2 ns slew
   * - top
     - the top's own sinks behind a buffer of their own
     - the builder built through it, latency 1.25 to 3.09 ns against 0.99 to 2.82 ns

The tile's slew aim of 0.15 ns saved 17% of its clock group but lengthened its insertion by
0.14 ns, which the top's registers must follow, and the other aims gave no steady gain. None
of the trials shortened the top's insertion, which follows the tile's, so the builder's own
clustering and sizing stay at both levels, with the non-default rule and upper layers on the
top's trunks.

Release 1.1
-----------

Release 1.1 is layout flow-15, recorded by ``make signoff`` with ``SIGNOFF_RECORD=1`` on a clean
checkout of commit 70549ac (35 minutes at 8 jobs): SIGNOFF PASS on the tile (28 checks) and the
top (30 checks), and every own script passed and failed on its spoiled input. It wrote
signoff.csv. The kit's whole DRC rule set then passed on both levels with no marker
(drc_full.txt). The release run on the release commit is in release_1.1.txt.

.. code-block:: text

   SIGNOFF PASS wfs_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS wfs: 30 passed; not applicable: frozen, rebuilt, faults, record

The figures of both releases, each from its own build (clock_1.0.txt, clock_1.1.txt,
repair_1.0.txt, repair_1.1.txt):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0 (flow-9)
     - 1.1 (flow-15)
   * - cells as placed, tile / top / in all
     - 23,642 / 50,887 / 145,455
     - 23,745 / 46,345 / 141,325
   * - repair buffers, tile / top
     - 2,991 / 10,485
     - 2,536 / 5,342
   * - scan enable tree, tile / top
     - (in the repair buffers)
     - 523 / 1,659
   * - tie cells, tile / top
     - 474 / 2,990
     - 468 / 1,716
   * - hold buffers and delay cells, tile / top
     - 42 / 2,131
     - 91 / 2,449
   * - clock tree buffers, tile / top
     - 692 / 2,248
     - 706 / 2,142
   * - other buffers and inverters, tile / top
     - 1,582 / 2,919
     - 1,588 / 3,115
   * - standard-cell area, tile / top
     - 423,773 / 1,121,321 um²
     - 425,787 / 1,079,212 um²
   * - utilization, tile / top
     - 68.8% / 63.1%
     - 69.1% / 61.6%
   * - setup, sign-off, tile / top
     - +0.758 / +0.277 ns
     - +0.784 / +0.333 ns
   * - hold, sign-off, tile / top
     - +0.070 / +0.092 ns
     - +0.067 / +0.098 ns
   * - flat timing, setup / hold
     - +0.317 / +0.091 ns
     - +0.357 / +0.090 ns
   * - clock insertion, top's registers, slow / typ / fast
     - 2.615 / 1.637 / 1.080 ns
     - 2.665 / 1.645 / 1.070 ns
   * - clock insertion, a tile alone, slow
     - 1.700 ns
     - 1.637 ns
   * - clock spread, all registers, slow / typ / fast
     - 0.377 / 0.241 / 0.176 ns
     - 0.423 / 0.259 / 0.171 ns
   * - clock power, typ, and its share
     - 68.0 mW, 37.0%
     - 65.7 mW, 36.2%
   * - full load, cells / total
     - 179.0 / 183.4 mW
     - 177.1 / 181.6 mW
   * - quarter load, cells / total
     - 63.7 / 66.6 mW (35.6% / 36.3%)
     - 63.6 / 66.5 mW (35.9% / 36.6%)
   * - idle, cells / total
     - 18.0 / 20.4 mW (10.0% / 11.1%)
     - 17.5 / 19.9 mW (9.9% / 11.0%)
   * - static IR drop, tile / top
     - 0.065% / 0.225%
     - 0.064% / 0.226%

The reasons where 1.1 is worse stand in the README. ``make scan-enable-figures`` (scan_enable.txt) times scan_en
from its pin to every scan enable pin at the slow corner, in mode ``shift``:

==========================  ================  ================
Figure                      1.0 (flow-9)      1.1 (flow-15)
==========================  ================  ================
tile, tree buffers          none of its own   523
tile, latest at a flop      1.778 ns          2.345 ns
tile, latest at a gate      1.473 ns          2.368 ns
top, tree buffers           none of its own   1,659
top, latest at a flop       1.875 ns          3.141 ns
top, latest at a gate       1.568 ns          3.059 ns
==========================  ================  ================

The tree built for the shift rate reaches its pins up to 1.3 ns later, inside the 24 ns that
mode ``shift`` leaves it after the 16 ns port budget. On scan_en sit 791 repair cells in a tile
and 4,751 at the top in release 1.0, against 523 + 214 and 1,659 + 536 tree and repair cells in
release 1.1.


Strict antenna check
--------------------

After the release, ``make antenna-strict`` ran the kit's antenna deck on release 1.1's merged
top GDS (commit 8340f88, flow-15) with each diode counted only from the layer that joins it:
no marker over the deck's 31 rules, in 22 minutes on one core (antenna_strict.txt). Its
spoiled input, one gate whose diode only Metal3 joins, passes the kit's deck and fails the
strict one on Ant.b_Metal2.


Spare cells: trials spare-1 and spare-2
---------------------------------------

Both trials add clusters of spare cells to both levels after the first global placement, on the
working tree after commit e6cfba3 (the plan's section Spare cells). The first placement of the
top with them tied the spare flops' reset pins to a net of 15 flops: the reset's buffer tree
from synthesis holds inverter pairs, and the step traced back through buffers alone. It now
traces through both, to the farthest net of the same polarity, and finds the core reset behind
its bypass multiplexer (975 flops).

Trial spare-1 routed both levels, but ``make spare-distance`` failed at the top: an
``elem_`` port buffer at the south end of the strip east of the tiles stood 613.2 um from its
nearest cluster. The step had taken the soft blockages that the macro placement leaves at both
ends of that strip for obstacles, so the strip's clusters stood only in its middle. Soft
blockages no longer count, and trial spare-2 gives the strip five clusters without a flop (the
strip is narrower than the flop). Its top then holds 39 clusters (6,263.3 um²) against 36
(5,947.6 um²). Trial spare-1 routed the top at 62.1%, trial spare-2 at 61.8%. The difference
between the two is mostly hold cells (2,558 against 1,980), not spares.

Trial spare-2 against release 1.1, with the excerpts in spare_2.txt:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1 (flow-15)
     - spare-2
   * - spare cells, tile / top
     - none
     - 180 / 502 (2,231.7 / 6,263.3 um²)
   * - standard-cell area, tile / top
     - 425,787 / 1,079,212 um²
     - 430,688 / 1,085,621 um²
   * - utilization, tile / top
     - 69.1% / 61.6%
     - 69.9% / 61.8%
   * - clock tree buffers, tile / top
     - 706 / 2,142
     - 760 / 2,178
   * - hold buffers and delay cells, tile / top
     - 91 / 2,449
     - 107 / 1,980
   * - setup, sign-off, tile / top
     - +0.784 / +0.333 ns
     - +0.749 / +0.508 ns
   * - hold, sign-off, tile / top
     - +0.067 / +0.098 ns
     - +0.076 / +0.071 ns
   * - largest distance to a cluster, tile / top
     -
     - 256.9 / 341.9 um

Both levels routed with no router violation, and the flow check, the floorplan check on the
final layouts, the scan shift through all 13 chains of the placed netlists and the equivalence
of both routed netlists with the RTL passed. Every spare cell stood where it was placed, at its
own size, after the tree, after routing and in the final layout, and every spare flop hung on a
leaf of the ``clk`` tree and on the core reset's tree (``rst_n`` in a tile).

The whole sign-off command passed on the tile (SIGNOFF PASS, 29 checks). At the top 30 checks
passed and ``record`` failed, because two figures left the tolerance of release 1.1's record:
setup slack +0.508 ns against +0.333 ns, and 2,927 excepted endpoints against 2,859. The 68 new
endpoints are two for each of the 34 spare flops, whose reset pins sit behind the bypass
multiplexer whose paths from ``test_mode`` are false; we did not trace them one by one. The
record is the release's, so this stands until the next release is recorded. Sign-off's power figure rose from 35.63 to
36.29 mW in the tile and from 193.89 to 197.57 mW at the top. ``make power``, flat timing and
the strict antenna check were not run on these layouts, and the revision cells ran only on a
scratch copy of the top's placement with 16 tie cells added by hand, since the RTL does not hold
them yet.

Hold cells at the top: trials hold-1 to hold-7
----------------------------------------------

Release 1.1 routed the top at 61.6%, and spare cells still had to fit under
the specification's 62%. The trials ran on release 1.1's flow (commit e6cfba3) without spares. The largest share that the flow adds is the top's
2,390 hold cells (26,824 um²). We sorted them by the endpoints behind each
cell on the rebuilt release layout: 1,204 cells (17,001 um²) stood on SRAM
inputs, 665 on scan shift paths, 211 on the element outputs, 88 behind input
ports and 222 on functional paths.

No SRAM had found the leaf of its address register, because those registers
sit behind clock gates, so every SRAM clock pin had taken the nearest leaf
tap. Its clock then arrived with its registers or after them, with a slew of
0.34 ns at the fast corner, which raises the SRAM's hold time to 0.54 ns.
Without hold cells the inputs missed hold by 0.16 to 0.93 ns, while they had
4.7 to 6.6 ns of setup. For example, behind the tree:

.. code-block:: text

   0.130    1.296 ^ u_coef_buffer.g_single.u_half0_high.u_macro/A_CLK
   0.540    1.831   library hold time
           -0.514   slack (VIOLATED)

Run hold-1 gave each SRAM clock pin a buffer of its own on the nearest branch
that clocks it early enough. Run hold-2 added the scan chains' order along
the leaves (see Scan). Run hold-3 kept the scan_en tree's nets as they were
from global routing on. There the repair had added 89 buffers to them (322 in
release 1.1) while the only limit that any of them broke was the fanout of
the few nets that carry a tile's diode. Run hold-3 then showed the top's mean
insertion at 3.067 ns at the slow corner against 2.665 ns, because the wires
to the SRAMs' buffers loaded the trunks. A buffer at each tap took it back to
2.772 ns with ``sg13g2_buf_16`` (hold-6) and to 2.719 ns with ``sg13g2_buf_4``
(hold-7, kept). Run hold-4 also held the scan_en nets behind the tree, and
hold-5 took the hold margin before routing to 0.05 ns. Neither saved area.

=========================  ===========  =========  =========  =========  ==========
Figure                     flow-15      hold-1     hold-2     hold-3     hold-7
=========================  ===========  =========  =========  =========  ==========
hold cells, top            2,390        1,108      563        566        636
hold cell area (um²)       26,824       10,348     5,893      5,930      5,692
on SRAM inputs             1,204        0          0          0          0
on scan shift paths        665          637        134        129        126
standard-cell area (um²)   1,079,212    1,064,387  1,058,648  1,057,949  1,062,834
utilization, routed        61.6%        61.1%      60.9%      60.9%      61.0%
flow setup, routed         +0.357 ns    +0.590 ns  +0.697 ns  +0.697 ns  +0.496 ns
flow hold, routed          +0.104 ns    +0.106 ns  +0.114 ns  +0.118 ns  +0.108 ns
sign-off setup             +0.333 ns    not run    +0.708 ns  not run    +0.467 ns
sign-off hold              +0.098 ns    not run    +0.102 ns  not run    +0.102 ns
flat setup / hold          +0.357 /     not run    +0.717 /   not run    +0.504 /
                           +0.090 ns               +0.090 ns             +0.090 ns
mean insertion, slow       2.665 ns     not run    3.067 ns   3.067 ns   2.719 ns
=========================  ===========  =========  =========  =========  ==========

Run hold-4 came to 556 hold cells and 1,060,103 um², hold-5 to 603 and
1,058,247 um², and hold-6 to 590 and 1,061,876 um².

On hold-7 sign-off's timing group passed (setup, hold, electrical,
parasitics, corners, constraints, exceptions, clocks, sdc), as did its
crossings, flat timing, the scan shift test (13 of 13 chains), the flow check
(no router violation) and the equivalence check of the routed netlist. The
rest of sign-off was not run. Between hold-3 and hold-7 the hold cells hardly
changed, and the cell area moved by the repair behind the tree, which pushes
setup well past its 0.1 ns aim once the SRAM read paths no longer bind
(+0.413 ns behind the tree against +0.076 ns). The repair cells other than
hold cells take 48,005 um² against 44,184 um² in release 1.1, and we have not
traced that further.
The spread of the registers' clock arrivals grew from 0.239 to 0.251 ns. The
tile is unchanged. Its 91 hold cells stand behind its input ports (90) and
on one shift path, so the chain order gains nothing there.

Trial metal-only ECO on release 1.2
-----------------------------------

``make eco-trial`` took release 1.2's routed top (run flow-16) and made, in metal only, the change
of ``eco/trial/rtl.patch``: the revision reads 0x02, and ``STATUS`` bit 5, ``UNDERRUN_SEEN``, is
set by the first underrun after reset and held until reset. The change is mapped in
``eco/trial/changes.tcl`` onto spare cluster 21, the nearest to both the sequencer's underrun
gate (128 um) and the register read logic (103 um): its flop holds the flag, its MUX2 feeds the
flop its own output once set, and its AOI21 and an inverter OR the flag, under the ``STATUS``
decode, into bit 5 of the other registers ahead of the read gate. Bits 0 and 1 of the revision
move to their other tie cells. The stage moved 17 pins and rerouted 14 nets, with no cell added,
removed, moved or resized, no router DRC and no antenna fault, in 9 s (1 min 8 s with the
patched synthesis and the GDS merge). Setup and hold stayed at +0.296 and +0.114 ns in the flow
and at +0.306 and +0.094 ns at sign-off. The new read path has +1.612 ns of setup, the path from
the flag +0.302 ns, and the flag's hold loop +0.215 ns of hold.

The trial's own configuration (``signoff/wfs_eco_trial.toml``) ran group by group, each in its
own folder. The logic group passed, with ``frozen`` at 11 of 11 against release 1.2's final DEF
and equivalence proved against the patched RTL's netlist. Timing, DRC and LVS passed. In the
layout group placement, grid, antenna, routing and macros passed, and power and IR drop could
not run: both take the locked bench's workload, which fails on the trial's netlist at the
``ID`` read. That failure is the proof that the bench sees the change. On the trial RTL every
one of its ten runs fails at an ``ID`` read (0x57460402 against 0x57460401). The directed test
of the new bit (``make eco-trial-test``, 277 checks) passes on the trial RTL and fails on the
released RTL at the ``ID`` and ``UNDERRUN_SEEN`` checks alone. The lines are in eco_trial.txt.
``frozen`` counts two cells as removed, although placement and base layers show no change. They
are most likely the two revision ties that the change leaves without any net; the report does not
name them.

Release 1.2: flow-16
--------------------

Run flow-16 (commit 64b7465, whose layout inputs no later commit changes) is release 1.1's flow with
the revision cells, the SRAMs' early clocks, the chain order along the leaves, ``scan_en``'s nets
held at global routing and the spare cells. It routed both levels with no router violation, the
tile at 69.8% and the top at 61.4%. Sign-off's timing group passed on both (tile +0.877 / +0.075
ns, top +0.306 / +0.094 ns).

The first ``make signoff`` with ``SIGNOFF_RECORD=1`` on it failed in four places, none of them in
the layout:

- The tile's bench did not build. It runs through the top's RTL, whose new module
  ``wfs_revision`` the tile's file list lacked, so the sign-off command found the module by name
  but not the kit cells it instantiates, and bench, coverage, mutants, gate simulation, power and
  IR drop failed; the top's ``levels`` failed with it. The list now names the module.
- Power and flat timing stopped on 953 drivers without parasitics: the open outputs of the spare
  cells and of the unread revision ties, which have no wire. Both now count drivers that reach no
  load apart, and a SPEF with one net's section removed still gives one missing driver.
- The clock figures stopped on the same drivers, and then on the SRAMs' clock spread (1.045 to
  2.652 ns at slow), which the sanity bound of the register groups (1.5 ns) refused; the SRAMs now
  join the tree at different levels on purpose.
- The ECO stage's undriven spoiled input took the first tie cell, now a revision cell whose move
  also double-drives a net, and the stage refused it with the other message.

The strict antenna check of that run found no marker over 31 rules on the top's GDS, and every
other own check passed. ``signoff run --record`` then passed on the tile (28 checks) and on the
top (30 checks), and ``runs/signoff.csv`` holds those figures. The release run is in
release_1.2.txt.

Release 1.1 against release 1.2, each from its own layout:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1 (flow-15)
     - 1.2 (flow-16)
   * - cells as placed, tile / top / in all
     - 23,745 / 46,345 / 141,325
     - 23,827 / 45,061 / 140,369
   * - spare cells, tile / top
     - none
     - 180 / 502 (2,232 / 6,263 um²)
   * - revision cells, top
     - none
     - 16
   * - repair buffers, tile / top
     - 2,536 / 5,342
     - 2,375 / 5,471
   * - scan enable tree, tile / top
     - 523 / 1,659
     - 523 / 1,659
   * - tie cells, tile / top
     - 468 / 1,716
     - 476 / 1,713
   * - hold buffers and delay cells, tile / top
     - 91 / 2,449
     - 107 / 748
   * - clock tree buffers, tile / top
     - 706 / 2,142
     - 760 / 2,315
   * - other buffers and inverters, tile / top
     - 1,588 / 3,115
     - 1,597 / 2,860
   * - standard-cell area, tile / top
     - 425,787 / 1,079,212 um²
     - 430,136 / 1,071,857 um²
   * - utilization, tile / top
     - 69.1% / 61.6%
     - 69.8% / 61.4%
   * - setup, sign-off, tile / top
     - +0.784 / +0.333 ns
     - +0.877 / +0.306 ns
   * - hold, sign-off, tile / top
     - +0.067 / +0.098 ns
     - +0.075 / +0.094 ns
   * - flat timing, setup / hold
     - +0.357 / +0.090 ns
     - +0.296 / +0.080 ns
   * - clock insertion, top's registers, slow / typ / fast
     - 2.665 / 1.645 / 1.070 ns
     - 2.499 / 1.554 / 1.019 ns
   * - clock insertion, a tile alone, slow
     - 1.637 ns
     - 1.502 ns
   * - clock spread, all registers, slow / typ / fast
     - 0.423 / 0.259 / 0.171 ns
     - 0.372 / 0.235 / 0.159 ns
   * - clock power, typ, and its share
     - 65.7 mW, 36.2%
     - 69.4 mW, 37.1%
   * - full load, cells / total
     - 177.1 / 181.6 mW
     - 182.3 / 186.8 mW
   * - quarter load, cells / total
     - 63.6 / 66.5 mW (35.9% / 36.6%)
     - 66.8 / 69.7 mW (36.6% / 37.3%)
   * - idle, cells / total
     - 17.5 / 19.9 mW (9.9% / 11.0%)
     - 19.9 / 22.3 mW (10.9% / 11.9%)
   * - static IR drop, tile / top
     - 0.064% / 0.226%
     - 0.072% / 0.230%

Where 1.2 is worse:

- Power. Full load rose by 5.2 mW and idle by 2.4 mW, most of it in the clock network
  (+3.7 mW). The tile's tree has 54 more buffers and the top's 173 more: the SRAMs' own clock
  buffers and the feeds at their taps, and the leaves of the 74 spare flops, which hang
  ungated on the clock. The idle and quarter ratios rose by 1.0 and 0.7 points, inside the
  specification's 15% and 40%, and IR drop by 0.008 and 0.004 points with the power.
- The tile holds 82 more cells and 0.7 points more utilization: its 180 spare cells (0.36
  points) and the tree's 54 buffers, less 161 repair buffers that global routing no longer
  adds on ``scan_en``.
- The top's setup slack at sign-off is 27 ps lower and its hold 4 ps lower, flat setup 61 ps
  and flat hold 10 ps lower. Both releases end above the repair's 0.1 ns aim, and the
  differences follow the new placement and tree; we did not trace them path by path.
- The top's repair buffers rose by 129. With the SRAMs clocked early their read paths gained
  1.2 to 2.2 ns, and the repair behind the tree now ends well past its setup aim (+0.41 ns
  on the paths that it can change and +0.26 ns overall, against +0.08 ns in flow-15; an
  earlier version of this line gave trial hold-7's figure for flow-16's). Traced for
  release 1.3: one SRAM read binds, whose clock found no early branch (runs.rst, Release 1.3).
- The routed wire length at the top rose from 3.65 to 4.21 m (sign-off's figure). Traced for
  release 1.3: the scan reorder after the tree took 0.55 m of it (runs.rst, Release 1.3).

The README gives the reasons where 1.2 is worse.
