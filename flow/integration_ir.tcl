# Static IR drop of the top at the typical corner, for each way that the chip
# can feed its supply straps
source [file join [file dirname [info script]] integration_common.tcl]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(SRAM)
set results $::env(IR_RESULTS)

read_liberty $platform/lib/sg13g2_stdcell_[cell_library typ].lib
read_liberty $::env(SRAM_DIR)/lib/${sram}_[sram_library typ].lib
read_liberty $::env(HANDOFF_TILE)/wfs_tile_typ.lib
read_db $::env(STAGE_ODB)
read_sdc $::env(HANDOFF_TOP)/wfs_func_$::env(HANDOFF_GRADE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_TOP)/wfs_typ.spef
read_saif -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY)

# The tiles are macros here, with no power of their own in their timing
# view: each draws what the flat analysis of the same run gave it.
set in [open $::env(IR_TILE_POWER)]
set tiles 0
foreach line [split [read $in] \n] {
  if {[regexp {^tile (\S+) power_w ([0-9.]+)$} $line -> tile watts]} {
    set_pdnsim_inst_power -inst $tile -power $watts
    incr tiles
  }
}
close $in
if {$tiles != 4} {
  error "$::env(IR_TILE_POWER): power of $tiles tiles, 4 expected"
}

# Feeds: every pin along its whole length, as the parent of a block feeds
# it; both ends of every TopMetal2 strap, where the chip's grid can join
# them; and the west ends alone.
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach feed {pins ends west} {
  foreach net {VDD VSS} {
    set source [expr {$feed eq "pins" ? {-fed_at_ports} : [list -vsrc $::env(IR_SOURCES)/${net}_$feed.loc]}]
    analyze_power_grid -net $net {*}$source -voltage_file $results/${feed}_$net.csv
  }
}
