# Picture of a level's final layout, from its DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [split [string trim [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : ""}]]] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 1000 $::env(IMAGE)
