# Element tile power grid: Metal1 rails, vertical Metal4 straps, and
# horizontal Metal5 straps that are the tile's supply pins

# global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 and Metal5 both run east to west, so the Metal4 straps join them.
# Each 1.8 um strap with its spacing covers 5 of the 84 Metal4 tracks (0.48 um
# pitch) in its 40.32 um pitch, 6% of them.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile_grid -layer Metal4 -width 1.8 -pitch 40.32 -offset 10.08
add_pdn_stripe -grid tile_grid -layer Metal5 -width 3.0 -pitch 30.24 -offset 7.56
add_pdn_connect -grid tile_grid -layers {Metal1 Metal4}
add_pdn_connect -grid tile_grid -layers {Metal4 Metal5}
