# Clock network of one level at one corner: insertion, tree cells and clock power
source [file join [file dirname [info script]] integration_common.tcl]
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)

# The tile alone from its final layout, or the top with its tiles as flat
# timing reads it
if {$level eq "wfs_tile"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  read_liberty $platform/lib/sg13g2_stdcell_[cell_library $corner].lib
  read_db $::env(TILE_ODB)
  read_spef $::env(TILE_SPEF)
  set ::clock_tree_built 1
  # the grade's period comes from CORE_PERIOD
  read_sdc constraints/wfs_tile_func.sdc
  set tile_names {}
} else {
  set tiles [read_flat_design $corner]
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_TOP)/wfs_func_$::env(HANDOFF_GRADE).sdc
  set tile_names [lmap tile $tiles {get_full_name $tile}]
}
check_annotation
set_propagated_clock [all_clocks]

# Insertion is given as built: the constraints' 5% OCV derate comes off.
unset_timing_derate

set out [open $::env(CLOCK_FIGURES) w]
puts $out "level $level"
puts $out "corner $corner"

# level of a leaf cell: the top's own, a tile instance, or the tile alone
proc group_of {name} {
  foreach tile $::tile_names {
    if {[string first $tile/ $name] == 0} {
      return $tile
    }
  }
  expr {$::level eq "wfs_tile" ? "tile" : "top"}
}

# Cells by role. A buffer or inverter whose output is on a clock is a tree
# cell. Any other cell there that is not a gate is listed as such, so that no
# part of a tree goes uncounted.
set cells [dict create tree {} gates {} other {} registers {} srams {}]
set tree_cells {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set clocks {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      lappend clocks {*}[lmap clock [get_property $pin clocks] {get_name $clock}]
    }
  }
  if {[get_property $cell is_clock_gate]} {
    set role gates
  } elseif {[get_property $cell is_memory]} {
    set role srams
  } elseif {[llength $clocks] && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    set role tree
  } elseif {[llength $clocks]} {
    set role other
  } elseif {[get_property $cell is_sequential]} {
    set role registers
  } else {
    continue
  }
  dict lappend cells $role $cell
  if {$role ni {tree gates other}} {
    continue
  }
  set kind [dict get {tree buffer gates gate other other} $role]
  if {$role eq "tree" && [get_property $cell is_inverter]} {
    set kind inverter
  }
  set key [list [lindex [lsort -unique $clocks] 0] [group_of [get_full_name $cell]] $kind [get_property $cell ref_name]]
  dict update tree_cells $key entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0}}] count area
    set entry [list [incr count] [expr {$area + [get_property $cell area]}]]
  }
}
foreach key [lsort [dict keys $tree_cells]] {
  lassign [dict get $tree_cells $key] count area
  puts $out [format "tree %s %s %s %s count %d area %.2f" {*}$key $count $area]
}

# Arrival of the rising edge at a group of clock pins: earliest, mean and
# latest, and their spread as skew. The constraints' driving cell on the
# clock port is part of every arrival, as in the integration figures.
proc insertion_line {clock group kind pins} {
  set early [lmap pin $pins {get_property $pin arrival_min_rise}]
  set late [lmap pin $pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set min [tcl::mathfunc::min {*}$early]
  set max [tcl::mathfunc::max {*}$late]
  format "insertion %s %s %s count %d min %.3f mean %.3f max %.3f skew %.3f" \
    $clock $group $kind [llength $pins] $min $mean $max [expr {$max - $min}]
}

foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set clock_name [get_name $clock]
  if {[llength [all_registers -edge_triggered -clock_pins -fall_clock $clock]]} {
    error "registers on the falling edge of $clock_name, which are not measured"
  }
  set sinks [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_memory] ? "srams" : "registers"}]
    if {![get_property $cell is_clock_gate]} {
      dict lappend sinks [list [group_of [get_full_name $pin]] $kind] $pin
      if {$level eq "wfs"} {
        dict lappend sinks [list all $kind] $pin
      }
    }
  }
  foreach cell [dict get $cells gates] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[sta::is_clock $pin] && $clock_name in [lmap c [get_property $pin clocks] {get_name $c}]} {
        dict lappend sinks [list [group_of [get_full_name $pin]] gates] $pin
        if {$level eq "wfs"} {
          dict lappend sinks [list all gates] $pin
        }
      }
    }
  }
  dict for {key pins} $sinks {
    puts $out [insertion_line $clock_name {*}$key $pins]
  }
}

