# Winnipeg-WFS top level, functional mode

# core and APB clocks
create_clock -name clk -period 6.666 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# The flow leaves scan_en and test_mode free (FLOW_SCAN_FREE) so that the
# shift paths get hold repair together with the functional ones.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # scan held off: flops take their functional input, gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
  # resets pass their synchronizers, as in operation
  set_case_analysis 0 [get_ports test_mode]
}

set top_mode func
source constraints/wfs_ports.sdc
