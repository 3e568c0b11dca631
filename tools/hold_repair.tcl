# Hold repair that pads only the ends missing the margin, for the routed top
# (flow/wfs_eco.tcl). The layout tool's repair otherwise also pads ends that
# meet the margin narrowly, as a guard band for coupling, and sign-off needs
# none of that padding. OpenROAD's repair_timing has no such option: with
# another tool this proc runs a plain hold repair.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}

# options of the repair after global routing (flow/grt_repair.tcl), with the
# same effect on hold; with OpenROAD this returns none
proc hold_repair_options {} {
  return {-hold_missed_only}
}
