# Planned buffer trees for nets of wide fanout, before the first design repair
#
# The sinks are split in halves along the longer side until each group
# holds at most the limit, each group gets a buffer at its centre, and the
# buffers are grouped again the same way up to the root. The tree's buffers
# are dont_touch, so that repair keeps the plan; it may still mend a long
# wire between them.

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

# Tree of buffers prefix_N on nets prefix_net_N over items {iterm x y}
# below net root; returns the buffers and levels
proc plant_tree {root items prefix leaf_master upper_master limit} {
  set block [ord::get_db_block]
  set level 0
  set tree {}
  while {[llength $items] > $limit} {
    incr level
    set master [expr {$level == 1 ? $leaf_master : $upper_master}]
    set next {}
    foreach group [split_groups $items $limit] {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      incr ::buffer_tree_count($prefix)
      set number $::buffer_tree_count($prefix)
      set buffer [odb::dbInst_create $block $master "${prefix}_$number"]
      set net [odb::dbNet_create $block "${prefix}_net_$number"]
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
  foreach item $items {
    set iterm [lindex $item 0]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $root
  }
  foreach buffer $tree {
    $buffer setDoNotTouch 1
  }
  return [list [llength $tree] $level]
}

# Tree on net root, with buffers prefix_N on nets prefix_net_N. Placement
# has already buffered the net for its timing. Its buffers and inverters
# go, and every sink returns to the root. A sink that took the root
# inverted is an error, or with invert_as_needed it goes below one
# inverter prefix_inverter at the centre of those sinks, with a tree of its
# own. Returns the cells taken out, sinks, buffers (the inverter too) and
# levels.
proc build_buffer_tree {root prefix leaf upper {limit 8} {invert_as_needed 0}} {
  set block [ord::get_db_block]
  set leaf_master [[ord::get_db] findMaster $leaf]
  set upper_master [[ord::get_db] findMaster $upper]
  set ::buffer_tree_count($prefix) 0

  set items {0 {} 1 {}}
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
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] && ![$inst isDoNotTouch]} {
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
          set output [$inst findITerm X]
        }
        lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        lappend removed $inst
        continue
      }
      if {$inverted && !$invert_as_needed} {
        utl::error FLW 32 "[$inst getName] takes [$root getName] inverted."
      }
      lassign [lrange [$iterm getAvgXY] end-1 end] x y
      dict lappend items $inverted [list $iterm $x $y]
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
  set sinks [expr {[llength [dict get $items 0]] + [llength [dict get $items 1]]}]

  lassign [plant_tree $root [dict get $items 0] $prefix $leaf_master $upper_master $limit] buffers levels
  set inverted [dict get $items 1]
  if {[llength $inverted]} {
    set x [expr {[tcl::mathop::+ {*}[lmap item $inverted {lindex $item 1}]] / [llength $inverted]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $inverted {lindex $item 2}]] / [llength $inverted]}]
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_2] ${prefix}_inverter]
    set net [odb::dbNet_create $block ${prefix}_inverter_net]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $net
    $inverter setDoNotTouch 1
    lassign [plant_tree $net $inverted ${prefix}_inverted $leaf_master $upper_master $limit] more deeper
    incr buffers [expr {$more + 1}]
    set levels [expr {max($levels, $deeper + 1)}]
  }
  return [list [llength $removed] $sinks $buffers $levels]
}
