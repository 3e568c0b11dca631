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

# The scan enable tree and the ports' own buffers are no repair, but a root
# lies behind them, at the port.
proc is_passed {inst} {
  expr {[is_repair $inst] || [regexp {^(scan_en_tree_\d+|input_\w+)$} [$inst getName]]}
}

proc signal_pin {inst output} {
  foreach iterm [$inst getITerms] {
    if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
      return $iterm
    }
  }
  error "[$inst getName]: no [expr {$output ? "output" : "input"}] pin"
}

# root of a net: back through repair cells to the first other driver
proc root_net {net} {
  for {set step 0} {$step < 100} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_passed [$driver getInst]]} {
      return $net
    }
    set net [[signal_pin [$driver getInst] 0] getNet]
  }
  error "[$net getName]: no driver within 100 repair cells"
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

# Sinks of a root net through its repair cells, by kind, and the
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

set out [open $::env(REPAIR_LIST) w]
puts $out "# level $::env(REPAIR_LEVEL) stage $::env(REPAIR_STAGE) database [file normalize $::env(REPAIR_ODB)]"
puts $out "# limits $limits"
puts $out "name,master,area_um2,first_stage,root_net,root_driver,driver_master,driver_inputs,sinks,span_um,reset,scan_en,clock_gate,macro,port,data"

set roots [dict create]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_repair $inst]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set stage [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $::env(REPAIR_STAGE)}]

  set net [root_net [[signal_pin $inst 0] getNet]]
  set net_name [$net getName]
  if {![dict exists $roots $net_name]} {
    dict set roots $net_name [concat [driver_of $net] [root_figures $net]]
  }
  set fields [list $name [$master getName] [format %.4f $area] $stage $net_name {*}[dict get $roots $net_name]]
  if {[string first , [join $fields]] >= 0} {
    error "$name: a comma in its fields"
  }
  puts $out [join $fields ,]
  incr count
}
# the scan enable tree's own buffers, which are no repair
set tree 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_en_tree_\d+$} [$inst getName]]} {
    incr tree
  }
}
puts $out "# cells $count root_nets [dict size $roots] scan_en_tree $tree"
close $out
