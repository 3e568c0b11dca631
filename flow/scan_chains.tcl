# Scan stitching by location, for the hooks of each level

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach input [$inst getITerms] {
      set mterm [$input getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      # a clock gate passes its CLK pin, a buffer or inverter its one input
      if {[$mterm getName] eq "CLK" || [llength [$inst getITerms]] <= 5} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# A synchronizer's first stage samples another domain or a constant. Its
# output must not be a chain's last, since it would then reach a port.
proc scan_first_stage {inst clock clock_of} {
  # the first register of the synchronizer wrappers, by name
  if {[regexp {\.stage(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  set source [$driver getInst]
  set master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $master]} {
    return 1
  }
  if {[dict exists $clock_of [$source getName]]} {
    return [expr {[dict get $clock_of [$source getName]] ne $clock}]
  }
  return 0
}

# A flop whose reset pin is tied off holds whatever it powers up with, so
# a chain that ends on one shows an unknown scan output after reset.
proc scan_has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# The flops of one chain in snake order: strips from west to east, each taken
# north to south and south to north in turn. With back, the chain runs east
# along the north half and west along the south half, so that it ends near
# where it starts.
proc scan_order {insts strip back} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend keyed [list $inst $x $y]
  }
  set keyed [lsort -integer -index 2 $keyed]
  if {$back} {
    set half [expr {[llength $keyed] / 2}]
    set south [lrange $keyed 0 [expr {$half - 1}]]
    set north [lrange $keyed $half end]
    return [concat [scan_snake $north $strip 0] [lreverse [scan_snake $south $strip 1]]]
  }
  return [scan_snake $keyed $strip 0]
}

proc scan_snake {keyed strip flip} {
  set ranked {}
  foreach item $keyed {
    lassign $item inst x y
    set column [expr {$x / $strip}]
    set rise [expr {($column + $flip) % 2 == 0}]
    lappend ranked [list $inst $column [expr {$rise ? $y : -$y}]]
  }
  set ranked [lsort -integer -index 2 $ranked]
  set ranked [lsort -integer -index 1 $ranked]
  return [lmap item $ranked {lindex $item 0}]
}

# The port's net, made if the port has none
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 2 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# chains: a list of {clock_port scan_in_port scan_out_port}, in chain order.
# Chains of one clock share its flops, split into bands from north to south.
proc stitch_scan_chains {chains strip back} {
  set block [ord::get_db_block]

  set clock_of {}
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    dict set clock_of [$inst getName] $clock
    dict lappend flops $clock $inst
  }

  set used {}
  foreach chain $chains {
    lassign $chain clock
    dict incr count $clock
  }
  foreach clock [dict keys $flops] {
    if {![dict exists $count $clock]} {
      utl::error FLW 3 "[llength [dict get $flops $clock]] scan flops on clock $clock have no chain."
    }
  }

  # bands from north to south, one a chain
  set bands {}
  dict for {clock insts} $flops {
    set keyed [lmap inst $insts {list $inst [lindex [$inst getLocation] 1]}]
    set keyed [lsort -integer -decreasing -index 1 $keyed]
    set total [llength $keyed]
    set parts [dict get $count $clock]
    for {set band 0} {$band < $parts} {incr band} {
      set first [expr {$band * $total / $parts}]
      set last [expr {($band + 1) * $total / $parts - 1}]
      dict set bands $clock $band [lmap item [lrange $keyed $first $last] {lindex $item 0}]
    }
  }

  set index {}
  set number 0
  foreach chain $chains {
    lassign $chain clock scan_in scan_out
    set band [expr {[dict exists $index $clock] ? [dict get $index $clock] : 0}]
    dict set index $clock [expr {$band + 1}]
    set order [scan_order [dict get $bands $clock $band] $strip $back]

    # The chain ends on the flop nearest its end that has a reset and is
    # no synchronizer's first stage.
    set end [expr {[llength $order] - 1}]
    set safe $end
    while {$safe >= 0 && ([scan_first_stage [lindex $order $safe] $clock $clock_of]
                          || ![scan_has_reset [lindex $order $safe]])} {
      incr safe -1
    }
    if {$safe < 0} {
      utl::error FLW 6 "Chain $scan_in to $scan_out has no flop with a reset to end on."
    }
    if {$safe != $end} {
      set last [lindex $order $safe]
      set order [lreplace $order $safe $safe]
      lappend order $last
    }

    set previous [scan_port_net $block $scan_in]
    foreach inst $order {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      set previous [$q getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_link_[incr number]"]
        $q connect $previous
      }
    }

    # the scan output port leaves its tie cell for the chain's last flop
    set bterm [$block findBTerm $scan_out]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $bterm connect $previous
    utl::info FLW 4 "Scan chain $scan_in to $scan_out on $clock: [llength $order] flops, ending on [[lindex $order end] getName]."
  }
}
