# Aims of the clock tree that the layout tool's clock_tree_synthesis takes
# as options of its own: the skew bound (CTS_MAX_SKEW) and the slew at the
# register clock pins (CTS_MAX_SLEW). OpenROAD's has neither: with it this
# proc returns none.
proc cts_aim_options {} {
  set options {}
  if {[info exists ::env(CTS_MAX_SKEW)]} {
    lappend options -max_skew $::env(CTS_MAX_SKEW)
  }
  if {[info exists ::env(CTS_MAX_SLEW)]} {
    lappend options -max_slew $::env(CTS_MAX_SLEW)
  }
  return $options
}
