# Element tile scan: two chains of the clk flops, stitched by location
source [file join [file dirname [info script]] scan_chains.tcl]

stitch_scan_chains {
  {clk scan_in[0] scan_out[0]}
  {clk scan_in[1] scan_out[1]}
} 30000 0
source [file join [file dirname [info script]] spare_cells.tcl]
