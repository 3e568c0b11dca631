# Top level behind the clock tree: each SRAM clock pin joins the register
# tree beside the registers that drive its address, then timing repair

set block [ord::get_db_block]
set fanout_limit 8

# Leaf nets of the tree under a clock net, with their polarity: nets reached
# through the tree's buffers and inverters that clock registers.
proc clock_leaves {net} {
  set leaves {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_sdf* $master]} {
        incr registers
      } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
          }
        }
      }
    }
    if {$registers > 0 && !$inverted} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc sinks_of {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# the register behind an input pin, through buffers
proc register_behind {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master]} {
      return "NULL"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "NULL"
}

# The tap of a leaf: the net one tree buffer above it, while it keeps its
# polarity and has room under the fanout limit.
proc clock_tap {leaf limit} {
  set driver [[$leaf getFirstOutput] getInst]
  if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return "NULL"
  }
  set parent [[$driver findITerm A] getNet]
  if {$parent eq "NULL" || [sinks_of $parent] >= $limit} {
    return "NULL"
  }
  return $parent
}

# The SRAM's read data takes most of the cycle, so its clock pin taps the
# tree one buffer above the leaf that clocks its address register: it then
# launches a buffer earlier than its registers, which eases the read path
# and hold at its inputs alike. Without room there, the nearest tap serves.
set taps {}
foreach item $::sram_clocks {
  lassign $item name net_name
  set sram [$block findInst $name]
  set pin [$sram findITerm A_CLK]
  set leaves [clock_leaves [$block findNet $net_name]]

  set chosen "NULL"
  set register [register_behind [$sram findITerm {A_ADDR[0]}]]
  if {$register ne "NULL"} {
    set own [[$register findITerm CLK] getNet]
    if {[lsearch -exact $leaves $own] >= 0} {
      set chosen [clock_tap $own $fanout_limit]
    }
  }
  if {$chosen eq "NULL"} {
    lassign [lrange [$pin getAvgXY] end-1 end] x y
    set best ""
    foreach leaf $leaves {
      set tap [clock_tap $leaf $fanout_limit]
      if {$tap eq "NULL"} {
        continue
      }
      lassign [[[$leaf getFirstOutput] getInst] getLocation] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set chosen $tap
      }
    }
  }
  if {$chosen eq "NULL"} {
    utl::error FLW 11 "No tap of $net_name has room for the clock pin of $name."
  }
  $pin connect $chosen
  lappend taps $chosen
  utl::info FLW 12 "Clock pin of $name on [$chosen getName]."
}

# The tree builder sized each tap's buffer for the loads it had then. With
# an SRAM clock pin and its wire added, a single-strength tap reached a
# slew of 0.7 ns at the pin (its limit is 0.595 ns) and launched the read
# 0.3 ns late, so every tap that drives an SRAM gets the strongest tree buffer.
set strongest [[ord::get_db] findMaster sg13g2_buf_8]
foreach tap [lsort -unique $taps] {
  set driver [[$tap getFirstOutput] getInst]
  if {[[$driver getMaster] getName] ne "sg13g2_buf_8"} {
    utl::info FLW 13 "Tap buffer [$driver getName] of [$tap getName]: [[$driver getMaster] getName] to sg13g2_buf_8."
    $driver swapMaster $strongest
  }
}

source [file join [file dirname [info script]] post_cts.tcl]
