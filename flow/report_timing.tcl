# Setup at the slow corner on a placed stage, in the functional mode as signed off
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]]] {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT) w]
puts $out "$level at placement, slow corner, functional mode"
puts $out "wns [format %.3f [sta::worst_slack -max]] ns"
puts $out "tns [format %.3f [sta::total_negative_slack -max]] ns"
close $out
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
report_tns >> $::env(REPORT)
report_wns >> $::env(REPORT)
