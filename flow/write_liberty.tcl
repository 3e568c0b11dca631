# Liberty view of a final layout at one corner, one corner a session
#
# The macros' views are those of the same corner, and the wires are timed
# from the level's hand-off SPEF of that corner.
source [file join [file dirname [info script]] handoff_common.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(LIBERTY_CORNER)
set name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$name.lib
foreach lib $::env(LIBERTY_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set level [current_design]
read_view_sdc $::env(STAGE_SDC) $::env(LIBERTY_LOGS)/liberty_$corner.sdc

# The flow's own exceptions time scan_en at the shift rate and take the paths
# from test_mode as false. The view gives both with the arcs of any input,
# for the chip to constrain as it uses them.
foreach name {scan_en test_mode} {
  unset_path_exceptions -from [get_ports $name]
}
read_spef $::env(LIBERTY_SPEF)

write_liberty_view $level $corner $::env(LIBERTY)
