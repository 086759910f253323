# Synthesis settings

# Keep the register file and the lanes as hierarchy, so that their area and slack can be reported
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export KEEP_HIERARCHY_MODULES = regfile butterfly_lane

# Push constants across the kept boundaries. Without it, the register file keeps about
# 3,100 gates behind write-port inputs that the top ties off.
export SYNTH_OPT_HIER = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_keep.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 1000000000

# Map adders and logic for delay
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Allow the sequencer's schedule table, which Yosys turns into a 256 x 18 ROM (4,608 bits)
# and then maps to logic
export SYNTH_MEMORY_MAX_BITS = 8192
