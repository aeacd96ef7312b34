# the platform estimates clock wires at 51 ohm/um, but the tree is routed on M5 at 19
set_wire_rc -clock -layer M5

# the spare flip-flops are sinks, and the tree builder stops on one that is dont_touch
source [file join [file dirname [info script]] .. spares.tcl]
spare_flops_hold 0
