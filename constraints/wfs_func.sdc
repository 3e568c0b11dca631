# Winnipeg-WFS top level, functional mode

# core and APB clocks, the core clock's period by speed grade
source constraints/core_period.sdc
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# The flow leaves scan_en and test_mode free (FLOW_SCAN_FREE): scan_en so that
# the shift paths get hold repair together with the functional ones, and
# test_mode so that both legs of every reset multiplexer are timed. Their own
# transitions are then timed as below.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # scan held off: flops take their functional input, gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # resets pass their synchronizers, as in operation
  set_case_analysis 0 [get_ports test_mode]
}

set top_mode func
source constraints/wfs_ports.sdc

# scan_en in the flow: it switches only in test, on an edge of the tester's
# 40 ns shift clock, six periods of clk. Its transition is timed as the shift
# mode times it: the shift port budget of 16 ns, captured six clk periods
# (40 ns) after launch, and hold at the launch edge as before. The shift mode
# (wfs_shift.sdc) leaves scan_en free and times the same transition at its
# 40 ns period with the same 16 ns, and sign-off reads that mode, so these
# exceptions ask nothing that sign-off does not check.
if {[info exists ::env(FLOW_SCAN_FREE)]} {
  set_input_delay {*}$core -max 16.0 [get_ports scan_en]
  set_multicycle_path -setup 6 -from [get_ports scan_en] -to [get_clocks clk]
  # hold stays at the launch edge, as in the shift mode
  set_multicycle_path -hold 5 -from [get_ports scan_en] -to [get_clocks clk]
  # the pclk flops of chain 4, which the shift mode times at 40 ns as well
  set_false_path -from [get_ports scan_en] -to [get_clocks pclk]

  # test_mode only picks the source of every reset, and every mode holds it,
  # so no mode times a path from it. The chip switches it only while rst_n and
  # presetn are asserted, when both inputs of each reset multiplexer are low
  # and its output stays low, so these paths are false. Timed as a core clock
  # input at 150 MHz they missed by 1 ns and cost hundreds of repair buffers.
  set_false_path -from [get_ports test_mode]
}
