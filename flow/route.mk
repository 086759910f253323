# Routing settings

# Layer capacities and clock layers for global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export CLOCK_MIN_LAYER = M4

# Detailed routing
export DETAILED_ROUTE_END_ITERATION = 64
