# Faults of a saved stage that CI fails on: unconstrained endpoints,
# supply pins without a net, macros off the die or the grid, and signal nets
# without wires once routed. One line a fault class, with its count.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set level $::env(LEVEL)
set stage $::env(STAGE)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [split [string trim [expr {[info exists ::env(MACRO_LIBS_SLOW)] ? $::env(MACRO_LIBS_SLOW) : ""}]]] {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set block [ord::get_db_block]
set ::clock_tree_built [expr {$stage in {cts grt routed final}}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/${level}_func.sdc"}]
with_output_to_variable sdc_text {read_sdc $sdc}

set out [open $::env(REPORT) w]
puts $out "$level at stage $stage"

# constraints that name nothing
set unmatched [regexp -all -line {not found|does nothing} $sdc_text]
puts $out "unmatched_constraints $unmatched"

# Endpoints without a timing check. An input port that drives nothing is
# left out: the sign-off configuration lists those that are meant so.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
foreach line [split $text \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
      && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    continue
  }
  incr unconstrained
  if {$unconstrained <= 5} {
    puts $out "  unconstrained endpoint: $name"
  }
}
puts $out "unconstrained_endpoints $unconstrained"

# supply pins of every instance on a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 5} {
        puts $out "  supply pin without a net: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $out "unconnected_supply_pins $floating"

# macros inside the die, on the 5 nm grid, apart from each other
set die [$block getDieArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
                    && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
  set on_grid [expr {$x % 5 == 0 && $y % 5 == 0}]
  set clear 1
  foreach other $macros {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      set clear 0
    }
  }
  lappend macros $box
  if {!$inside || !$on_grid || !$clear || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    incr illegal
    puts $out "  illegal macro: [$inst getName]"
  }
}
puts $out "illegal_macros $illegal"

# signal nets of two pins or more without wires
if {$stage in {routed final}} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      incr unrouted
      if {$unrouted <= 5} {
        puts $out "  unrouted net: [$net getName]"
      }
    }
  }
  puts $out "unrouted_nets $unrouted"
}
close $out
