# Routing settings

# Layer capacities and clock layers for global routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
export CLOCK_MIN_LAYER = M4

# Repair after global routing and before detailed routing (flow/post_grt.tcl): clock
# leaves at the typical corner to GRT_LEAF_TARGET ps, under the specification's 60 ps
# because sign-off extracts the layout on its own, constant nets over the slew limit,
# and setup and hold in both modes with margins in ps. On the route-3 base, global
# route estimates put a 710 ps register file path to a clock gate enable 43 ps short
# of the extraction (setup +17.2 against -16.1 ps), so setup gets 40 ps. Hold estimates
# were within 2 ps of the extraction (-7.8 against -9.2 ps on the worst path). The stock
# repair reported that path fixed in its own session while the saved block still failed
# it, so the hook times the block afresh after legalizing. Hold gets 14 ps: in release
# 1.0 the worst hold endpoint lost 13 ps from global route to the detailed route (+10.0
# to -3.1 ps at FF, runs grt-7 and route-6), and the block is to keep 10 ps at sign-off.
# Slew margins are in percent of the Liberty limit (320 ps). On route-4, 106 pins that
# global route estimates put under the limit read 320 to 365 ps at sign-off: up to 1.17
# times the estimate on ordinary nets and 1.49 times on the scan enable's constant
# nets of 70 loads, which are long and resistive (driver 158 ps, far load 321 ps), so
# the margins are 20% and 35%.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/post_grt.tcl
export GRT_SETUP_MARGIN = 40
export GRT_HOLD_MARGIN = 14
export GRT_LEAF_TARGET = 50
export GRT_SLEW_MARGIN = 20
export GRT_CONSTANT_SLEW_MARGIN = 35
export ECO_FUNC_SDC = $(PROJECT_DIR)/constraints/nprach_func.sdc
export ECO_SHIFT_SDC = $(PROJECT_DIR)/constraints/nprach_shift.sdc

# Detailed routing
export DETAILED_ROUTE_END_ITERATION = 64
