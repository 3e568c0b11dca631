# Timing view and abstract of the routed tile, one corner a session
#
# With several corners loaded, every view would get the slow corner's clock
# to output, which hides hold misses at the top.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEW_CORNER)
set name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$name.lib
read_db $::env(STAGE_ODB)

# The views leave out the ports' driving cells: the one on the clock port
# would count into every arc of the model.
set in [open $::env(STAGE_SDC)]
set kept {}
foreach line [split [read $in] \n] {
  if {![string match set_driving_cell* $line]} {
    lappend kept $line
  }
}
close $in
set view_sdc $::env(VIEW_DIR)/view_$corner.sdc
set out [open $view_sdc w]
puts $out [join $kept \n]
close $out
read_sdc $view_sdc
set_propagated_clock [all_clocks]

source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [current_design]_$corner $::env(VIEW_DIR)/[current_design]_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/[current_design].lef
}
