# Flat timing of the top with its tiles at one mode and corner
#
# Both levels come in as their final netlists and are linked with the
# hierarchy kept, so that each tile instance takes the tile's own SPEF. The
# kit's Liberty times every cell inside the tiles; the tile's timing view is
# not read.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$name.lib
foreach lib $::env(FLAT_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLAT_MACRO_LEFS) {
  read_lef $lef
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier wfs

# parasitics: the top's, then the tile's under each tile instance
read_spef $::env(FLAT_TOP_SPEF)
set tiles [get_cells -filter "is_hierarchical == 1" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# 5% on-chip variation on cells and nets, early and late
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

set out [open $::env(FLAT_FIGURES) w]
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "tiles [llength $tiles]"
foreach clock [all_clocks] {
  puts $out "period [get_name $clock] [format %.3f [get_property $clock period]]"
}

source [file join [file dirname [info script]] annotation.tcl]
lassign [driver_annotation] unannotated partial open
puts $out "unannotated_drivers $unannotated"
puts $out "partially_annotated_drivers $partial"
puts $out "drivers_without_load $open"

foreach side {max min} check {setup hold} {
  puts $out "${check}_wns [format %.3f [sta::worst_slack -$side]]"
  puts $out "${check}_tns [format %.3f [sta::total_negative_slack -$side]]"
  puts $out "${check}_failing_endpoints [sta::endpoint_violation_count $side]"
}

# Worst paths that cross a tile boundary, into a tile and out of it
set inputs [get_pins -of_objects $tiles -filter "direction == input"]
set outputs [get_pins -of_objects $tiles -filter "direction == output"]
foreach side {max min} check {setup hold} {
  foreach way {into out_of} pins [list $inputs $outputs] {
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $out "${way}_tiles_${check}_wns $slack"
  }
}

# Clock arrival at the registers, the midpoint of early and late as for
# the port budgets. Macros and clock gates are no registers here. Each
# tile's registers are set against the top's, and against the top
# registers that drive the tile's inputs.
proc arrival_line {clock group pins} {
  set times [lmap pin $pins {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
  }]
  if {![llength $times]} {
    return "arrival $clock $group registers 0"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  format "arrival %s %s registers %d min %.3f mean %.3f max %.3f" $clock $group [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

set tile_names [lmap tile $tiles {get_full_name $tile}]
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set clock_name [get_name $clock]
  set groups [dict create top {}]
  set top_names {}
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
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
    set pin_name [get_full_name $pin]
    set group top
    foreach tile_name $tile_names {
      if {[string first $tile_name/ $pin_name] == 0} {
        set group $tile_name
      }
    }
    dict lappend groups $group $pin
    if {$group eq "top"} {
      dict set top_names $pin_name 1
    }
  }

  puts $out [arrival_line $clock_name top [dict get $groups top]]
  foreach tile $tiles tile_name $tile_names {
    if {![dict exists $groups $tile_name]} {
      continue
    }
    puts $out [arrival_line $clock_name $tile_name [dict get $groups $tile_name]]
    set drivers {}
    foreach pin [get_fanin -to [get_pins -of_objects $tile -filter "direction == input"] -startpoints_only] {
      if {[dict exists $top_names [get_full_name $pin]]} {
        lappend drivers $pin
      }
    }
    puts $out [arrival_line $clock_name $tile_name.drivers $drivers]
  }
}

# Five worst paths of each group, then those through a tile's pins
proc report_section {title args} {
  set report [open $::env(FLAT_PATHS) a]
  puts $report "\n$title\n"
  close $report
  report_checks {*}$args -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 3 >> $::env(FLAT_PATHS)
}

close [open $::env(FLAT_PATHS) w]
report_section "Setup, $mode mode, $corner corner" -path_delay max
report_section "Setup into the tiles" -path_delay max -through $inputs
report_section "Setup out of the tiles" -path_delay max -through $outputs
report_section "Hold, $mode mode, $corner corner" -path_delay min
report_section "Hold into the tiles" -path_delay min -through $inputs
report_section "Hold out of the tiles" -path_delay min -through $outputs

# twenty worst hold endpoints, one line each
set report [open $::env(FLAT_PATHS) a]
puts $report "\nHold, twenty worst endpoints\n"
close $report
report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $::env(FLAT_PATHS)

puts $out "finished"
close $out
