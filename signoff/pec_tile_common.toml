# the cluster's SRAMs, which the tile's bench simulates around it
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL declares the ports and ties scan_out low"

# scan shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# the outline stated at RTL freeze (specification, Floorplan): 79.704 x 72.090 um
[[goal]]
figure = "die_width_um"
min = 79.703
max = 79.705

[[goal]]
figure = "die_height_um"
min = 72.089
max = 72.091
