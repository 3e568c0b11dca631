# Spoiled ECO description: a tie cell leaves its loads for the net of
# another, so they are left without a driver, which the metal-only stage
# must refuse before it routes.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    lappend ties [$inst getName]
  }
}
reconnect [lindex $ties 0] L_LO [output_net [lindex $ties end]]
