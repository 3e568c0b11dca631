# Input buffers at their pins, before the first design repair
#
# Timing-driven placement pulls a port's buffer (or the inverter that took
# its place) toward its loads, up to 1.6 mm from the pin, and whatever
# drives the pin then drives that wire. A timing view can give it only as a
# lumped pin capacitance, which read up to 60 ps off the tile's layout.
# Each input's buffer moves to its pin, at a strength of 4 at least since
# dont_touch then keeps later repairs from taking it out or sizing it. The
# wire behind it is the buffer's to drive and the repairs' to mend.
set block [ord::get_db_block]
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set moved 0
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  # an input under case analysis in the flow has none yet
  if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|inv)_} [[$buffer getMaster] getName]]} {
    set name input_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set inner [odb::dbNet_create $block ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
    incr added
  }
  lassign [$bterm getFirstPinLocation] found x y
  set width [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$buffer getMaster] getName] -> kind strength
  if {$strength < 4} {
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_${kind}_4]
  }
  $buffer setDoNotTouch 1
  incr moved
}
utl::info FLW 38 "Input buffers moved to their pins: $moved, $added of them new."
