# Delay of a size-1 spare gate driving a routed wire of length L at the slow
# corner, with the flow's parasitics. Each probe is a gate and a load beside
# it on the placed tile, joined by a wire that runs L um in x.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# gate, with the pin that the probe drives and the others held so that it
# passes the edge
set gates {
  nand2_1 {A in B high}
  nor2_1 {A in B low}
  a21oi_1 {A1 in A2 high B1 low}
  o21ai_1 {A1 in A2 low B1 high}
  xor2_1 {A in B low}
  mux2_1 {A0 in A1 low S low}
  inv_1 {A in}
  buf_1 {A in}
}
set lengths {50 100 150 200 250 300 400 500 600 800}

define_corners slow fast
foreach corner {slow fast} name {slow_1p08V_125C fast_1p32V_m40C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$name.lib
}
read_db $::env(STAGE_ODB)
source [file join [file dirname [info script]] set_rc.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [expr {[$core xMin] + 20 * $dbu}]
set y0 [$core yMin]
create_clock -name probe -period 6.666

# one input port, tie cells for the held pins, and per probe a gate, its
# load and the load's output port
set nets(in) [odb::dbNet_create $block probe_in]
[odb::dbBTerm_create $nets(in) probe_in] setIoType INPUT
foreach value {high low} master {sg13g2_tiehi sg13g2_tielo} pin {L_HI L_LO} {
  set tie [odb::dbInst_create $block [$db findMaster $master] probe_$value]
  $tie setLocation $x0 $y0
  $tie setPlacementStatus PLACED
  set nets($value) [odb::dbNet_create $block probe_$value]
  [$tie findITerm $pin] connect $nets($value)
}
set_input_delay 0 -clock probe [get_ports probe_in]
set_input_transition 0.2 [get_ports probe_in]

set number 0
set probes {}
foreach {gate pins} $gates {
  foreach length $lengths {
    incr number
    set driver [odb::dbInst_create $block [$db findMaster sg13g2_$gate] probe_driver_$number]
    set load [odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] probe_load_$number]
    $driver setLocation $x0 $y0
    $load setLocation [expr {$x0 + round($length * $dbu)}] $y0
    foreach inst [list $driver $load] {
      $inst setPlacementStatus PLACED
    }
    dict for {pin value} $pins {
      [$driver findITerm $pin] connect $nets($value)
    }
    set wire [odb::dbNet_create $block probe_wire_$number]
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $wire
      }
    }
    [$load findITerm A] connect $wire
    [$load findITerm B] connect $nets(high)
    set out [odb::dbNet_create $block probe_out_$number]
    [odb::dbBTerm_create $out probe_out_$number] setIoType OUTPUT
    [$load findITerm Y] connect $out
    set_output_delay 0 -clock probe [get_ports probe_out_$number]
    lappend probes [list $gate $length $number]
  }
}
estimate_parasitics -placement

puts "gate        wire um   delay ns   slew ns"
foreach probe $probes {
  lassign $probe gate length number
  with_output_to_variable report {
    report_checks -through probe_load_$number/A -corner slow -path_delay max -fields {slew input_pins} -digits 3
  }
  if {![regexp -line "^\\s*(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+\\S+ probe_load_$number/A " $report -> slew delay time]} {
    utl::error FLW 60 "No timing for probe $number:\n$report"
  }
  puts [format "%-10s %8d %10.3f %9.3f" $gate $length $time $slew]
}
