# Top-level pins by interface. West edge, north to south: APB, the stream
# and strobe, clocks and resets, scan. East edge: each tile's elem_data bits
# beside it, with elem_valid and elem_first beside tile 0.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set ::die_height [expr {[$die dy] / double($dbu)}]

# a stretch of the west edge, as shares of its height
proc west {share_low share_high} {
  return [format "left:%.2f-%.2f" [expr {$share_low * $::die_height}] [expr {$share_high * $::die_height}]]
}

# west edge
set_io_pin_constraint -region [west 0.56 0.96] -pin_names [get_ports {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set_io_pin_constraint -region [west 0.32 0.52] -pin_names [get_ports {coef_valid coef_last coef_data* coef_ready epoch_strobe}]
set_io_pin_constraint -region [west 0.26 0.29] -pin_names [get_ports {clk rst_n}]
set_io_pin_constraint -region [west 0.04 0.22] -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}]

# east edge, beside the tiles
foreach t {0 1 2 3} {
  set box [[$block findInst u_tile$t] getBBox]
  set region [format "right:%.2f-%.2f" [expr {[$box yMin] / double($dbu) + 5}] [expr {[$box yMax] / double($dbu) - 5}]]
  set low [expr {32 * $t}]
  set names {}
  for {set bit $low} {$bit < $low + 32} {incr bit} {
    lappend names "elem_data\[$bit\]"
  }
  if {$t == 0} {
    lappend names elem_valid elem_first
  }
  set_io_pin_constraint -region $region -pin_names [get_ports $names]
}

# The pins stand where release 1.0 placed them within these stretches, since
# the chip's floorplan is drawn against that abstract. Placed afresh, 145 of
# them moved once the netlist changed.
source [file join [file dirname [info script]] wfs_pin_positions.tcl]
