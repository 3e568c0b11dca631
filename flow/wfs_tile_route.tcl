# Element tile: global routing capacity by layer
#
# Detailed routing is slowest where Metal2 is crowded over the cell pins,
# so global routing leaves most of it free. Without Metal5 for signals,
# Metal3 keeps most of its capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
set_routing_layers -signal Metal2-Metal4

# The scan_en tree's nets are dont_touch from here on, as at the top: repair
# at global routing split about 150 of them although none broke a limit.
# A net that the tree builder left over the fanout limit stays free.
set block [ord::get_db_block]
set held 0
foreach net [$block getNets] {
  if {![string match scan_en_tree_net_* [$net getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads <= 8} {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 22 "scan_en tree nets held as they are: $held"

source [file join [file dirname [info script]] grt_repair.tcl]
