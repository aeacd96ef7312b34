# the platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 at 19
set_wire_rc -clock -layer M5
