# Buffer tree of scan_en, before the first design repair
#
# scan_en reaches every scan flop and clock gate, and switches only at the
# shift rate, so it needs no more buffers than the kit's fanout limit of 8
# asks for. The sinks are split in halves along the longer side until each
# group holds 8 or fewer, each group gets a buffer at its centre, and the
# buffers are grouped again the same way up to the port's buffer. Setup
# repair would take the tree apart and build its own for the functional
# rate, so the tree's buffers are dont_touch; repair may still mend a long
# wire between them.
set block [ord::get_db_block]
set fanout_limit 8
set leaf_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set upper_buffer [[ord::get_db] findMaster sg13g2_buf_8]

# groups of at most the limit, by halving along the longer side; the cut
# keeps whole groups on one side where it can, so few are left half full
proc split_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {($groups / 2) * $limit}]
  concat [split_groups [lrange $sorted 0 $cut-1] $limit] [split_groups [lrange $sorted $cut end] $limit]
}

# the net behind the port's buffer
set port_net [[$block findBTerm scan_en] getNet]
set root $port_net
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    set root [[$inst findITerm X] getNet]
  }
}

# Placement has already buffered the net for its timing at the functional
# rate. Its buffers and inverter pairs go, and every sink, which must see
# scan_en in its own polarity, returns to the root.
set items {}
set removed {}
set queue [list [list $root 0]]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
      set output [$inst findITerm Y]
      if {$output eq "NULL"} {
        set output [$inst findITerm X]
      }
      lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
      lappend removed $inst
      continue
    }
    if {$inverted} {
      utl::error FLW 32 "[$inst getName] takes scan_en inverted."
    }
    lassign [lrange [$iterm getAvgXY] end-1 end] x y
    lappend items [list $iterm $x $y]
  }
}
foreach inst $removed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isOutputSignal]} {
          $load disconnect
        }
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
}
foreach item $items {
  [lindex $item 0] connect $root
}
set sinks [llength $items]
utl::info FLW 33 "scan_en: [llength $removed] buffers and inverters taken out before the tree."

# one level at a time, from the sinks up
set level 0
set buffers 0
set tree {}
while {[llength $items] > $fanout_limit} {
  incr level
  set master [expr {$level == 1 ? $leaf_buffer : $upper_buffer}]
  set next {}
  foreach group [split_groups $items $fanout_limit] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    incr buffers
    set buffer [odb::dbInst_create $block $master "scan_en_tree_$buffers"]
    set net [odb::dbNet_create $block "scan_en_tree_net_$buffers"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend tree $buffer
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
    lappend next [list [$buffer findITerm A] $x $y]
  }
  set items $next
}
if {$level > 0} {
  foreach item $items {
    [lindex $item 0] connect $root
  }
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}
global_connect
utl::info FLW 31 "scan_en tree: $sinks sinks, $buffers buffers on $level levels."
