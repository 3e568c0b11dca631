# Period of the core clock clk, in ns, by speed grade: 6.0 for 167 MHz and
# 6.666 for 150 MHz. The layout is closed at 6.0 ns, and both grades judge
# the same layout. CORE_PERIOD comes from the environment or, in sign-off,
# from the mode's variables; without it the faster grade applies. The
# crossings' bounds follow the period too.
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} elseif {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} else {
  set core_period 6.0
}
if {![string is double -strict $core_period] || $core_period < 6.0 || $core_period > 6.666} {
  error "core_period.sdc: CORE_PERIOD '$core_period' is not a grade's period (6.0 to 6.666 ns)"
}