# Internal and switching power (W) of each cell of a role, summed by group.
# Switching is that of the nets that the cell drives.
proc power_by_group {role} {
  set sums [dict create]
  foreach cell [dict get $::cells $role] {
    lassign [sta::instance_power $cell [sta::cmd_corner]] internal switching
    dict update sums [group_of [get_full_name $cell]] sum {
      lassign [expr {[info exists sum] ? $sum : {0.0 0.0}}] total_internal total_switching
      set sum [list [expr {$total_internal + $internal}] [expr {$total_switching + $switching}]]
    }
  }
  return $sums
}

# Clock power comes from the flat top with the testbench's activity only.
if {$level eq "wfs"} {
  read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)
  with_output_to_variable text {report_activity_annotation}
  if {![regexp {saif\s+(\d+)} $text -> read] || ![regexp {unannotated\s+(\d+)} $text -> unread]} {
    error "no counts in the activity annotation report"
  }
  puts $out "activity saif $read unannotated $unread"

  set full [dict create]
  foreach role {tree gates other registers srams} {
    dict set full $role [power_by_group $role]
  }
  set totals [dict create]
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    dict update totals [group_of [get_full_name $cell]] sum {
      set sum [expr {([info exists sum] ? $sum : 0.0) + [lindex [sta::instance_power $cell [sta::cmd_corner]] 3]}]
    }
  }

  # The registers' clock pins: a second pass in which every pin off the clock
  # network keeps its duty but no longer toggles. What the registers and SRAMs
  # still draw inside is then caused by their clock pins alone. The duty is
  # kept because the flops' clock-pin energy depends on their D, Q and reset
  # states.
  set still [dict create]
  foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
    foreach pin [get_pins -of_objects $cell] {
      if {![sta::is_clock $pin]} {
        dict lappend still [format %.3f [lindex [get_property $pin activity] 1]] $pin
      }
    }
  }
  dict for {duty pins} $still {
    set_power_activity -pins $pins -activity 0 -duty $duty
  }
  set quiet [dict create]
  foreach role {tree registers srams} {
    dict set quiet $role [power_by_group $role]
  }

  # The tree's power must not move between the passes, or the second pass
  # changed the clock's own activity.
  dict for {group sum} [dict get $full tree] {
    set before [tcl::mathop::+ {*}$sum]
    set after [tcl::mathop::+ {*}[dict get $quiet tree $group]]
    if {abs($after - $before) > 0.001 * $before} {
      error "tree power of $group moved from $before to $after W in the clock-only pass"
    }
  }

  foreach group [concat top $tile_names] {
    foreach role {tree gates other} {
      lassign [expr {[dict exists $full $role $group] ? [dict get $full $role $group] : {0.0 0.0}}] internal switching
      puts $out [format "power %s %s internal %.6e switching %.6e" $group $role $internal $switching]
    }
    foreach role {registers srams} {
      if {[dict exists $full $role $group]} {
        puts $out [format "power %s %s internal %.6e clock_pins %.6e" $group $role \
          [lindex [dict get $full $role $group] 0] [lindex [dict get $quiet $role $group] 0]]
      }
    }
    puts $out [format "power %s cells total %.6e" $group [dict get $totals $group]]
  }
  puts $out [format "power chip total %.6e" [tcl::mathop::+ {*}[dict values $totals]]]
}
puts $out "finished"
close $out
