# Parasitics of a final layout at one corner
#
# The platform's extraction rules are nominal only, and the extraction takes
# one model from them. As at sign-off, the slow corner takes the nominal
# capacitance times 1.12 and the fast corner times 0.88, which is the spread
# of the kit's minimum and maximum rule sets. Resistance stays nominal. The
# factor is written into the capacitance unit of the SPEF.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(SPEF_CORNER)
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $::env(SPEF)

read_db $::env(STAGE_ODB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef.nominal

# capacitance unit
set in [open $spef.nominal]
set out [open $spef w]
set found 0
while {[gets $in line] >= 0} {
  if {$line eq {*C_UNIT 1 PF}} {
    puts $out "*C_UNIT $scale PF"
    set found 1
    break
  }
  puts $out $line
}
fcopy $in $out
close $in
close $out
file delete $spef.nominal
if {!$found} {
  file delete $spef
  error "$spef: no capacitance unit of 1 PF in the extracted header"
}
