# Constraints of one mode, written out against a final layout
#
# The port budgets count from the register nearest the mean clock arrival.
# That register is chosen here with both corners loaded and extracted wires,
# and the written SDC names it, so that it no longer needs the helper that
# the committed constraints source.
source [file join [file dirname [info script]] handoff_common.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set mode $::env(SDC_MODE)

# Each speed grade has its own constraints, so the period is never left to
# the constraints' default here.
foreach name {CORE_PERIOD SDC_GRADE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set: the constraints are written for one speed grade"
  }
}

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
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set ::clock_tree_built 1
read_sdc constraints/${level}_${mode}.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(SDC)

# The written driving cells name the slow corner's library. Without it,
# each corner takes the cell from its own library, as the committed
# constraints do.
set in [open $::env(SDC)]
set text [read $in]
close $in
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set out [open $::env(SDC) w]
puts -nonewline $out $text
close $out
insert_line $::env(SDC) "# [view_stamp $level], $mode mode, grade $::env(SDC_GRADE) (CORE_PERIOD $::env(CORE_PERIOD) ns)" 1
