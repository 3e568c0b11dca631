# Worst setup path of each pipeline stage on a saved stage, in the functional
# mode at the slow corner, split into clock to output, cells, wire and setup.
# Loads the stage as report_timing.tcl does. A stage whose names match no
# register is an error.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set stage $::env(STAGE)

define_corners slow fast
foreach corner {slow fast} name {slow_1p08V_125C fast_1p32V_m40C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
}
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS_SLOW)] ? $::env(MACRO_LIBS_SLOW) : ""}]]] {
  read_liberty -corner slow $lib
}
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS_FAST)] ? $::env(MACRO_LIBS_FAST) : ""}]]] {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_ODB)

set built [expr {$stage in {cts grt routed final}}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc constraints/${level}_func.sdc
if {$built} {
  set_propagated_clock [all_clocks]
}
source [file join [file dirname [info script]] set_rc.tcl]
source [file join [file dirname [info script]] read_extracted.tcl]
switch $stage {
  floorplan - placed - cts {
    estimate_parasitics -placement
  }
  grt {
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  default {
    read_extracted [file rootname $::env(REPORT)].spef
  }
}

set registers [lmap cell [all_registers -cells] {list [get_full_name $cell] $cell}]

# registers, SRAMs and tiles by name; every pattern must match
proc regs {name patterns} {
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach entry $::registers {
      if {[string match $pattern [lindex $entry 0]]} {
        lappend found [lindex $entry 1]
        incr matched
      }
    }
    if {$matched == 0} {
      error "stage $name: no register matches $pattern"
    }
  }
  return $found
}

# Data inputs of registers and macros. The scan inputs are left out: the
# chains join unrelated registers, and scan_en holds them off in this mode.
proc scan_input {pin} {
  expr {[get_property $pin name] in {SCD SCE scan_en} || [string match scan_in* [get_property $pin name]]}
}

proc data_pins {cells} {
  set pins {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![scan_input $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc ports {name patterns} {
  set found [get_ports -quiet $patterns]
  if {[llength $found] == 0} {
    error "stage $name: no port matches $patterns"
  }
  return $found
}

# late arrival of a clock's rising edge at a register's clock pin, in seconds
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of [get_name $clock] at [get_full_name $pin]"
  }
  return [expr {$late * 1e-9}]
}

proc in_ns {seconds} {
  format %7.3f [expr {$seconds * 1e9}]
}

# Worst setup path of one stage. Options -from and -to take register name
# patterns, -from_ports and -to_ports port patterns, -to_gates the clock gates.
proc stage {name what args} {
  set options {}
  foreach {option patterns} $args {
    switch -- $option {
      -from { lappend options -from [regs $name $patterns] }
      -to { lappend options -to [data_pins [regs $name $patterns]] }
      -from_ports { lappend options -from [ports $name $patterns] }
      -to_ports { lappend options -to [ports $name $patterns] }
      -to_gates {
        set gates [get_cells -quiet -filter "ref_name =~ $patterns"]
        if {[llength $gates] == 0} {
          error "stage $name: no clock gate of type $patterns"
        }
        lappend options -to $gates
      }
      default { error "stage $name: unknown option $option" }
    }
  }

  # Worst path. Recovery checks of the resets, scan inputs and the bounded
  # clock crossings are left out.
  set worst {}
  set ends [find_timing_paths {*}$options -path_delay max -corner slow -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
  foreach path $ends {
    if {[$path check_role] ni {setup "output setup"} || [$path is_path_delay] || [scan_input [$path pin]]} {
      continue
    }
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "stage $name: no setup path"
  }
  set path $worst

  # Launch at the clock pin of the start, or at the clock edge for a port.
  # The capture clock's edge is one period after the launch edge.
  set start [$path startpoint]
  set clock [$path target_clk]
  if {[get_name [$path startpoint_clock]] ne [get_name $clock]} {
    error "stage $name: worst path crosses from [get_name [$path startpoint_clock]] to [get_name $clock]"
  }
  set edge [expr {[$path target_clk_time] - [get_property $clock period] * 1e-9}]
  if {[get_property $start is_port]} {
    set launch $edge
  } else {
    set clock_pins [get_pins -of_objects [$start instance] -filter "is_register_clock == 1"]
    if {[llength $clock_pins] != 1} {
      error "stage $name: no single clock pin on [get_full_name [$start instance]]"
    }
    set launch [clock_arrival [lindex $clock_pins 0] [$path startpoint_clock]]
  }

  # arcs into a load pin are wire, the others cells
  set points [$path points]
  set first [[lindex $points 0] arrival]
  set previous $first
  set cells 0.0
  set wire 0.0
  set levels 0
  foreach point [lrange $points 1 end] {
    set arrival [$point arrival]
    if {[[$point pin] is_load]} {
      set wire [expr {$wire + $arrival - $previous}]
    } else {
      set cells [expr {$cells + $arrival - $previous}]
      incr levels
    }
    set previous $arrival
  }
  set arrival [$path data_arrival_time]
  set capture [expr {[$path target_clk_arrival] - [$path target_clk_time]}]
  set uncertainty [expr {[$path target_clk_arrival] + [$path crpr] - [$path margin] - [$path data_required_time]}]

  set line [format "%-11s %-44s" $name $what]
  append line [in_ns [$path slack]] " " [in_ns [expr {$arrival - $launch}]]
  append line " " [in_ns [expr {$first - $launch}]] " " [in_ns $cells] [format " %6d" $levels] " " [in_ns $wire]
  append line " " [in_ns [$path margin]] " " [in_ns [expr {$launch - $edge}]] " " [in_ns $capture]
  append line " " [in_ns $uncertainty] " " [in_ns [$path crpr]]
  puts $::out $line
  puts $::out [format "%-11s %s -> %s" "" [get_full_name $start] [get_full_name [$path pin]]]

  puts $::paths "=== $name: $what"
  if {[get_property $start is_port]} {
    set from [list -from $start]
  } else {
    set from [list -through $start]
  }
  set report [list report_checks -path_delay max -corner slow {*}$from -to [$path pin] \
    -format full_clock_expanded -digits 3 -fields {input_pins fanout}]
  with_output_to_variable text $report
  puts $::paths $text
}

set out [open $::env(REPORT) w]
set paths [open $::env(REPORT).paths w]
set period [get_property [get_clocks clk] period]
puts $out "$level at stage $stage: worst setup path of each pipeline stage, slow corner, clk period [format %.3f $period] ns"
puts $out "Times in ns, with the 5% derate. Data is the arrival less the launch clock: clock to output (or the input"
puts $out "delay of a port), cells and wire. Slack is the period less uncertainty, data and setup (or the output"
puts $out "delay of a port), plus the capture clock less the launch clock, plus the reconvergence credit."
puts $out ""
puts $out [format "%-11s %-44s %7s %7s %7s %7s %6s %7s %7s %7s %7s %7s %7s" \
  stage step slack data clk-out cells levels wire setup launch capture uncert crpr]

if {$level eq "wfs"} {
  stage S "epoch_strobe to the strobe register" -from_ports epoch_strobe -to {u_sequencer.strobe$*}
  stage S+1 "tag compare, counters, lane flags" -to {u_sequencer.*}
  stage S+2 "wire to the lanes, commit decode" -to {
    gen_lane*.u_lane.commit_side* gen_lane*.u_lane.step_enable* gen_lane*.u_lane.rate_enable*
    gen_lane*.u_lane.control_enable* gen_lane*.u_lane.read_enable* gen_lane*.u_lane.channel_busy*
    gen_lane*.u_lane.state_*
  }
  stage S+3 "NCO step, code address register" -to {
    gen_lane*.u_lane.gen_channel*.u_channel.code_* gen_lane*.u_lane.gen_channel*.u_channel.carrier_*
    gen_lane*.u_lane.gen_channel*.u_channel.lfsr* gen_lane*.u_lane.gen_channel*.u_channel.enable*
    gen_lane*.u_lane.gen_channel*.u_channel.amplitude*
    gen_lane*.u_lane.step_side* gen_lane*.u_lane.step_bit* gen_lane*.u_lane.step_phase*
    gen_lane*.u_lane.step_amplitude* gen_lane*.u_lane.step_lfsr*
    gen_lane*.u_lane.bank_address* gen_lane*.u_lane.bank_enable* gen_lane*.u_lane.bank_write*
  }
  stage S+4 "address to the code bank pins" -to {gen_lane*.u_lane.u_bank_*.u_macro}
  stage S+4 "flags beside the code banks" -to {gen_lane*.u_lane.macro_* gen_lane*.u_lane.capture_enable*}
  stage S+5 "code bank read to the capture register" -from {gen_lane*.u_lane.u_bank_*.u_macro} -to {
    gen_lane*.u_lane.gen_bank_request*.captured*
  }
  stage S+6 "chip select, sine and cosine lookup" -to {
    gen_lane*.u_lane.select_*
  }
  stage S+7 "amplitude multiply" -to {
    gen_lane*.u_lane.multiply_i* gen_lane*.u_lane.multiply_q* gen_lane*.u_lane.multiply_side*
  }
  stage S+8 "round, saturate, lane output register" -to {
    gen_lane*.u_lane.lane_i* gen_lane*.u_lane.lane_q* gen_lane*.u_lane.output_side*
  }
  stage S+9 "lane outputs to the spine copies" -to {gen_spine*.u_spine.smp_*}
  stage S+10 "spine register to the tile's input pins" -from {gen_spine*.u_spine.smp_*} -to {u_tile?}
  stage S+21 "tile output to the elem_ ports" -from {u_tile?} -to_ports {elem_*}

  stage other "coefficient and weight buffer reads" -from {u_coef_buffer.*.u_macro u_weight_buffer.*.u_macro} \
    -to {*_buffer.g_half*.capture_q*}
  stage other "SRAM address and data, all SRAMs" -to {*.u_macro}
  stage other "interpolator" -to {u_interp.*}
  stage other "weight unit" -to {u_weight_unit.*}
  stage other "stream and buffer requests" -to {
    u_stream.* *_buffer.g_half*.address_q* *_buffer.g_half*.data_q* *_buffer.g_half*.enable_q*
    *_buffer.g_half*.write_q*
  }
  stage other "lane shadow loads" -to {
    gen_lane*.u_lane.load_* gen_lane*.u_lane.gen_channel*.u_channel.epoch_*
    gen_lane*.u_lane.gen_channel*.u_channel.interval_*
  }
  stage other "weight bus to the tiles" -from {gen_spine*.u_spine.wgt_*} -to {u_tile?}
  stage other "APB bridge and registers" -to {u_bridge.* u_regs.*}
} else {
  stage S+10 "smp_ pins to the input registers" -from_ports {smp_*}
  stage S+11 "difference, weight select, commit" -to {
    g_lane*.u_lane.difference_* g_lane*.u_lane.sample_?1* g_lane*.u_lane.frac1* g_lane*.u_lane.weight1*
    g_lane*.u_lane.g_channel*.active* g_lane*.u_lane.g_channel*.last_*
  }
  stage S+12 "fraction product" -to {
    g_lane*.u_lane.step_?2* g_lane*.u_lane.sample_?2* g_lane*.u_lane.weight2*
  }
  stage S+13 "rounding add" -to {g_lane*.u_lane.delayed_* g_lane*.u_lane.weight_?3*}
  stage S+14 "partial products" -to {g_lane*.u_lane.part_*}
  stage S+15 "complex product sum and difference" -to {g_lane*.u_lane.product_*}
  stage S+16 "lane sum" -to {
    u_accum.sum_* u_accum.frame_round* u_accum.frame_shift* u_accum.accumulate_enable*
  }
  stage S+17-20 "slot accumulator loop" -to {
    u_accum.accumulator_* u_accum.output_shift* u_accum.frame_done* u_accum.frame_epoch*
  }
  stage S+21 "shift, round, saturate, output register" -to {u_accum.out_*}
  stage S+21 "output register to the out_ pins" -from {u_accum.out_*} -to_ports {out_*}

  stage other "weight shadows" -to {
    weight_data* g_lane*.u_lane.write_* g_lane*.u_lane.g_channel*.interval_shadow*
    g_lane*.u_lane.g_channel*.epoch_shadow*
  }
}
stage all "clock gate enables" -to_gates sg13g2_slgcp*
stage all "every endpoint"
close $out
close $paths
