# Buffer trees of the buses in BUS_TREES, before the first design repair
#
# A bus bit that fans out across the lanes was left to repair, which split
# it for fanout and then again for setup: 278 buffers on weight_data in
# release 1.3, against 128 that the fanout limit asks for. Each bit gets a
# planned tree instead, of small buffers since these registers change only
# when the weights are loaded and have most of the cycle to spare. Sinks
# that take a bit inverted share one inverter, with a tree below it. Each
# buffer drives 6 loads at most: the layout tool's design repair splits
# about a third of the nets of 7 or 8 loads, though none breaks a limit
# (run flow-23: 252 repair cells on trees of 8).
source [file join [file dirname [info script]] buffer_tree.tcl]
set block [ord::get_db_block]

# Each entry of BUS_TREES is a regular expression for a bus's name, without
# the bit (gen_lane\\?\[\d\\?\]\.u_lane\.load_data matches each lane's).
foreach bus [regexp -all -inline {\S+} $::env(BUS_TREES)] {
  set roots [dict create]
  foreach net [$block getNets] {
    if {[regexp "^${bus}\\\\?\\\[\\d+\\\\?\\\]\$" [$net getName]]} {
      dict set roots [$net getName] $net
    }
  }
  if {![dict size $roots]} {
    utl::error FLW 34 "No net of bus $bus found for its buffer tree."
  }

  # the trees take out buffers and their nets, so the roots are found first
  set totals {0 0 0 0}
  dict for {name net} $roots {
    set prefix [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]_tree
    set counts [build_buffer_tree $net $prefix sg13g2_buf_2 sg13g2_buf_4 6 1]
    set totals [lmap total $totals count $counts {expr {$total + $count}}]
  }
  lassign $totals removed sinks buffers
  utl::info FLW 35 "$bus trees: [dict size $roots] bits, $sinks sinks, $buffers buffers, $removed buffers taken out."
}
global_connect
