# Clock insertion of the top with its tiles at one corner, without derate
source [file join [file dirname [info script]] integration_common.tcl]
set corner $::env(CLOCK_CORNER)

set tiles [read_flat_design $corner]
check_annotation
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_TOP)/wfs_func_$::env(HANDOFF_GRADE).sdc
set_propagated_clock [all_clocks]

# Insertion is given as built: the written constraints' 5% OCV derate comes off.
unset_timing_derate

set out [open $::env(CLOCK_FIGURES) w]
puts $out "corner $corner"

# count, earliest, mean and latest arrival of a group of clock pins
proc arrival_line {clock group pins} {
  if {![llength $pins]} {
    error "no clock pins of $clock in group $group"
  }
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set min [tcl::mathfunc::min {*}$early]
  set max [tcl::mathfunc::max {*}$late]
  format "%s %s count %d min %.3f mean %.3f max %.3f spread %.3f" \
    $clock $group [llength $pins] $min $mean $max [expr {$max - $min}]
}

# Registers by level. Clock gates are left out, and the SRAMs stand apart.
set tile_names [lmap tile $tiles {get_full_name $tile}]
foreach clock [get_clocks {clk pclk}] {
  set clock_name [get_name $clock]
  set groups [dict create top {}]
  foreach name $tile_names {
    dict set groups $name {}
  }
  set srams {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(SRAM)} {
      lappend srams $pin
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set group top
    foreach name $tile_names {
      if {[string first $name/ [get_full_name $pin]] == 0} {
        set group $name
      }
    }
    dict lappend groups $group $pin
  }

  set registers {}
  dict for {group pins} $groups {
    if {[llength $pins]} {
      puts $out [arrival_line $clock_name $group $pins]
      lappend registers {*}$pins
    }
  }
  puts $out [arrival_line $clock_name registers $registers]
  if {[llength $srams]} {
    puts $out [arrival_line $clock_name srams $srams]
  }

  set worst 0
  foreach pin [concat $registers $srams] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  puts $out [format "%s max_sink_transition %.3f" $clock_name $worst]
}

# Load on each clock port and transition at the cells that it drives
# (antenna diodes aside). report_net splits the load into pins and wire.
foreach port {clk pclk} {
  with_output_to_variable text {report_net -digits 4 $port}
  foreach kind {Pin Wire Total} {
    if {![regexp "$kind capacitance: (\[0-9.]+)(-(\[0-9.]+))?\n" $text -> low - high]} {
      error "report_net $port: no $kind capacitance"
    }
    set load($kind) [expr {$high ne "" ? $high : $low}]
  }
  puts $out [format "%s port_load_pf %.4f pins %.4f wire %.4f" $port $load(Total) $load(Pin) $load(Wire)]
  foreach pin [get_pins -of_objects [get_nets $port] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match *antenna* [get_property $cell ref_name]]} {
      continue
    }
    puts $out [format "%s drives %s %s transition %.3f" $port [get_full_name $pin] \
      [get_property $cell ref_name] [get_property $pin slew_max_rise]]
  }
}

puts $out "finished"
close $out
