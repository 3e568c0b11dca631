# scan_en's latest arrival (ns) at the scan flops and clock gates of one
# level, at the slow corner of its final layout, counted from the pin
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(MACRO_LIBS_SLOW) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_spef $::env(STAGE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_shift.sdc
set_propagated_clock [all_clocks]

# from the pin itself: the shift budget in front of it comes off
foreach clock [all_clocks] {
  catch {unset_input_delay -clock $clock [get_ports scan_en]}
}
set_input_delay 0 -clock clk [get_ports scan_en]

set out [open $::env(SCAN_ENABLE_FIGURES) w]
puts $out "level $::env(LEVEL)"
foreach {group pattern} {flops sg13g2_sdf* gates sg13g2_slgcp*} {
  set pins {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ $pattern"] {
    lappend pins {*}[get_pins -of_objects $cell -filter "name == SCE"]
  }
  if {![llength $pins]} {
    error "no scan enable pins on $group"
  }
  set latest 0
  set total 0
  foreach pin $pins {
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {![string is double -strict $arrival] || $arrival < 0 || $arrival > 40} {
      error "[get_full_name $pin]: no arrival from scan_en"
    }
    set latest [expr {max($latest, $arrival)}]
    set total [expr {$total + $arrival}]
  }
  puts $out [format "%s count %d latest %.3f mean %.3f" $group [llength $pins] \
    $latest [expr {$total / [llength $pins]}]]
}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^scan_en_tree_\d+$} [$inst getName]]} {
    incr buffers
  }
}
puts $out "tree_buffers $buffers"
puts $out "finished"
close $out
