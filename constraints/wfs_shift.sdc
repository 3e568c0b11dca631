# Winnipeg-WFS top level, scan shift mode

# both clocks at the tester's shift rate
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.2 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk pclk}]

# Shift holds every scan flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode passes rst_n and presetn straight past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

set top_mode shift
source constraints/wfs_ports.sdc
