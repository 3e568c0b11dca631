# Drivers without parasitics, from the annotation report's own list
#
# A driver that reaches no load, such as the open output of a spare cell or
# of an unread revision tie cell, has no wire to annotate, so it is counted
# apart. Every other listed pin counts as missing, and a list that doesn't add
# up to the report's totals stops the session.

# loads and ports on a pin's net, 0 where it has no net
proc driver_loads {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  return [expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net]]}]
}

proc driver_annotation {} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set counts [dict create unannotated 0 partial 0 open 0]
  set totals [dict create]
  set section ""
  foreach line [split $report "\n"] {
    set text [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers\.$} $text -> total]} {
      set section unannotated
      dict set totals unannotated $total
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $text -> total]} {
      set section partial
      dict set totals partial $total
      continue
    }
    if {$text eq ""} {
      continue
    }
    if {$section eq ""} {
      error "annotation report: unparsed line '$text'"
    }
    set pin [get_pins -quiet $text]
    if {$section eq "unannotated" && [llength $pin] == 1 && ![driver_loads $pin]} {
      dict incr counts open
    } else {
      dict incr counts $section
    }
  }
  foreach section {unannotated partial} {
    set listed [dict get $counts $section]
    if {$section eq "unannotated"} {
      incr listed [dict get $counts open]
    }
    if {![dict exists $totals $section] || [dict get $totals $section] != $listed} {
      error "annotation report: $section drivers listed $listed, totals $totals"
    }
  }
  return [list [dict get $counts unannotated] [dict get $counts partial] [dict get $counts open]]
}
