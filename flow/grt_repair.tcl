# Timing repair after global routing, for both levels

# Setup repair aims at GRT_SETUP_SLACK_MARGIN rather than the flow's setup
# margin: wires estimated on global routes read slower here than the
# extracted ones that sign-off reads, so repairing to the full margin only
# adds cells.
if {[info exists ::env(GRT_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
  utl::info FLW 23 "setup repair after global routing aims at $::env(SETUP_SLACK_MARGIN) ns"
}

# Hold repair pads only the ends that miss the margin. The plain repair also
# pads ends that meet it narrowly, as a guard band for coupling: 411 tile
# output ports at the top in run flow-20, which held by 0.11 ns before and
# by 0.22 ns at sign-off. The options come from HOLD_REPAIR_TCL.
source $::env(HOLD_REPAIR_TCL)
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args {*}[hold_repair_options]
  }
}
