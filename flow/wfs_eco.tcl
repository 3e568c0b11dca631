# Top level behind detailed routing: hold repair on the extracted layout
#
# Repair before routing times wires by estimate. On the short paths from
# the scan_in ports to the first flop of each chain, the estimate read the
# input buffer 0.09 ns slower than extraction does, so a path repaired to
# 0.1 ns of hold at global routing came to 0.01 ns at sign-off. Hold is
# therefore repaired once more here, against the extracted wires at both
# corners, and only the nets that the repair touched are routed again.
source [file join [file dirname [info script]] read_extracted.tcl]
set block [ord::get_db_block]

read_extracted $::env(RESULTS_DIR)/5_2_eco.spef

# Port budgets count from the register nearest the tree's mean arrival, which
# is found again on the routed tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_worst_slack -max

# cells before the repair: master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Only the ends that miss the margin are padded (repair_hold_misses, from
# HOLD_REPAIR_TCL). A plain repair also padded 256 ends that met it, for
# coupling, 198 cells in release 1.2, which sign-off needs none of.
source $::env(HOLD_REPAIR_TCL)
global_route -start_incremental
if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
  repair_hold_misses $::env(ECO_HOLD_MARGIN)
}
detailed_placement
check_placement -verbose

# The wires of every net on a new, resized or moved cell are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 30 "Hold repair on the routed layout: [dict size $touched] nets to route again."
global_route -end_incremental
detailed_route {*}$::all_args
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}

read_extracted $::env(RESULTS_DIR)/5_2_eco.spef
report_worst_slack -min
report_worst_slack -max
