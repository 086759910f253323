# Placement settings

# Fronthaul stages and scan chains
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/fh_place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_ORDER_FILE = $(WORK_HOME)/scan_chains.txt

# Pins: vertical layer on the north and south edges, horizontal on the west and east
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export IO_PLACER_V = M5
export IO_PLACER_H = M6

# Global placement, timing driven at the mission clock
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/after_global_place.tcl
export PLACE_DENSITY = 0.60
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
