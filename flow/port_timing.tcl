# Timing at the ports of a routed level, or of its Liberty view in a shell
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set side $::env(PORT_SIDE)
set corner $::env(PORT_CORNER)
set name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set drivers [expr {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)}]

read_liberty $platform/lib/sg13g2_stdcell_$name.lib
foreach lib $::env(PORT_LIBS) {
  read_liberty $lib
}

# The written constraints name the slow library in their driving cells: each
# corner takes the cell from its own library instead. The shell has no inner
# pins, so it keeps only the lines that describe the clocks and the ports'
# surroundings.
set in [open $::env(PORT_SDC)]
set lines {}
foreach line [split [read $in] \n] {
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if {!$drivers && [string match set_driving_cell* $line]} {
    continue
  }
  if {$side eq "model" && ![regexp {^(create_clock|set_propagated_clock|set_load|set_driving_cell|set_timing_derate)\M} $line]} {
    continue
  }
  lappend lines $line
}
close $in
set sdc $::env(PORT_FIGURES).sdc
set out [open $sdc w]
puts $out [join $lines \n]
close $out

if {$side eq "layout"} {
  read_db $::env(STAGE_ODB)
  read_spef $::env(PORT_SPEF)
} else {
  read_verilog $::env(PORT_SHELL)
  link_design $::env(PORT_TOP)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_clock_uncertainty [all_clocks]

set clocks [get_clocks -filter "is_virtual == 0"]
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# A port that the constraints bound by set_max_delay -ignore_clock_latency
# alone (the resets) is timed against its clock, as the view's arcs are. The
# level above must repeat that bound itself.
unset_path_exceptions -setup -from $inputs

# The flow times scan_en at the shift rate by a multicycle path, and at the
# top takes the paths from test_mode as false. The setup halves go above, and
# the hold halves go too, or the layout's hold check at scan_en would move
# five periods back and test_mode's would vanish.
foreach name {scan_en test_mode} {
  if {[llength [get_ports -quiet $name]]} {
    unset_path_exceptions -hold -from [get_ports $name]
  }
}

foreach clock $clocks {
  foreach port $inputs {
    catch {unset_input_delay -clock $clock $port}
  }
  foreach port $outputs {
    catch {unset_output_delay -clock $clock $port}
  }
}

# times come in seconds
proc ns {time} {
  format %.4f [expr {$time * 1e9}]
}

# Checks and recovery fall into different path groups, one path each.
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set figures [open $::env(PORT_FIGURES) w]
puts $figures "side $side"
puts $figures "corner $corner"
puts $figures "drivers $drivers"
foreach clock $clocks {
  puts $figures "period [get_name $clock] [format %.4f [get_property $clock period]]"
}

# Both sides keep the constraints' clocks, loads and derates, and the ports'
# driving cells unless PORT_DRIVERS is 0. Every port delay is 0 against one
# clock at a time, and uncertainty is gone, so that a path's slack turns
# straight into the figure of a Liberty arc.
foreach clock $clocks {
  set clock_name [get_name $clock]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  # Setup and hold at an input: how long before, and after, the edge at the
  # clock port the data must arrive. Clock to output: the latest and the
  # earliest change after that edge.
  foreach port $inputs {
    foreach delay {max min} check {setup hold} {
      set path [worst_path [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1]]
      if {$path ne ""} {
        set value [ns [expr {[$path target_clk_time] - [$path slack]}]]
        puts $figures "port [get_full_name $port] $clock_name $check $value [$path check_role]"
      }
    }
  }
  foreach port $outputs {
    foreach delay {max min} check {output_max output_min} sign {-1 1} {
      set path [worst_path [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1]]
      if {$path ne ""} {
        set value [ns [expr {[$path target_clk_time] + $sign * [$path slack]}]]
        puts $figures "port [get_full_name $port] $clock_name $check $value"
      }
    }
  }

  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# Insertion: earliest and latest arrival at a register's clock pin, inside
# macros too, without derates. A view's clock tree paths hold the plain
# delays, which the tree builder balances, and the timer adds no derate to
# them at the level above.
unset_timing_derate
foreach clock $clocks {
  with_output_to_variable report {
    report_clock_latency -clock $clock -include_internal_latency -digits 4
  }
  if {[regexp {rise -> rise.*?-+\n\s*(-?[\d.]+)\s+(-?[\d.]+) latency} $report -> early late]} {
    puts $figures "latency [get_name $clock] $early $late"
  } else {
    puts $figures "latency [get_name $clock] none"
  }
}

puts $figures "finished"
close $figures
