# Winnipeg-WFS top level: drivers, loads, derates, port budgets and crossings,
# for the mode in top_mode

if {$top_mode eq "func"} {
  set stream_in 3.3
  set stream_out 3.3
  set strobe_in 2.7
  set apb_in 8.0
  set apb_out 8.0
  set element_out 2.4
  set other_in 3.3
  set other_out 3.3
} else {
  # shift: 40% of the 40 ns period at every port
  set stream_in 16.0
  set stream_out 16.0
  set strobe_in 16.0
  set apb_in 16.0
  set apb_out 16.0
  set element_out 16.0
  set other_in 16.0
  set other_out 16.0
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X \
  [get_ports {rst_n presetn psel penable pwrite paddr* pwdata* coef_valid coef_last coef_data* epoch_strobe scan_en test_mode scan_in*}]
set_load 0.020 [all_outputs]
set_load 0.010 [get_ports elem_*]

# 5% on-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# APB3 slave, on pclk
set apb_inputs [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay {*}$apb -max $apb_in $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb -max $apb_out $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# coefficient stream
set stream_inputs [get_ports {coef_valid coef_last coef_data*}]
set_input_delay {*}$core -max $stream_in $stream_inputs
set_input_delay {*}$core -min 0.0 $stream_inputs
set_output_delay {*}$core -max $stream_out [get_ports coef_ready]
set_output_delay {*}$core -min 0.0 [get_ports coef_ready]

# epoch strobe
set_input_delay {*}$core -max $strobe_in [get_ports epoch_strobe]
set_input_delay {*}$core -min 0.0 [get_ports epoch_strobe]

# element outputs
set element_outputs [get_ports {elem_valid elem_first elem_data*}]
set_output_delay {*}$core -max $element_out $element_outputs
set_output_delay {*}$core -min 0.0 $element_outputs

# test: chain 4 holds the pclk flops, every other chain clk flops
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}]
set test_inputs [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -max $other_in $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
set_output_delay {*}$core -max $other_out $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$apb -max $other_in [get_ports {scan_in[4]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$apb -max $other_out [get_ports {scan_out[4]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[4]}]

# Asynchronous resets. Each one asserts at once and is released through a
# two-flop synchronizer in every domain that it reaches, so only its delay is
# bounded, to one core period of the grade, and no hold check applies.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
# released through synchronizers, as above
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB bridge crossings. Request and acknowledge pass two-flop synchronizers,
# and the holding registers beside them stay stable from before the request
# until after the acknowledge, at least two cycles of the slower side, so one
# core period bounds the skew between each held word and its handshake.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
if {$top_mode eq "func"} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
} else {
  # In shift, scan_en (timed against clk) reaches the pclk flops of chain 4
  # too. The tester drives both clocks from its shift clock then, so scan_en
  # is a shift input there like any other, timed at the 40 ns period, and the
  # bound of the crossings starts at the clk registers.
  set_max_delay $core_period -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks pclk]
}
# held words and synchronizers, as above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
