# Clock tree settings

# Tree of BUFx12 on M5, with the SRAM clock pins taken off before the tree is built.
# The builder puts the clock gates on a tree of their own and clusters them like macros
# (up to 168 um across by default), so their leaves are kept to 40 um. Register
# leaves keep the builder's own clustering. A limit of 20 um made it choose clusters
# of 30 sinks, and 136 clock pins passed 60 ps of slew at TT after global route,
# against 14 with its own choice (run grt-3).
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L \
	-macro_clustering_size 8 -macro_clustering_max_diameter 40
export CLOCK_WIRE_LAYER = M5

# Tie cells, split to one a load before the tree
export TIE_CELL_PINS = TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H

# Each SRAM clock gets a buffer fed from the tree within 80 um, to arrive 25 ps ahead of
# its hop buffer's registers, so that the SRAM inputs meet their 50 ps hold without buffers
export SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_DELAY = 20
export SRAM_CLOCK_REACH = 80
export SRAM_CLOCK_LEAD = 25

# Clock gates whose registers arrive more than GATE_EARLY_LIMIT ps before the mean of the
# clk registers get a chain of GATE_DELAY_BUFFER cells ahead of their clock pin, sized
# from GATE_DELAY_STEP ps a buffer at first and then from the delay measured
export GATE_DELAY_BUFFER = BUFx4_ASAP7_75t_L
export GATE_EARLY_LIMIT = 15
export GATE_DELAY_STEP = 25
export SRAM_DATA_GATE = *u_merge_gate*
export SRAM_DATA_LAG = 15

# Scan chain ends further than 15 ps from the mean clock arrival are swapped for the
# flop nearest the mean among the 40 next to them
export SCAN_END_OFFSET = 15
export SCAN_END_SEARCH = 40
export SCAN_TREE_ORDER_FILE = $(WORK_HOME)/scan_chains_tree.txt

# Repair after the tree, once the port budgets count from the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
export TREE_SDC = $(PROJECT_DIR)/constraints/nprach_func.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Leave the stock metrics out, because flow/stage_report.tcl reports each stage
export SKIP_REPORT_METRICS = 1

# Tree buffers further than this (um, Manhattan) from the centroid of their loads move to
# it after the tree is built (flow/post_cts.tcl)
export CLOCK_BUFFER_RECENTRE = 20

# Leaf buffers of these clocks move to the branch buffer nearest them when it is nearer
# than their own by more than CLOCK_REHANG_GAIN um (flow/post_cts.tcl). Only pclk: its
# tree has two branches over one group of APB registers (run signoff-7). The clk tree's
# arrivals are set by the gate delays and the SRAM feeds, tuned on its tree as built.
export CLOCK_REHANG_CLOCKS = pclk
export CLOCK_REHANG_GAIN = 10
