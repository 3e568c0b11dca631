# Spoiled ECO description: a tie cell's output leaves its loads for a net of
# its own, so they are left without a driver, which the metal-only stage must
# refuse before it routes.
set tie ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo" && ![string match spare_* [$inst getName]]
      && ![string match *u_revision* [$inst getName]]} {
    set tie [$inst getName]
    break
  }
}
reconnect $tie L_LO [new_net eco_bad_undriven]
