# Before the first design repair: the scan_en tree, each input's buffer at
# its pin, and the buses' trees
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] input_buffers.tcl]
if {[info exists ::env(BUS_TREES)]} {
  source [file join [file dirname [info script]] bus_trees.tcl]
}
