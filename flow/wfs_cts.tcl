# Top level before the clock tree: the tree's aims, and the SRAMs leave the
# clock net
source [file join [file dirname [info script]] cts_aims.tcl]

# Built with the registers, the tree would give the SRAM clock pins a macro
# tree of their own that reaches them far earlier than their address and
# data registers, and hold repair would then pay for the gap. They join the
# register tree after it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 10 "SRAM clock pins taken off the clock net: [llength $::sram_clocks]"
