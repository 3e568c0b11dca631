# Revision tie cells, ahead of the floorplan's tie repair
#
# Each bit of the revision in ID keeps its own tie-high and tie-low cell, so
# that a metal change can move the bit from one to the other. The tie repair
# would give the reader a new cell and drop the unread one, so both cells and
# their nets are held.
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  if {[string match {u_regs.u_revision.g_bit*} [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] != 16} {
  error "[llength $cells] tie cells of the revision, 16 expected"
}

foreach inst $cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
}
utl::info FLW 50 "Revision: [llength $cells] tie cells held."
