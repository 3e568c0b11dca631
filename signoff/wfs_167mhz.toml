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
