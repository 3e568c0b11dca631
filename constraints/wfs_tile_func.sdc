# Element tile, functional mode

# core clock, its period by speed grade
source constraints/core_period.sdc
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The flow leaves scan_en free (FLOW_SCAN_FREE) so that the shift paths get
# hold repair together with the functional ones. Its own transition is then
# timed as below, at the rate at which it switches.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # scan held off: flops take their functional input, gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

set tile_mode func
source constraints/wfs_tile_ports.sdc

# scan_en in the flow: it switches only in test, on an edge of the tester's
# 40 ns shift clock, six periods of clk. Its transition is timed as the shift
# mode times it: the shift port budget of 16 ns, captured six clk periods
# (40 ns) after launch, and hold at the launch edge as before. The shift mode
# (wfs_tile_shift.sdc) leaves scan_en free and times the same transition at
# its 40 ns period with the same 16 ns, and sign-off reads that mode, so this
# multicycle path asks nothing that sign-off does not check.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_input_delay {*}$outside -max 16.0 [get_ports scan_en]
  set_multicycle_path -setup 6 -from [get_ports scan_en]
  # hold stays at the launch edge, as in the shift mode
  set_multicycle_path -hold 5 -from [get_ports scan_en]
}
