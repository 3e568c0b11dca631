# The tree's skew and slew aims join the builder's options
source $::env(CTS_OPTIONS_TCL)
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [cts_aim_options]]
utl::info FLW 24 "clock tree options: $::env(CTS_ARGS)"
