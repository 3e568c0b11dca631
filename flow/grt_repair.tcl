# Timing repair after global routing, for both levels

# Setup repair aims at GRT_SETUP_SLACK_MARGIN rather than the flow's setup
# margin: wires estimated on global routes read slower here than the
# extracted ones that sign-off reads, so repairing to the full margin only
# adds cells.
if {[info exists ::env(GRT_SETUP_SLACK_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(GRT_SETUP_SLACK_MARGIN)
  utl::info FLW 23 "setup repair after global routing aims at $::env(SETUP_SLACK_MARGIN) ns"
}

# The repair's finishing pass takes nothing off the worst end here: at the
# top it inserted 323 of 328 buffers for one end still 0.037 ns short of an
# aim that lies 0.1 ns below the limit (run flow-27), on a path that detailed
# routing gives 0.15 ns or more. Without it that repair took 36 cells fewer
# than it removed (run flow-28).
set ::env(SKIP_LAST_GASP) 1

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

# Design repair runs only where global routes break a limit. With every
# slew, capacitance and fanout limit met it still split about a third of the
# nets of 7 and 8 loads, 400 to 600 buffers in a tile. Setup repair then
# buffers some of those paths itself, and the tile comes to 24,042 cells
# against 24,279 with the split (runs flow-29 and flow-30).
if {[info commands ::flow_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::flow_repair_design_helper
  proc ::repair_design_helper {} {
    set broken [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                      + [sta::max_fanout_violation_count]}]
    if {$broken == 0} {
      utl::info FLW 25 "design repair after global routing left out: no slew, capacitance or fanout limit broken"
      return
    }
    utl::info FLW 26 "design repair after global routing: $broken limits broken"
    ::flow_repair_design_helper
  }
}
