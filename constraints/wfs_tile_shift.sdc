# Element tile, scan shift mode

# core clock at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_en stays free here: the tester switches it on an edge of this clock,
# so its transition to every scan flop and clock gate is timed at the shift
# rate, with the shift port budget, and the scan and functional inputs of the
# flops are both timed at 40 ns.

set tile_mode shift
source constraints/wfs_tile_ports.sdc
