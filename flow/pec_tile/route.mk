# global route
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# final report
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/report_route.tcl
