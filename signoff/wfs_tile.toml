# Element tile, hardened and placed four times in the top,
# 150 MHz grade (core clock 6.666 ns)
include = ["signoff/wfs_tile.limits.toml", "signoff/wfs_tile_common.toml"]
design = "designs/wfs_tile.json"

# the constraints take the core clock's period from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/wfs_tile_func.sdc"]
vars = { CORE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/wfs_tile_shift.sdc"]
vars = { CORE_PERIOD = "6.666" }
