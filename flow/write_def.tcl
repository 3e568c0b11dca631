# DEF and netlist of a saved stage, for the tools that read no database of this one
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)

# the netlist leaves out cells without logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
