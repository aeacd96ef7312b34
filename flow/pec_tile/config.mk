export DESIGN_NAME = pec_tile
export DESIGN_NICKNAME = pec_tile
export PLATFORM = asap7

# netlist and constraints are handed in by the make include
export VERILOG_FILES = $(TILE_NETLIST)
export SDC_FILE = $(TILE_SDC)

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# DFFHQx4 has no scan twin, and the platform resets this list, so it is overridden here
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# floorplan: the outline frozen with the RTL, in both grades; the check holds the placed cells
# within the utilization window
export TILE_DIE = 79.704 72.090
export TILE_MARGIN = 1.08
export TILE_UTILIZATION = 62
export TILE_GROWTH = 0.08
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl

# scan
export SCAN_CHAINS = 14
export SCAN_MAX_LENGTH = 400
export SCAN_SPARE = 0.10

# pins
export PRE_IO_PLACEMENT_TCL = $(DESIGN_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# placement
export PLACE_DENSITY = 0.70
export PORT_REGISTER_CELL = SDFHx4_ASAP7_75t_SL
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/write_placed.tcl

# settings of the speed grade
include $(dir $(DESIGN_CONFIG))grade_$(TILE_GRADE).mk
