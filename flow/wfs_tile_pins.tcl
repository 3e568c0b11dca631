# Element tile pins: inputs on the west edge, outputs on the east edge,
# both on Metal3

set_io_pin_constraint -direction input -region left:*
set_io_pin_constraint -direction output -region right:*
