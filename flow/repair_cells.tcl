# Repair cells of one stage database, each with the net that it serves
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(REPAIR_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::repair_names {^(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|hold|input|output)\d+$}

# The earlier stages' lists were each written from their own database. A
# name that one of them holds keeps the stage given there.
set first_stage [dict create]
set earlier [expr {[info exists ::env(REPAIR_EARLIER)] ? $::env(REPAIR_EARLIER) : ""}]
foreach list_file [split [string trim $earlier]] {
  set handle [open $list_file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^([^#,][^,]*),[^,]*,[^,]*,([^,]+),} $line -> name stage] && $name ne "name"
        && ![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  close $handle
}

# kit limits and signal wire values, for the summary's wire-length threshold
set handle [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty_head [read $handle 4000]
close $handle
set handle [open $platform/setRC.tcl]
set rc_text [read $handle]
close $handle
set limits {}
foreach attribute {max_transition max_capacitance max_fanout} {
  if {![regexp "default_$attribute : (\[0-9.]+);" $liberty_head -> value]} {
    error "kit Liberty: no default_$attribute"
  }
  lappend limits $attribute $value
}
if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $rc_text -> resistance capacitance]} {
  error "setRC.tcl: no signal wire values"
}
lappend limits wire_resistance $resistance wire_capacitance $capacitance

proc is_repair {inst} {
  regexp $::repair_names [$inst getName]
}

# The planned trees, the ports' own buffers and the plain buffers and
# inverters of the netlist are no repair, but a root lies behind them. Clock
# tree cells stop the trace, and spare cells drive nothing.
set ::tree_names {^(scan_en|[A-Za-z]\w*_\d+)_tree(_inverted)?_(\d+|inverter)$}

proc is_tree {inst} {
  regexp $::tree_names [$inst getName]
}

proc is_passed {inst} {
  if {[is_repair $inst] || [is_tree $inst] || [regexp {^input_\w+$} [$inst getName]]} {
    return 1
  }
  if {![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
      || [regexp {^(clkbuf|clkload|sram_clock|spare_)} [$inst getName]]} {
    return 0
  }
  set output [signal_pin $inst 1]
  expr {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"}
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName]: no [expr {$output ? "output" : "input"}] pin"
}

# root of a net: back through passed cells to the first other driver
proc root_net {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_passed [$driver getInst]]} {
      return $net
    }
    set input [[signal_pin [$driver getInst] 0] getNet]
    if {$input eq "NULL"} {
      return $net
    }
    set net $input
  }
  error "[$net getName]: no driver within 100 passed cells"
}

# Driver of a root net, its master, and what drives each of the driver's
# inputs, so that a reset behind its scan bypass multiplexer can be told
# from another.
proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set root [root_net [$iterm getNet]]
        set source [$root getFirstOutput]
        lappend inputs [expr {$source eq "NULL" ? [$root getName] : [[$source getInst] getName]}]
      }
    }
    return [list [$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName] [join $inputs {;}]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return [list [$bterm getName] port {}]
    }
  }
  return {none none {}}
}

# Sinks of a root net through its passed cells, by kind, and the
# half-perimeter of their bounding box
proc root_figures {net} {
  set kinds [dict create reset 0 scan_en 0 clock_gate 0 macro 0 port 0 data 0]
  set xs {}
  set ys {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_passed $inst]} {
        set next [[signal_pin $inst 1] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
        continue
      }
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "RESET_B"} {
        dict incr kinds reset
      } elseif {$pin eq "SCE"} {
        dict incr kinds scan_en
      } elseif {[string match *lgcp* [$master getName]]} {
        dict incr kinds clock_gate
      } elseif {[$master isBlock]} {
        dict incr kinds macro
      } else {
        dict incr kinds data
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict incr kinds port
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  set sinks [tcl::mathop::+ {*}[dict values $kinds]]
  set span 0.0
  if {[llength $xs]} {
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                           + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
  }
  return [list $sinks [format %.1f $span] {*}[dict values $kinds]]
}

# bus of a register or port, without escapes, bit or cell suffix
proc bus_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} name
  regsub {\[[0-9]+\]$} $name {} name
  return $name
}

# Registers, input ports and macros in the combinational fan-in of a root
# net, by bus, so that the summary can tell the logic that the net belongs
# to. A cone of more than 5000 cells is given as wide.
proc source_buses {net} {
  set buses [dict create]
  set seen [dict create]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set driver [$current getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
          dict set buses [bus_name [$bterm getName]] 1
        }
      }
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $seen $inst]} {
      continue
    }
    dict set seen $inst 1
    if {[dict size $seen] > 5000} {
      return wide
    }
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      dict set buses [bus_name [$inst getName]] 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  join [lsort [dict keys $buses]] {;}
}

set out [open $::env(REPAIR_LIST) w]
puts $out "# level $::env(REPAIR_LEVEL) stage $::env(REPAIR_STAGE) database [file normalize $::env(REPAIR_ODB)]"
puts $out "# limits $limits"
puts $out "name,master,area_um2,first_stage,root_net,root_driver,driver_master,driver_inputs,sinks,span_um,reset,scan_en,clock_gate,macro,port,data,sources,origin"

# repair cells, then the planned trees' own buffers
set roots [dict create]
set counts {repair 0 tree 0}
foreach {origin selected} {repair is_repair tree is_tree} {
  foreach inst [$block getInsts] {
    if {![$selected $inst]} {
      continue
    }
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $::env(REPAIR_STAGE)}]

    set net [root_net [[signal_pin $inst 0] getNet]]
    set net_name [$net getName]
    if {![dict exists $roots $net_name]} {
      dict set roots $net_name [concat [driver_of $net] [root_figures $net] [list [source_buses $net]]]
    }
    set fields [list $name [$master getName] [format %.4f $area] $stage $net_name {*}[dict get $roots $net_name] $origin]
    if {[string first , [join $fields]] >= 0} {
      error "$name: a comma in its fields"
    }
    puts $out [join $fields ,]
    dict incr counts $origin
  }
}
puts $out "# cells [dict get $counts repair] tree_buffers [dict get $counts tree] root_nets [dict size $roots]"
close $out
