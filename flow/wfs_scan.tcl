# Top-level scan: chains 0 to 3 on the clk flops, chain 4 on the pclk flops,
# stitched by location. Each runs east along the north half of its band and
# back along the south half, so that it starts and ends near the west edge.
source [file join [file dirname [info script]] scan_chains.tcl]

stitch_scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
  {clk scan_in[2] scan_out[2]}
  {clk scan_in[3] scan_out[3]}
  {pclk scan_in[4] scan_out[4]}
} 30000 1
source [file join [file dirname [info script]] spare_cells.tcl]
