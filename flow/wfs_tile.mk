# Element tile: settings of the layout flow, by stage
ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = wfs_tile
export DESIGN_NICKNAME = wfs_tile
export PLATFORM = ihp-sg13g2

# synthesis (the netlist comes from the project's own step)
export SYNTH_NETLIST_FILES = $(ROOT)/build/wfs_tile/synth/wfs_tile.v
export SDC_FILE = $(ROOT)/constraints/wfs_tile_func.sdc
export FLOW_SCAN_FREE = 1

# corners, with parasitics scaled per corner as sign-off reads them
export CORNERS = slow fast
export LAYER_PARASITICS_FILE = $(ROOT)/flow/set_rc.tcl
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1

# floorplan
#
# The tile is one of four stacked along the top's east edge, so its die is a
# quarter of the top's core height (1,640.52 um) less three channels of
# 22.68 um (6 rows), 393.12 um, and its core 102 rows of 3.78 um, 385.56 um. Its
# width was first sized from synthesis, with every flop at scan flop area and
# 17.5% growth at 68%, which left the routed tile at 62.6% (run flow-3): the
# tree, repair and hold cells took less than the allowance. The width now
# comes from that routed cell area:
#
#   routed cells (flow-3)              414,594 um2
#   core at 67.5%                      614,213 um2
#   core width at 385.56 um          1,597.44 um (3,328 sites)
#
# The die adds 5 sites and one row on each side for the ends of the grid.
export DIE_AREA = 0 0 1602.24 393.12
export CORE_AREA = 2.4 3.78 1599.84 389.34
export MAKE_TRACKS = $(ROOT)/flow/tracks.tcl
export POST_FLOORPLAN_TCL = $(ROOT)/flow/scan_replace.tcl
export PDN_TCL = $(ROOT)/flow/wfs_tile_pdn.tcl

# placement
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_IO_PLACEMENT_TCL = $(ROOT)/flow/wfs_tile_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT)/flow/wfs_tile_scan.tcl
# Spare cells for metal fixes, placed with the scan hook, two rows of five
# clusters, with more XOR and AOI cells for the datapath
export SPARE_CELLS = sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
  sg13g2_a22oi_1 sg13g2_xor2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_mux2_1 sg13g2_inv_1 sg13g2_inv_1 \
  sg13g2_buf_1 sg13g2_sdfrbpq_1
export SPARE_PITCH = 320 193
export SPARE_CLOCK = clk
export SPARE_REACH = 380
export PRE_RESIZE_TCL = $(ROOT)/flow/pre_resize.tcl
# the weight bus from its register to the 33 loads of each bit across the lanes
export BUS_TREES = weight_data
export POST_RESIZE_TCL = $(ROOT)/flow/share_ties.tcl

# clock tree
#
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take
# at most 8 sinks. The tree aims at a slew of 0.15 ns at the register clock
# pins (slow corner). The builder's own aim of 84 ps put an sg13g2_buf_8 over
# most clusters of seven flops, and the leaves alone drew 4.2 of the tree's
# 7.5 mW at full load. With the slower aim, inverters of strength 2 and 4
# drive the same clusters: the tree draws 5.4 mW against 7.6 mW, with 917
# cells against 762 and a spread of 0.23 ns against 0.19 ns at the slow
# corner (runs flow-29 and flow-26). Aims of 0.13, 0.14 and 0.17 ns drew 6.3
# to 7.3 mW on the same placement, where the builder kept buffers.
#
# The tree's own step does no timing repair: the hook reads the constraints
# again once the tree stands, so that port budgets count from its mean
# arrival, and then repairs setup and hold at both corners.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8
export CTS_MAX_SKEW = 0.15
export CTS_MAX_SLEW = 0.15
export PRE_CTS_TCL = $(ROOT)/flow/cts_aims.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(ROOT)/flow/post_cts.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
# Setup repair after global routing stops 0.2 ns short of the limit. At
# 6.0 ns the global routes read 0.35 ns short before that repair, which
# then spent 1.1 points of utilization to aim 0.05 ns beyond, and the
# extracted layout came out 0.36 ns clear (run flow-17, 71.2%, over the
# plan's band). Stopping at -0.2 ns gave 70.1% and 0.31 ns at sign-off.
export GRT_SETUP_SLACK_MARGIN = -0.2

# routing: signals on Metal2 to Metal4, supply pins on Metal5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export PRE_GLOBAL_ROUTE_TCL = $(ROOT)/flow/wfs_tile_route.tcl

# fill cells alone: the kit's decap cells break the Metal1 spacing rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
