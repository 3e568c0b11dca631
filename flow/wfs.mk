# Winnipeg-WFS top level: settings of the layout flow, by stage
ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TILE_VIEWS := $(ROOT)/build/wfs_tile/views

export DESIGN_NAME = wfs
export DESIGN_NICKNAME = wfs
export PLATFORM = ihp-sg13g2

# synthesis (the netlist comes from the project's own step)
export SYNTH_NETLIST_FILES = $(ROOT)/build/wfs/synth/wfs.v
export SDC_FILE = $(ROOT)/constraints/wfs_func.sdc
export FLOW_SCAN_FREE = 1

# macros: the SRAMs and the placed tile's abstract
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(TILE_VIEWS)/wfs_tile.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/wfs_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/wfs_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE_VIEWS)/wfs_tile_typ.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(ROOT)/build/wfs_tile/final.gds

# corners, with parasitics scaled per corner as sign-off reads them
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(ROOT)/flow/set_rc.tcl
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# floorplan
#
# The four tiles (1,602.24 x 393.12 um each) stack on the east side with
# 22.68 um (6 row) channels, which sets the core height: 434 rows, 1,640.52 um.
# The rest of the core holds the top's own cells with every flop at scan flop
# area and 17.5% growth, and the 14 SRAMs, at 62%:
#
#   synthesized (own cells)            768,339 um2, 11,281 flops
#   flops at 63.504 um2 (+14.515)      932,085 um2
#   with 17.5% growth                1,095,200 um2
#   SRAMs, 14 x 49,489 um2             692,839 um2
#   core without the tiles at 62%    2,883,934 um2
#
# The routed top came to 62.0% with this allowance (run flow-3), so when the
# tile gave up 121.44 um of width the core lost the same: 3,288.96 x
# 1,640.52 um, with the top's own area unchanged. The die adds 10 sites and
# two rows on each side.
export DIE_AREA = 0 0 3298.56 1655.64
export CORE_AREA = 4.8 7.56 3293.76 1648.08
export MAKE_TRACKS = $(ROOT)/flow/tracks.tcl
export PRE_FLOORPLAN_TCL = $(ROOT)/flow/revision_ties.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/wfs_macros.tcl
export MACRO_PLACE_HALO = 40 40
export PDN_TCL = $(ROOT)/flow/wfs_pdn.tcl

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(ROOT)/flow/wfs_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/wfs_scan.tcl
# Spare cells for metal fixes, placed with the scan hook: a cluster in each
# 360 um grid cell of the free core and in each 240 um one of the control
# column, where most control fixes land. No cell may stand farther than the
# reach from a cluster, the wire that the slowest spare gate drives in 1 ns
# at the slow corner.
export SPARE_CELLS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 \
  sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_sdfrbpq_1
export SPARE_PITCH = 360 360
export SPARE_DENSE = 0 0 716.64 1640.52 240 240
export SPARE_CLOCK = clk
export SPARE_REACH = 380
export PRE_RESIZE_TCL = $(ROOT)/flow/pre_resize.tcl
export POST_RESIZE_TCL = $(ROOT)/flow/share_ties.tcl

# clock tree
#
# Leaf clusters keep to the kit's fanout limit of 8, and the tree aims at a
# slew of 0.14 ns at the register clock pins, which took the top's own tree
# from 13.5 to 10.5 mW at full load for about 400 cells more (runs flow-26
# and flow-29). The tree reaches each tile's clock pin early by the
# insertion delay in the tile's timing view.
# The SRAM clock pins leave the clock net while the tree is built. After it,
# each gets a buffer of its own and joins a branch early enough for hold at
# its inputs (flow/wfs_post_cts.tcl), and the scan chains are ordered again
# along the leaves (flow/scan_reorder.tcl).
# Timing repair runs in the hook, once the constraints are read again
# against the built tree. Setup repair aims 0.1 ns beyond the limit. It aimed
# 0.2 ns beyond while the flow took nominal parasitics, which read 0.15 ns
# better than sign-off's on the SRAM read paths. The flow now scales them as
# sign-off does, and on the same placement the wider margin cost about 1,200
# repair and 750 hold cells more, which put the top over its 62% (runs
# flow-10 and flow-11). The hold margin of 0.1 ns is that of the SRAM
# inputs, whose early clocks now meet it without hold cells.
#
# Every level of the tree above the leaves takes the builder's non-default
# rule (double width and spacing), and global routing keeps those nets on
# Metal4 and Metal5 (flow/wfs_route.tcl): the trunks run 1.7 mm to the tiles
# and across the lane quad, clear of the crowded lower layers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -apply_ndr full
export CTS_MAX_SKEW = 0.2
export CTS_MAX_SLEW = 0.14
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(ROOT)/flow/wfs_cts.tcl
export POST_CTS_TCL = $(ROOT)/flow/wfs_post_cts.tcl
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN = 0.1

# routing: signals on Metal2 to Metal5, supply pins on TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/wfs_route.tcl
# Repair after global routing aims 0.1 ns short of the limit. Global
# routes read the worst paths 0.15 to 0.45 ns slower than extraction does
# (run flow-20), and repair to the full margin there added 798 buffers on
# 388 decode nets of the lanes for 0.56 ns that detailed routing gives back.
export GRT_SETUP_SLACK_MARGIN = -0.1

# hold repair once more on the routed layout, with extracted wires
export POST_DETAIL_ROUTE_TCL = $(ROOT)/flow/wfs_eco.tcl
export ECO_HOLD_MARGIN = 0.07

# fill cells alone: the kit's decap cells break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
