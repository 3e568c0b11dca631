# Top level behind the clock tree: each SRAM clock pin joins the register
# tree early enough for hold at its inputs, then timing repair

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

# Nets of the tree under a clock net that a buffer drives in the clock's own
# polarity and that have room under the fanout limit, leaves and trunks alike
proc clock_branches {net limit} {
  set branches {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    set driver [$current getFirstOutput]
    if {!$inverted && $driver ne "NULL" && [sinks_of $current] < $limit
        && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      lappend branches $current
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
        }
      }
    }
  }
  return $branches
}

# Worst slack of an SRAM's pins: hold at the fast corner and setup at the
# inputs, and setup on the read data.
proc sram_slacks {name} {
  set hold 1e9
  set setup 1e9
  set read 1e9
  foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_DOUT*} {
    foreach pin [get_pins -quiet "$name/$pattern"] {
      if {$pattern eq "A_DOUT*"} {
        set read [expr {min($read, [get_property $pin slack_max])}]
      } else {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
      }
    }
  }
  if {$hold == 1e9 || $read == 1e9} {
    utl::error FLW 14 "No timed pins on $name."
  }
  return [list $hold $setup $read]
}

# The SRAM's hold time at its inputs is 0.35 to 0.65 ns at the fast corner,
# the more the slower its clock edge, against a clock-to-output of about
# 0.16 ns for the registers that drive them, so an SRAM clocked with its
# registers misses hold by up to 0.9 ns. Its inputs have about 5 ns of setup
# to spare, and its read data takes most of the cycle. Each clock pin
# therefore gets a buffer of its own beside it, for a sharp edge, and the
# buffer taps the tree early enough for hold at the inputs to meet the
# repair's margin with some to spare: the nearest branch that gives this,
# among those that arrive early enough, as timed on the placed tree, with a
# slew of at most 0.45 ns into the buffer. The inputs keep at least 1 ns of
# setup.
set hold_aim [expr {$::env(HOLD_SLACK_MARGIN) + 0.05}]
set setup_floor 1.0
set slew_limit 0.45
set clock_buffer [[ord::get_db] findMaster sg13g2_buf_8]
set buffers {}
foreach item $::sram_clocks {
  lassign $item name net_name
  set pin [[$block findInst $name] findITerm A_CLK]
  set index [llength $buffers]
  set buffer [odb::dbInst_create $block $clock_buffer "sram_clock_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $pin connect $net
  lassign [lrange [$pin getAvgXY] end-1 end] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
}
detailed_placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set taps [dict create]
foreach item $::sram_clocks buffer $buffers {
  lassign $item name net_name
  set input [$buffer findITerm A]
  lassign [$buffer getLocation] x y

  # first the leaf tap nearest the buffer, as the reference
  set chosen "NULL"
  set best ""
  foreach leaf [clock_leaves [$block findNet $net_name]] {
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
  if {$chosen eq "NULL"} {
    utl::error FLW 11 "No tap of $net_name has room for the clock pin of $name."
  }
  $input connect $chosen
  estimate_parasitics -placement
  lassign [sram_slacks $name] hold setup read
  set reference [get_property [get_pins [[[$chosen getFirstOutput] getInst] getName]/X] arrival_min_rise]
  utl::info FLW 15 [format "Clock pin of %s at the nearest leaf tap %s: hold %.3f, setup %.3f, read %.3f ns." \
    $name [$chosen getName] $hold $setup $read]
  $input disconnect

  # then the branches that arrive early enough, nearest first
  set latest [expr {$reference - ($hold_aim - $hold)}]
  set candidates {}
  foreach branch [clock_branches [$block findNet $net_name] $fanout_limit] {
    set driver [[$branch getFirstOutput] getInst]
    if {[lsearch -exact $buffers $driver] >= 0
        || [get_property [get_pins [$driver getName]/X] arrival_min_rise] > $latest} {
      continue
    }
    lassign [$driver getLocation] bx by
    lappend candidates [list $branch [expr {abs($bx - $x) + abs($by - $y)}]]
  }
  set result [list $chosen $hold $setup $read]
  set found 0
  foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 39] {
    set branch [lindex $candidate 0]
    $input connect $branch
    estimate_parasitics -placement
    set slacks [sram_slacks $name]
    set slew [get_property [get_pins [$buffer getName]/A] slew_max_rise]
    $input disconnect
    lassign $slacks hold setup read
    if {$setup < $setup_floor || $slew > $slew_limit} {
      continue
    }
    if {$hold >= $hold_aim} {
      set result [list $branch {*}$slacks]
      set found 1
      break
    }
    if {$hold > [lindex $result 1]} {
      set result [list $branch {*}$slacks]
    }
  }
  # none early enough for the aim: the branch of best hold among all that
  # arrive before the nearest leaf tap
  if {!$found} {
    set candidates {}
    foreach branch [clock_branches [$block findNet $net_name] $fanout_limit] {
      set driver [[$branch getFirstOutput] getInst]
      if {[lsearch -exact $buffers $driver] >= 0
          || [get_property [get_pins [$driver getName]/X] arrival_min_rise] > $reference} {
        continue
      }
      lassign [$driver getLocation] bx by
      lappend candidates [list $branch [expr {abs($bx - $x) + abs($by - $y)}]]
    }
    foreach candidate [lrange [lsort -integer -index 1 $candidates] 0 39] {
      set branch [lindex $candidate 0]
      $input connect $branch
      estimate_parasitics -placement
      set slacks [sram_slacks $name]
      set slew [get_property [get_pins [$buffer getName]/A] slew_max_rise]
      $input disconnect
      lassign $slacks hold setup read
      if {$setup < $setup_floor || $slew > $slew_limit} {
        continue
      }
      if {$hold > [lindex $result 1]} {
        set result [list $branch {*}$slacks]
      }
    }
  }
  lassign $result chosen hold setup read
  $input connect $chosen
  dict lappend taps [$chosen getName] $buffer
  utl::info FLW 12 [format "Clock pin of %s through %s on %s: hold %.3f, setup %.3f, read %.3f ns%s." \
    $name [$buffer getName] [$chosen getName] $hold $setup $read [expr {$found ? "" : ", short of the aim"}]]
}

# The wires to the SRAMs' buffers run up to 1 mm from the trunks. Hung on
# the trunks, they slowed every register below them and put the top's mean
# insertion 0.4 ns later at the slow corner. Each tap therefore drives them
# through a buffer of its own beside the trunk's buffer, and a small one,
# because its input still loads the trunk: the mean moved 0.1 ns with
# sg13g2_buf_16 there and 0.05 ns with sg13g2_buf_4.
set feed_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set index 0
dict for {tap_name loads} $taps {
  set tap [$block findNet $tap_name]
  set feed [odb::dbInst_create $block $feed_buffer "sram_clock_feed_buffer_$index"]
  set net [odb::dbNet_create $block "sram_clock_feed_$index"]
  $net setSigType CLOCK
  incr index
  foreach load $loads {
    [$load findITerm A] disconnect
    [$load findITerm A] connect $net
  }
  [$feed findITerm X] connect $net
  [$feed findITerm A] connect $tap
  $feed setLocation {*}[[[$tap getFirstOutput] getInst] getLocation]
  $feed setPlacementStatus PLACED
  utl::info FLW 13 "Tap $tap_name feeds [llength $loads] SRAM clock buffers through [$feed getName]."
}
detailed_placement
estimate_parasitics -placement
foreach item $::sram_clocks {
  lassign $item name
  lassign [sram_slacks $name] hold setup read
  utl::info FLW 16 [format "Clock pin of %s fed: hold %.3f, setup %.3f, read %.3f ns." $name $hold $setup $read]
}

source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] post_cts.tcl]
