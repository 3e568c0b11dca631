# Worst setup slack at the slow corner and hold slack at the fast corner by
# class of path, on a saved stage, in the functional mode. Loads the stage as
# report_timing.tcl does. A class that matches no path is an error.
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

# registers by the name of their RTL signal
proc regs {args} {
  set found {}
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend found $cell
        break
      }
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $args"
  }
  return $found
}

proc macros {master} {
  return [get_cells -filter "ref_name == $master"]
}

# worst path of a class: setup at slow, hold at fast
proc class {out name args} {
  set line [format "%-24s" $name]
  foreach {delay corner} {max slow min fast} {
    set paths [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      error "class $name: no $delay path"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    append line [format " %8.3f" $slack]
    if {$delay eq "max"} {
      set from [get_full_name [get_property $path startpoint]]
      set to [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out "$line  $from -> $to"
  # the worst setup path in full, for the budget
  puts $::paths "=== $name"
  close $::paths
  report_checks {*}$args -path_delay max -corner slow -format full_clock_expanded -digits 3 >> $::env(REPORT).paths
  set ::paths [open $::env(REPORT).paths a]
}

set out [open $::env(REPORT) w]
set paths [open $::env(REPORT).paths w]
puts $out "$level at stage $stage: worst slack by class of path, ns"
puts $out [format "%-24s %8s %8s  %s" class setup hold "worst setup path"]
class $out all
if {$level eq "wfs"} {
  set srams [macros RM_IHPSG13_1P_256x32_c2_bm_bist]
  set tiles [macros wfs_tile]
  set nco [regs *.carrier_phase* *.code_fraction* *.code_index* *.code_last* *.lfsr*]
  set products [regs *.multiply_i* *.multiply_q* *.multiply_side* *.lane_i* *.lane_q*]
  class $out "SRAM read" -from $srams
  class $out "SRAM address and data" -to $srams
  class $out "NCO loop" -from $nco -to $nco
  class $out "products" -to $products
  class $out "spine to tiles" -to $tiles
  class $out "tiles to ports" -from $tiles
  class $out "input ports" -from [all_inputs -no_clocks]
  class $out "output ports" -to [all_outputs]
} else {
  class $out "tile arithmetic" -from [all_registers] -to [all_registers]
  class $out "input ports" -from [all_inputs -no_clocks]
  class $out "output ports" -to [all_outputs]
}
close $out
close $paths
