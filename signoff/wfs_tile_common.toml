# Element tile, hardened and placed four times in the top: what both speed
# grades judge alike, the layout, its macros and the design's exceptions. Each
# grade's configuration adds its limits, its design file and its modes.

# the layout judged: final, or placed while the flow stops there (-D stage=placed)
[vars]
stage = "final"

[files]
synth = "build/wfs_tile/synth/wfs_tile.v"
def = "build/wfs_tile/$stage.def"
gds = "build/wfs_tile/final.gds"

# The kit's extra DRC rules run on one core and take over an hour at this
# size. A release leaves them out for a block of over 10,000 cells, so the
# working runs do the same.
[decks]
extra_rules = false

# The bench is the top's, whose memories are this kit's SRAM.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Port budgets of the tile, derived from the top. A spine register beside the
# west edge drives each smp_, wgt_ and ctl_ input: about 0.5 ns of clock to
# output at the slow corner with derate, up to 0.5 ns of wire and buffer to the
# pin, and 0.5 ns for the spread between the top's clock at the spine and the
# tile's mean arrival, 1.5 ns in all. The output registers drive the top's
# elem_ ports, whose budget is 2.4 ns, over a short wire and the port buffer
# (0.3 ns) with the same allowance for the clock (0.3 ns): 3.0 ns. scan_out
# leaves west for the top's scan_out port (3.3 ns) across 1.7 mm of the top
# (1.0 ns), with the same 0.3 ns for the clock: 4.6 ns. rst_n and scan_en
# keep the 3.3 ns of a port with no named budget.
[[timing.port]]
name = ["smp_*", "wgt_*", "ctl_*"]
modes = ["func"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["out_valid", "out_first", "out_data"]
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into two chains after global placement"
