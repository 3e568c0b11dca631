# Winnipeg-WFS top level after the trial metal-only ECO (make eco-trial), 167 MHz
# grade (core clock 6.0 ns)
#
# The design file is written by make from design_167mhz.json, with the RTL
# named by its patched copy. The layout, the frozen settings and the design's
# exceptions are those of the 150 MHz grade's configuration.
name = "wfs-eco_$eco-167mhz"
include = "signoff/wfs_167mhz.limits.toml"
design = "build/eco/$eco/design_167mhz.json"

[vars]
eco = "trial"

[files]
synth = "build/eco/$eco/synth/wfs.v"
def = "build/wfs/eco/$eco/final.def"
gds = "build/wfs/eco/$eco/final.gds"

# The ECO changes wiring alone: cells, fill, pins and outline stay as the
# release left them. The check's layers are those that must not change. A
# new Via1 changes Metal1 where it lands on a pin, so the ECO may change
# Metal1 to Metal5 and the vias between them, and the supply layers above
# stay as they are. The spare flops were on the clock tree from the start.
[frozen]
start = "build/wfs/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# The kit's extra DRC rules are left out, as in the level's own working
# configuration, for a block of over 10,000 cells.
[decks]
extra_rules = false

# the constraints take the core clock's period from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/wfs_func.sdc"]
vars = { CORE_PERIOD = "6.0" }

[[mode]]
name = "shift"
sdc = ["constraints/wfs_shift.sdc"]
vars = { CORE_PERIOD = "6.0" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "wfs_tile"
lef = "build/wfs_tile/views/wfs_tile.lef"
gds = "build/wfs_tile/final.gds"
lib = { slow = "build/wfs_tile/views/wfs_tile_slow.lib", typical = "build/wfs_tile/views/wfs_tile_typ.lib", fast = "build/wfs_tile/views/wfs_tile_fast.lib" }
report = "build/signoff/wfs_tile_167mhz/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement: chains 0 to 3 on clk, chain 4 on pclk"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits 1:0 are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted at once and released through a two-flop synchronizer in each domain that it reaches"

# presetn's assertion also crosses, inside pclk, from the APB side that it
# clears at once to the request that it leaves alone: a reset-domain crossing,
# which the check does not judge, so its scheme stands in the reason.
[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asserted at once and released through a two-flop synchronizer on pclk; it clears the APB side of the bridge at once, so the decision to take a transfer may change between pclk edges, and the request is the only register that presetn leaves alone to take that decision: the holding registers load at every pclk edge while the request is low and stop at the edge that raises it, so a cut transfer is taken whole or not at all (tests/presetn_cut_tb.sv)"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode passes both resets past their synchronizers, and the tester holds them released while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request", "u_bridge.ack"]
reason = "four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_address", "u_bridge.hold_write_data", "u_bridge.hold_write", "u_bridge.result_read_data", "u_bridge.result_error"]
reason = "held words of the APB bridge, each loaded on the other side only behind the synchronized handshake: the address, write data and direction stand from the pclk edge that raises the request until it falls, after the acknowledge; the read data and error from the clk edge that raises the acknowledge until the next transfer"
