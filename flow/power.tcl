# Power of the whole chip at the typical corner, from one testbench run's activity
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set report $::env(POWER_REPORT)

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $::env(SRAM_LIB)

# the tile as its own netlist, so that its cells count
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design wfs

# the core clock at the bench's period, from CORE_PERIOD
read_sdc constraints/wfs_func.sdc
set_propagated_clock [all_clocks]

# The final netlists leave out the antenna diodes that the SPEFs still name.
# Their pins are a few fF on nets that keep all their wire, so the warnings
# are dropped and report_parasitic_annotation judges the match instead.
suppress_message STA 1647
suppress_message STA 1654
read_spef $::env(SPEF_TOP)
foreach tile [get_cells -filter "ref_name == wfs_tile" *] {
  read_spef -path [get_name $tile] $::env(SPEF_TILE)
}

source [file join [file dirname [info script]] annotation.tcl]
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

# annotation, then power of every cell and of the SRAMs alone
lassign [driver_annotation] unannotated partial open
set file [open $report.parasitics w]
puts $file "Found $unannotated unannotated drivers."
puts $file "Found $partial partially unannotated drivers."
puts $file "Found $open drivers without a load."
close $file
report_activity_annotation > $report.activity
report_power -format json -digits 6 > $report.json
set srams [get_cells -hierarchical -filter "ref_name == $::env(SRAM)"]
report_power -instances $srams -format json -digits 6 > $report.srams.json
report_power -digits 4
