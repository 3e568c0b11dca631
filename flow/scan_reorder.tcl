# Scan chains ordered again along the clock tree's leaves, before hold repair
#
# The chains were stitched by location before the tree was built, so most
# neighbours in a chain hang on different leaves, and every pair whose
# capture clock comes later than its launch clock needs hold cells. Each
# chain keeps its flops, its ports and its first and last flop, and the
# order by location. Within each window of 16 neighbouring flops the latest
# clock goes first, so that most shift paths go from a later clock to an
# earlier one without long hops between leaves.

# The flop or port that drives a scan input, through buffers and inverter
# pairs
proc scan_source {iterm} {
  set net [$iterm getNet]
  set passed {}
  set inverted 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list [expr {$inverted ? "none" : "port"}] [$bterm getName] $passed]
      }
      return [list none {} $passed]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return [list [expr {$inverted ? "none" : "flop"}] $inst $passed]
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      return [list none {} $passed]
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list none {} $passed]
}

proc scan_clock_arrival {inst} {
  get_property [get_pins [$inst getName]/CLK] arrival_min_rise
}

set block [ord::get_db_block]
set window 16

# each flop's successor, and the buffers on the shift paths
set next [dict create]
set first [dict create]
set shift_buffers {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  lassign [scan_source [$inst findITerm SCD]] kind source passed
  switch $kind {
    flop {
      dict set next [$source getName] $inst
    }
    port {
      dict set first $source $inst
    }
    default {
      utl::error FLW 40 "Scan input of [$inst getName] has no flop or port behind it."
    }
  }
  lappend shift_buffers {*}$passed
}

set reordered 0
foreach port [lsort -dictionary [dict keys $first]] {
  set chain [list [dict get $first $port]]
  while {[dict exists $next [[lindex $chain end] getName]]} {
    lappend chain [dict get $next [[lindex $chain end] getName]]
  }
  set count [llength $chain]
  if {$count < 4} {
    continue
  }

  # The chain keeps its order by location, and within each window of
  # neighbouring flops the latest clock goes first. Whole leaves taken in turn
  # put 0.55 m more wire on the flops' outputs at the top (run flow-16).
  set inner [lrange $chain 1 end-1]
  set order [list [lindex $chain 0]]
  for {set start 0} {$start < [llength $inner]} {incr start $window} {
    set group {}
    foreach inst [lrange $inner $start [expr {$start + $window - 1}]] {
      lappend group [list $inst [scan_clock_arrival $inst]]
    }
    foreach item [lsort -real -decreasing -index 1 $group] {
      lappend order [lindex $item 0]
    }
  }
  lappend order [lindex $chain end]
  if {[llength $order] != $count} {
    utl::error FLW 41 "Chain from $port: [llength $order] flops ordered, $count expected."
  }

  # each scan input joins the output net of the flop before it
  for {set index 1} {$index < $count - 1} {incr index} {
    set inst [lindex $order $index]
    set q [[lindex $order [expr {$index - 1}]] findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_order_[incr ::scan_order_nets]"]
    }
    set scd [$inst findITerm SCD]
    if {[$scd getNet] ne [$q getNet]} {
      $scd disconnect
      $scd connect [$q getNet]
      incr reordered
    }
  }
  # the last flop too, since its predecessor may have changed
  set scd [[lindex $order end] findITerm SCD]
  set q [[lindex $order end-1] findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "scan_order_[incr ::scan_order_nets]"]
  }
  if {[$scd getNet] ne [$q getNet]} {
    $scd disconnect
    $scd connect [$q getNet]
    incr reordered
  }
  utl::info FLW 42 "Chain from $port: $count flops, latest clock first in windows of $window."
}

# buffers of the old shift paths that now drive nothing, back to the flops
set removed 0
set left [lsort -unique $shift_buffers]
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach inst $left {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    } else {
      lappend kept $inst
    }
  }
  set left $kept
}
utl::info FLW 43 "Scan inputs joined to another flop: $reordered, shift path buffers removed: $removed."
