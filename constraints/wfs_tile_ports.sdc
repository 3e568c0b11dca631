# Element tile: drivers, loads, derates and port budgets, for the mode in tile_mode

# Port budgets (ns, against the mean clock arrival at the tile's registers)
#
# The tile's budgets follow from where it stands in the top. Every smp_, wgt_
# and ctl_ input comes from a register of the spine column that is placed
# beside the tile's west edge. Its clock-to-output at the slow corner with
# the 5% derate is about 0.5 ns, the wire and one buffer from the spine to the
# pin take up to 0.5 ns, and 0.5 ns is left for the spread between the top's
# clock at the spine and the tile's mean clock arrival: 1.5 ns in all.
#
# out_valid, out_first and out_data drive the top's elem_ ports directly,
# whose budget is 2.4 ns. The tile abuts the top's east core edge, so the top
# adds only a short wire and its port buffer (under 0.3 ns), and 0.3 ns covers
# the clock spread as above: 2.4 + 0.3 + 0.3 = 3.0 ns.
#
# scan_out leaves the west edge for the top's scan_out port, which has the
# 3.3 ns of a port with no named budget. The top's wire and buffers across
# 1.7 mm to its west edge take about 1.0 ns, and 0.3 ns covers the clock
# spread: 3.3 + 1.0 + 0.3 = 4.6 ns.
#
# rst_n comes from a register of the top placed beside the tile (in shift,
# from the top's rst_n port past that register), and scan_en from the top's
# port. Both keep the 3.3 ns of a port that has no named budget, and the flow
# times scan_en at the shift rate instead (wfs_tile_func.sdc). In shift every
# port has 40% of the 40 ns period.
if {$tile_mode eq "func"} {
  set bus_in 1.5
  set bus_out 3.0
  set scan_out 4.6
  set other_in 3.3
} else {
  set bus_in 16.0
  set bus_out 16.0
  set scan_out 16.0
  set other_in 16.0
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {rst_n scan_en scan_in* smp_* wgt_* ctl_*}]
set_load 0.020 [all_outputs]

# 5% on-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# sample, weight and control buses from the spine
set bus_inputs [get_ports {smp_* wgt_* ctl_*}]
set_input_delay {*}$outside -max $bus_in $bus_inputs
set_input_delay {*}$outside -min 0.0 $bus_inputs

# element outputs to the top's elem_ ports
set element_outputs [get_ports {out_valid out_first out_data*}]
set_output_delay {*}$outside -max $bus_out $element_outputs
set_output_delay {*}$outside -min 0.0 $element_outputs

# synchronized reset and test
set other_inputs [get_ports {rst_n scan_en scan_in*}]
set_input_delay {*}$outside -max $other_in $other_inputs
set_input_delay {*}$outside -min 0.0 $other_inputs
set_output_delay {*}$outside -max $scan_out [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
