# Tuolumne-NPRACH ECO 1 sign-off configuration: saturating error counters on release 1.1
include = "signoff/nprach_eco1.limits.toml"
design = "build/eco1/$bench.json"
patience = 4

# Flow folder, and the bench: the patched bench (design), or release 1.1's locked bench on
# the patched RTL (locked_bench). The ECO's variant holds the patched RTL's synthesis and
# its layout.
[vars]
flow = "build/flow"
bench = "design"

[files]
synth = "$flow/results/asap7/nprach/eco1/1_2_yosys.v"
odb = "$flow/results/asap7/nprach/eco1/6_final.odb"
gds = "$flow/results/asap7/nprach/eco1/6_final.gds"

# Release 1.1's final database, which the ECO patches in place
[frozen]
start = "$flow/results/asap7/nprach/eco/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]

# Hop buffers
[[macro]]
name = "fakeram_256x128"
model = ["$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/nprach_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nprach_shift.sdc"]

# Scan is stitched by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan flop and stitches the chains after placement"

# Crossings between clk and pclk
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset input enters its own two-flop synchronizer and acts synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_request_q*", "u_apb_regs.flush_request_q*", "u_apb_regs.snapshot_request_q*", "u_apb_regs.commit_ack_q*", "u_apb_regs.flush_ack_q*", "u_apb_regs.snapshot_ack_q*", "u_apb_regs.configured_q*"]
reason = "four-phase request and acknowledge of the configuration, flush and snapshot transfers, and the configured level"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_q*", "u_apb_regs.counters_held_q*"]
reason = "held data, stable from request to acknowledge, captured only on the synchronized request or acknowledge"

# Inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["tone_data[63]", "apb_addr[0]", "apb_addr[1]", "apb_wdata[15]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "reserved beat bit, byte offset within a word, and write-data bits above the widest register"

# Drivers and loads of every port, as the SDCs set them
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Scan ports in functional mode, idle, with half a period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# Outputs that the formats hold at zero
[[allow]]
what = "constant_output"
names = ["apb_rdata[25]", "apb_rdata[26]", "apb_rdata[27]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[30]", "apb_rdata[31]", "report_data[49]", "report_data[50]", "report_data[51]", "report_data[52]", "report_data[53]", "report_data[54]", "report_data[55]", "report_data[56]", "report_data[57]", "report_data[58]", "report_data[59]", "report_data[60]", "report_data[61]", "report_data[62]"]
reason = "read data above the widest register (TRANSFORM_SPAN, bits 24:0) and report bits 62:49, which both report formats define as zero"

# Count power over the workload's third transform, where both lanes issue, because its drop is higher than the whole run's
[power]
workload = "test=workload"
from_ns = 35640
to_ns = 50018

# ECO 1's own targets on the frozen figures: no start cell moves, is resized or goes away,
# and the patch stays near its trial (run eco-11: 46 cells, 112 nets). The bounds leave room
# for ten repair buffers with their nets, and fail a patch that copies whole fan-in cones or
# a routing attempt that reroutes its neighbours or every signal net.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 56

[[goal]]
figure = "nets_rerouted"
max = 135
