# Top level before global routing: capacity by layer, and antenna diodes at
# the tiles' boundary

# Detailed routing is slowest where Metal2 is crowded over the cell pins,
# so global routing leaves most of it free, and some of Metal3.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1
# clock nets above the leaves on the two highest signal layers
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The tile's abstract has no antenna areas, so the repair can't see a long
# top-level wire into a tile input, or one from a tile output to a gate. A
# diode goes beside each tile input pin and beside each gate that a tile
# drives from afar. The element port buffers beside the tiles' east edges
# get none: their wires are a few microns long, and the diodes would crowd
# the narrow strip that holds them.
set diode [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block diode net x y} {
  set name "tile_antenna_[incr ::tile_antennas]"
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set ::tile_antennas 0
set near [expr {100 * $dbu}]

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "wfs_tile"} {
    continue
  }
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [lrange [$iterm getAvgXY] end-1 end] x y
      add_diode $block $diode $net [expr {$x - 2 * $dbu}] $y
    } elseif {[$iterm isOutputSignal]} {
      lassign [lrange [$iterm getAvgXY] end-1 end] pin_x pin_y
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$tile getMaster]} {
          lassign [[$load getInst] getLocation] x y
          if {abs($x - $pin_x) + abs($y - $pin_y) > $near} {
            add_diode $block $diode $net $x $y
          }
        }
      }
    }
  }
}
utl::info FLW 20 "Antenna diodes at the tiles' boundary: $::tile_antennas"
global_connect
detailed_placement
check_placement

# The scan_en tree's nets are dont_touch from here on. Repair at global
# routing had split 89 to 322 of them although none broke a limit: their
# slew was at most 0.38 ns against the kit's 2.5 ns, and each kept to the
# fanout limit. The few nets that a tile's diode takes to nine loads stay
# free, so that the repair mends their fanout.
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
utl::info FLW 21 "scan_en tree nets held as they are: $held"

source [file join [file dirname [info script]] grt_repair.tcl]
