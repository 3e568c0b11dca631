# Abstract of a final layout for the level above
read_db $::env(STAGE_ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
