# Power of each tile and of the top's own cells at the typical corner, from
# the activity of one testbench run, for the IR analysis of the top
source [file join [file dirname [info script]] integration_common.tcl]

set tiles [read_flat_design typ]
check_annotation
read_sdc $::env(HANDOFF_TOP)/wfs_func_$::env(HANDOFF_GRADE).sdc
set_propagated_clock [all_clocks]
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

# Nearly every pin must take its activity from the run, or the figures
# would rest on the default activity.
with_output_to_variable text {report_activity_annotation}
set out [open $::env(POWER_FIGURES) w]
puts $out "power at full load"
puts $out [string trim $text]

# Every leaf cell's power (W), summed by tile, SRAMs and the top's own cells
set corner [sta::cmd_corner]
set tile_names [lmap tile $tiles {get_full_name $tile}]
set groups [dict create top_cells 0.0 srams 0.0]
foreach name $tile_names {
  dict set groups $name 0.0
}
set srams 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 0" *] {
  set group top_cells
  if {[get_property $cell ref_name] eq $::env(SRAM)} {
    set group srams
    incr srams
  }
  foreach name $tile_names {
    if {[string first $name/ [get_full_name $cell]] == 0} {
      set group $name
    }
  }
  dict set groups $group [expr {[dict get $groups $group] + [lindex [sta::instance_power $cell $corner] 3]}]
}

foreach name $tile_names {
  puts $out [format "tile %s power_w %.6f" $name [dict get $groups $name]]
}
puts $out [format "top_cells power_w %.6f" [dict get $groups top_cells]]
puts $out [format "srams count %d power_w %.6f" $srams [dict get $groups srams]]
puts $out [format "total power_w %.6f" [tcl::mathop::+ {*}[dict values $groups]]]
puts $out "finished"
close $out
