# Tuolumne-NPRACH sign-off configuration
include = "signoff/nprach.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/nprach/base/1_synth.v"
odb = "build/flow/results/asap7/nprach/base/6_final.odb"
gds = "build/flow/results/asap7/nprach/base/6_final.gds"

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
