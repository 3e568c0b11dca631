# Timing repair behind the clock tree, for both levels

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup and hold at the slow and fast corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
