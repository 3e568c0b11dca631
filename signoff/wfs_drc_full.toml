# The kit's whole DRC rule set, extra rules included, on the final layout of
# the top level. It is run alone (--only drc), since the extra rules take over an
# hour on one core; the working configuration leaves them out.
name = "wfs-drc_full"
include = "signoff/wfs.limits.toml"
design = "design.json"

# the layout judged: final, or placed while the flow stops there (-D stage=placed)
[vars]
stage = "final"

[files]
synth = "build/wfs/synth/wfs.v"
def = "build/wfs/$stage.def"
gds = "build/wfs/final.gds"

[decks]
extra_rules = true

[[mode]]
name = "func"
sdc = ["constraints/wfs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wfs_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The tile's views are its own run's abstract.
[[macro]]
name = "wfs_tile"
lef = "build/wfs_tile/views/wfs_tile.lef"
gds = "build/wfs_tile/final.gds"
lib = { slow = "build/wfs_tile/views/wfs_tile_slow.lib", typical = "build/wfs_tile/views/wfs_tile_typ.lib", fast = "build/wfs_tile/views/wfs_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement: chains 0 to 3 on clk, chain 4 on pclk"

# APB addresses words: the byte address bits are ignored.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register is a 32-bit word, so the byte address bits 1:0 are ignored"

# asynchronous inputs and crossings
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
