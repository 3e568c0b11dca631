# Worst slack at each interface of the top with its tiles, one mode and corner
source [file join [file dirname [info script]] integration_common.tcl]
set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)

read_flat_design $corner
check_annotation
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_TOP)/wfs_${mode}_$::env(HANDOFF_GRADE).sdc
set_propagated_clock [all_clocks]

set out [open $::env(PORT_FIGURES) w]
puts $out "mode $mode"
puts $out "corner $corner"

# Interfaces as the notes list them. The resets have no hold check, since the
# constraints bound them by a maximum delay alone, and are timed to the
# registers that they reach: the bound also ends on the bypass multiplexers'
# unselected inputs, which lead nowhere in functional mode.
set interfaces {
  apb_in {psel penable pwrite paddr* pwdata*} {max min}
  apb_out {prdata* pready pslverr} {max min}
  stream_in {coef_valid coef_last coef_data*} {max min}
  stream_out {coef_ready} {max min}
  strobe {epoch_strobe} {max min}
  element_out {elem_valid elem_first elem_data*} {max min}
  test_in {scan_en test_mode scan_in*} {max min}
  scan_out {scan_out*} {max min}
  resets {rst_n presetn} {max}
}

foreach {name patterns sides} $interfaces {
  set ports [get_ports $patterns]
  if {$name eq "resets"} {
    set ends [list -from $ports -to [all_registers]]
  } elseif {[get_property [lindex $ports 0] direction] eq "input"} {
    set ends [list -from $ports]
  } else {
    set ends [list -to $ports]
  }
  foreach side $sides {
    set check [dict get {max setup min hold} $side]
    set paths [find_timing_paths {*}$ends -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      error "$name: no timed $check path in mode $mode at the $corner corner"
    }
    set path [lindex $paths 0]
    puts $out [format "%s %s slack %.3f from %s to %s" $name $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

puts $out "finished"
close $out

# worst paths of the tightest interfaces and of the resets, in full
set report $::env(PORT_PATHS)
report_checks -from [get_ports {coef_valid coef_last coef_data*}] -path_delay max -format full_clock_expanded -digits 3 > $report
report_checks -to [get_ports {elem_data*}] -path_delay max -format full_clock_expanded -digits 3 >> $report
report_checks -from [get_ports {scan_en test_mode scan_in*}] -path_delay min -format full_clock_expanded -digits 3 >> $report
report_checks -from [get_ports {rst_n presetn}] -to [all_registers] -path_delay max -format full_clock_expanded -digits 3 >> $report
