# Winnipeg-WFS top level, scan shift mode

# both clocks at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# scan_en stays free here: the tester switches it on an edge of clk, so its
# transition to every scan flop and clock gate is timed at the shift rate,
# with the shift port budget, and the scan and functional inputs of the flops
# are both timed at 40 ns.
# test_mode passes rst_n and presetn straight past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

# the crossings keep the bound of the grade's core period
source constraints/core_period.sdc
set top_mode shift
source constraints/wfs_ports.sdc
