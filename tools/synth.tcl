# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_FOLDER
# RTL_FILES, SDC, MACRO_LIBS, MACRO_LEFS and PLATFORM_DIR come from tools.mk.
lassign $argv level out
file mkdir $out
set_thread_count 4
set platform $::env(PLATFORM_DIR)

# Slow corner. The kit's cells come first, since the first library sets the units.
# Scan flops are kept for the swap after the floorplan, and clock gates other
# than the instantiated ones are never inferred. Flops map to the plain
# reset flop alone, so that each has one scan twin of known area.
set barred {
  sg13g2_sdf* sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl*
}
read_liberty -dont_use $barred $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib {*}$::env(MACRO_LIBS)
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef {*}$::env(MACRO_LEFS)
flow_source $platform/setRC.tcl
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# hardened blocks and SRAMs are cells of their Liberty
read_rtl -top $level -ignore_assertions {*}$::env(RTL_FILES)

set_reset_inputs {*}[dict get {wfs_tile rst_n wfs {rst_n presetn}} $level]

# Registers keep their names and their polarity, so that the netlist pairs
# register for register with the RTL; constant and equal ones stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# The revision's tie cells stay in pairs, the unread cell of each bit too, so
# that a metal change can swap them. Their nets keep the RTL's names.
if {$level eq "wfs"} {
  set revision_cells [get_cells u_regs.u_revision.g_bit*]
  if {[llength $revision_cells] != 16} {
    error "[llength $revision_cells] tie cells of the revision, 16 expected"
  }
  set_dont_touch $revision_cells
  set_dont_touch [get_nets u_regs.revision[*]]
}

read_sdc -read_dir /opt/signoff $::env(SDC)
synthesize -effort high -stages $out/stages

report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_netlist $out/$level.v
