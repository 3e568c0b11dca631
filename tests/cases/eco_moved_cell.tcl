# Spoiled ECO description: one logic cell moves by ten sites, which the
# metal-only stage must refuse.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [[$inst getMaster] getName] eq "sg13g2_inv_1"} {
    break
  }
}
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 4800}] $y
