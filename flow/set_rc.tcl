# Layer and wire parasitics for each corner as sign-off takes them: the
# kit's nominal values with capacitance times 1.12 at the slow corner and
# 0.88 at the fast one. With the nominal values alone, repair left a setup
# miss of 0.097 ns on the top's register read path that sign-off found.
set scales {slow 1.12 fast 0.88 typ 1.0}
set defined [lmap corner [sta::corners] {$corner name}]
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
}
set platform_rc [open $platform_dir/setRC.tcl]
set lines [split [read $platform_rc] \n]
close $platform_rc

foreach corner $defined {
  set scale [dict get $scales $corner]
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} {
      continue
    }
    if {[regexp {\-capacitance\s+(\S+)} $line -> capacitance]} {
      set scaled [expr {$capacitance * $scale}]
      regsub {\-capacitance\s+\S+} $line "-capacitance $scaled" line
    }
    eval $line -corner $corner
  }
}
