# Before the first design repair: the scan_en tree, and each input's buffer
# at its pin
source [file join [file dirname [info script]] scan_enable_tree.tcl]
source [file join [file dirname [info script]] input_buffers.tcl]
