# Netlist of a final layout for hand-off and flat timing
#
# Antenna diodes stay in, since their pins load the nets that the SPEF
# describes. Fill and decap cells have no logic and are left out.
read_db $::env(STAGE_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
