# Procedures of the scripts that measure the figures of the integration notes

# Library names of each corner. The SRAM has no -40 C view, so its fast
# corner takes the -55 C one.
proc cell_library {corner} {
  dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner
}

proc sram_library {corner} {
  dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner
}

# The top with its four tiles at one corner, as flat timing reads it: both
# hand-off timing netlists linked with the hierarchy kept, the top's SPEF and
# the tile's SPEF under each tile instance. Returns the tile instances.
proc read_flat_design {corner} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram $::env(SRAM)
  set top $::env(HANDOFF_TOP)
  set tile $::env(HANDOFF_TILE)

  read_liberty $platform/lib/sg13g2_stdcell_[cell_library $corner].lib
  read_liberty $::env(SRAM_DIR)/lib/${sram}_[sram_library $corner].lib
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $::env(SRAM_DIR)/lef/$sram.lef
  read_verilog $tile/wfs_tile_timing.v
  read_verilog $top/wfs_timing.v
  link_design -hier wfs

  read_spef $top/wfs_$corner.spef
  set tiles [get_cells -filter "is_hierarchical == 1" *]
  if {[llength $tiles] != 4} {
    error "[llength $tiles] tile instances found, 4 expected"
  }
  foreach instance $tiles {
    read_spef -path [get_full_name $instance] $tile/wfs_tile_$corner.spef
  }
  return $tiles
}

# Every driver must have its wires, or the figures would leave them out.
source [file join [file dirname [info script]] annotation.tcl]
proc check_annotation {} {
  lassign [driver_annotation] unannotated partial open
  if {$unannotated != 0 || $partial != 0} {
    error "$unannotated drivers have no parasitics and $partial only part of them"
  }
}
