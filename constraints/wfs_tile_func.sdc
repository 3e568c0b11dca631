# Element tile, functional mode

# core clock
create_clock -name clk -period 6.666 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# The flow leaves scan_en free (FLOW_SCAN_FREE) so that the shift paths get
# hold repair together with the functional ones.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # scan held off: flops take their functional input, gates follow their enables
  set_case_analysis 0 [get_ports scan_en]
}

set tile_mode func
source constraints/wfs_tile_ports.sdc
