# DEF and netlist of a saved stage, for the tools that read no database of this one
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
write_verilog $::env(STAGE_NETLIST)
