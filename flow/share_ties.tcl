# Shared tie cells, after the first design repair
#
# Placement leaves one tie cell for each tied pin that no neighbour serves:
# the SRAMs' BIST, bit-mask and A_DLY pins above all. Neighbouring pins that
# are tied to the same value share one cell here, up to the kit's fanout
# limit and within a short span, and the cells left without a load go. The
# plan's Area section gives the reasons for both bounds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set tie_span [expr {50 * $dbu}]

proc pin_location {iterm} {
  lrange [$iterm getAvgXY] end-1 end
}

proc loads_of {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }
}

set removed 0
set shared 0
set kept {}
foreach {master_name port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [[ord::get_db] findMaster $master_name]

  # pins of the tie nets that have room under the limit
  set pins {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set loads [loads_of $net]
    if {[llength $loads] >= $tie_fanout} {
      continue
    }
    foreach iterm $loads {
      lassign [pin_location $iterm] x y
      lappend pins [list [expr {$y / (10 * $dbu)}] $x $y $iterm $inst]
    }
  }

  # groups of neighbours along each 10 um band
  set groups {}
  set group {}
  foreach pin [lsort -integer -index 0 [lsort -integer -index 1 $pins]] {
    lassign $pin band x y
    if {[llength $group]} {
      set xs [concat [lmap item $group {lindex $item 1}] $x]
      set ys [concat [lmap item $group {lindex $item 2}] $y]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $group] >= $tie_fanout || $span > $tie_span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $pin
  }
  if {[llength $group]} {
    lappend groups $group
  }

  # each group keeps the tie cell nearest its centre
  foreach group $groups {
    set cx [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    set keeper ""
    set best ""
    foreach item $group {
      set inst [lindex $item 4]
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set keeper $inst
      }
    }
    set net [[$keeper findITerm $port] getNet]
    foreach item $group {
      set iterm [lindex $item 3]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
        incr shared
      }
    }
    if {[llength $group] > 1} {
      lappend kept $net
    }
  }

  # tie cells left without a load, the held ones of the revision apart
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} {
      continue
    }
    set net [[$inst findITerm $port] getNet]
    if {[$inst isDoNotTouch]} {
      continue
    }
    if {$net eq "NULL" || ![llength [loads_of $net]]} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
# The tree builder would give each pin its own tie cell again.
foreach net [lsort -unique $kept] {
  $net setDoNotTouch 1
}
# The unread cell of each revision bit stands beside the cell that drives the
# bit, so that a metal change of the bit stays short.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_regs\.u_revision\.g_bit.*)\.u_(high|low)$} $name -> bit kind]} {
    continue
  }
  set port [dict get {high L_HI low L_LO} $kind]
  set net [[$inst findITerm $port] getNet]
  if {$net ne "NULL" && [llength [loads_of $net]]} {
    continue
  }
  set partner [$block findInst $bit.u_[dict get {high low low high} $kind]]
  lassign [$partner getLocation] x y
  $inst setLocation [expr {$x + [[$partner getMaster] getWidth]}] $y
  $inst setOrient [$partner getOrient]
  $inst setPlacementStatus PLACED
}

utl::info FLW 36 "Tie cells shared: $shared pins moved to a neighbour's cell, $removed cells removed."
