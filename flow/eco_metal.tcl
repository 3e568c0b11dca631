# Metal-only ECO on a routed level: pins of placed cells move between nets,
# and only the nets that they leave or join are routed again
set started [clock seconds]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set out_dir $::env(ECO_DIR)
file mkdir $out_dir

# libraries at both corners
define_corners slow fast
foreach corner {slow fast} name {slow_1p08V_125C fast_1p32V_m40C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
}
foreach corner {slow fast} libs [list $::env(MACRO_LIBS_SLOW) $::env(MACRO_LIBS_FAST)] {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_START)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] set_rc.tcl]
source [file join [file dirname [info script]] read_extracted.tcl]

proc slack_figures {} {
  list [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast]
}

# placement and wiring of the start
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  list [$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set wires_before [dict create]
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_state $net]
}

read_extracted $out_dir/start.spef
set start_slack [slack_figures]

# Commands of the change description. Every net that a pin leaves or joins
# is routed again, and every cell with a moved pin is counted as used.
set ::touched [dict create]
set ::used [dict create]
set ::moves 0

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: no net $name"
  }
  return $net
}

proc output_pin {inst_name} {
  foreach iterm [[find_inst $inst_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "ECO: cell $inst_name has no output"
}

proc output_net {inst_name} {
  set net [[output_pin $inst_name] getNet]
  if {$net eq "NULL"} {
    error "ECO: the output of $inst_name is open"
  }
  $net getName
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO: no net on $inst_name/$pin"
  }
  [$iterm getNet] getName
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "ECO: net $name exists already"
  }
  [odb::dbNet_create [ord::get_db_block] $name] getName
}

# pin of a cell onto a net, or off every net with an empty name
proc reconnect {inst_name pin net_name} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: cell $inst_name has no pin $pin"
  }
  # Spare cells and shared tie nets are dont_touch, which also bars edits
  # of their pins, so that is lifted for the edit alone.
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {$net_name ne ""} {
    set net [find_net $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict set ::touched $net_name 1
  }
  $inst setDoNotTouch $inst_held
  dict set ::used $inst_name 1
  incr ::moves
}

# The net of one cell's output changes driver to another cell, such as the
# other tie cell of a revision bit.
proc swap_driver {from_name to_name} {
  set net [output_net $from_name]
  set other [[output_pin $to_name] getNet]
  reconnect $from_name [[[output_pin $from_name] getMTerm] getName] ""
  reconnect $to_name [[[output_pin $to_name] getMTerm] getName] $net
  # The cells trade nets, so that neither is left without one.
  if {$other ne "NULL"} {
    reconnect $from_name [[[output_pin $from_name] getMTerm] getName] [$other getName]
  }
}

global_route -start_incremental
source $::env(ECO_CHANGES)

# Each touched net keeps one driver, and a net with loads has one.
foreach name [dict keys $::touched] {
  set net [find_net $name]
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? 1 : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - $drivers}]
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    error "ECO: net $name has $drivers drivers and $loads loads"
  }
}

# routing of the touched nets
foreach name [dict keys $::touched] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 40 "ECO: $::moves pins moved on [dict size $::used] cells, [dict size $::touched] nets to route again."
global_route -end_incremental
set layers [split $::env(ECO_ROUTING_LAYERS) -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
  -output_drc $out_dir/drc.rpt -verbose 1

# The change is metal only: every cell keeps its master and place, and none
# comes or goes. Antenna faults are reported, never mended with diodes.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    lappend moved $name
  }
}
set cells_now [llength [$block getInsts]]
set cells_start [dict size $cells_before]
if {[llength $moved] || $cells_now != $cells_start} {
  error "ECO: not metal only, $cells_start cells before and $cells_now after, changed: [lrange $moved 0 9]"
}
set antenna_nets [check_antennas]
set drc_in [open $out_dir/drc.rpt]
set drc_text [read $drc_in]
close $drc_in
set drc [llength [regexp -all -inline -line {^\s*violation type:} $drc_text]]
if {$drc == 0 && [string trim $drc_text] ne ""} {
  error "ECO: $out_dir/drc.rpt holds no violation that could be read"
}

# nets whose wiring changed, the touched ones and any that the router moved
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [wire_state $net]} {
    lappend rerouted $name
  }
}
set moved_by_router [lmap name $rerouted {expr {[dict exists $::touched $name] ? [continue] : $name}}]

read_extracted $out_dir/eco.spef
set eco_slack [slack_figures]
write_db $::env(ECO_RESULT)

# report
set out [open $::env(ECO_REPORT) w]
puts $out "$level ECO [file tail $out_dir] on [file normalize $::env(ECO_START)]"
puts $out "cells_used [dict size $::used]"
puts $out "spare_cells_used [llength [lsearch -all -inline [dict keys $::used] spare_*]]"
puts $out "pins_moved $::moves"
puts $out "nets_touched [dict size $::touched]"
puts $out "nets_rerouted [llength $rerouted]"
puts $out "cells_changed 0 (added, removed, moved or resized)"
puts $out "drc $drc"
puts $out "antenna_nets $antenna_nets"
foreach label {"wns (setup, slow)" "tns (setup, slow)" "hold (fast)" "hold_tns (fast)"} start $start_slack eco $eco_slack {
  puts $out [format "%-20s %8.3f ns start, %8.3f ns after" $label $start $eco]
}
puts $out "run_time [expr {[clock seconds] - $started}] s"
puts $out "cells: [lsort [dict keys $::used]]"
puts $out "nets touched: [lsort [dict keys $::touched]]"
puts $out "nets moved by the router alone: [lsort $moved_by_router]"
close $out

# worst paths through each output of a used cell
foreach name [lsort [dict keys $::used]] {
  set iterm [output_pin $name]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  report_checks -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
    -path_delay max -corner slow -digits 3 >> $::env(ECO_REPORT)
  report_checks -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
    -path_delay min -corner fast -digits 3 >> $::env(ECO_REPORT)
}
report_checks -path_delay max -corner slow -group_path_count 3 -digits 3 >> $::env(ECO_REPORT)
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $::env(ECO_REPORT)
