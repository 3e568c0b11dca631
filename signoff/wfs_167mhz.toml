# Winnipeg-WFS top level, 167 MHz grade (core clock 6.0 ns)
include = ["signoff/wfs_167mhz.limits.toml", "signoff/wfs_common.toml"]
design = "design_167mhz.json"

# the constraints take the core clock's period from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/wfs_func.sdc"]
vars = { CORE_PERIOD = "6.0" }

[[mode]]
name = "shift"
sdc = ["constraints/wfs_shift.sdc"]
vars = { CORE_PERIOD = "6.0" }

# The tile's views are its own run's abstract, and its power is that of its
# own sign-off run at this grade. Both grades' runs judge the same layout, so
# the report is named: without it the 150 MHz top counted the 167 MHz run.
[[macro]]
name = "wfs_tile"
lef = "build/wfs_tile/views/wfs_tile.lef"
gds = "build/wfs_tile/final.gds"
lib = { slow = "build/wfs_tile/views/wfs_tile_slow.lib", typical = "build/wfs_tile/views/wfs_tile_typ.lib", fast = "build/wfs_tile/views/wfs_tile_fast.lib" }
report = "build/signoff/wfs_tile_167mhz/report.json"
