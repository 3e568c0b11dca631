# Buffer tree of scan_en, before the first design repair
#
# scan_en reaches every scan flop and clock gate, and switches only at the
# shift rate, so it needs no more buffers than the kit's fanout limit of 8
# asks for. Setup repair would take the tree apart and build its own for
# the functional rate.
source [file join [file dirname [info script]] buffer_tree.tcl]
set block [ord::get_db_block]

# the net behind the port's buffer
set port_net [[$block findBTerm scan_en] getNet]
set root $port_net
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set root [[$inst findITerm X] getNet]
  }
}

lassign [build_buffer_tree $root scan_en_tree sg13g2_buf_2 sg13g2_buf_8] removed sinks buffers levels
utl::info FLW 33 "scan_en: $removed buffers and inverters taken out before the tree."
global_connect
utl::info FLW 31 "scan_en tree: $sinks sinks, $buffers buffers on $levels levels."
