Runs
====

Every figure comes from the flow at full size (LANES = 4) at the commit named, at the slow corner
unless stated. Utilization counts placed standard cells and macros over the core, with the tile
outlines taken out of the top's core.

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
   * - place-1
     - wfs_tile
     - placement
     - +0.292
     - 0
     - not timed
     - n/a
     - n/a
     - 60.4%
   * - place-1
     - wfs
     - placement
     - +0.135
     - 0
     - not timed
     - n/a
     - n/a
     - 59.0%
   * - flow-3
     - wfs_tile
     - GDS
     - +0.575 (sign-off +0.549)
     - 0
     - +0.065 (sign-off +0.064)
     - 0
     - 0
     - 62.6%
   * - flow-3
     - wfs
     - GDS
     - +0.249 (sign-off +0.164)
     - 0
     - +0.062 (sign-off +0.060)
     - 0
     - 0
     - 62.0%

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
