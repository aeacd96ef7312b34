# settings of the small tile in tile_pin_on_wrong_edge.def
export TILE_UTILIZATION = 62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS = 1
export SCAN_MAX_LENGTH = 400
export SCAN_SPARE = 0.10
