# Top-level power grid: Metal1 rails, vertical TopMetal1 straps down to the
# rails and onto the tiles' Metal5, Metal5 straps across the SRAMs' Metal4
# pins, and horizontal TopMetal2 straps that are the block's supply pins

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 3.6 -pitch 40.32 -offset 20.16
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# SRAMs: their VDD!, VDDARRAY! and VSS! run upright on Metal4, so Metal5
# straps cross them and meet the TopMetal1 straps above.
define_pdn_grid -macro -name sram_grid -cells RM_IHPSG13_1P_256x32_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 15.12 -offset 5.04
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# tiles: the TopMetal1 straps land on their Metal5 supply pins
define_pdn_grid -macro -name tile_grid -cells wfs_tile -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}
