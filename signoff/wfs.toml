# Winnipeg-WFS top level, 150 MHz grade (core clock 6.666 ns)
include = ["signoff/wfs.limits.toml", "signoff/wfs_common.toml"]
design = "design.json"

# the constraints take the core clock's period from CORE_PERIOD
[[mode]]
name = "func"
sdc = ["constraints/wfs_func.sdc"]
vars = { CORE_PERIOD = "6.666" }

[[mode]]
name = "shift"
sdc = ["constraints/wfs_shift.sdc"]
vars = { CORE_PERIOD = "6.666" }
