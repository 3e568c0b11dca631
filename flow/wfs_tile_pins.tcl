# Element tile pins: inputs and scan_out on the west edge, element outputs
# on the east edge, all on Metal3

# The scan outputs run to the top's scan ports on its west edge, 1.6 mm
# away. Left on the east edge with the other outputs, they crossed the
# tile and then the whole top, and missed the port budget in func mode.
set_io_pin_constraint -pin_names [concat [all_inputs] [get_ports scan_out*]] -region left:*

# The element outputs stand six tracks (2.52 um) apart in bit order, centred
# on the east edge. Packed at the least pitch near a corner, the top's port
# buffers beside them crowd the narrow strip east of the tiles, and its
# upright wires overflow there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set east [expr {[$die xMax] / double($dbu)}]
set names {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend names "out_data\[$bit\]"
}
lappend names out_valid out_first
set pitch 2.52
set span [expr {([llength $names] - 1) * $pitch}]
set y [expr {round(([$die dy] / double($dbu) - $span) / 2 / 0.42) * 0.42}]
foreach name $names {
  place_pin -pin_name $name -layer Metal3 -location [list $east $y] -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
