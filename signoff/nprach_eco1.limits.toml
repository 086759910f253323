# Tuolumne-NPRACH limits for ECO 1, the same as the block's, from the statement of work
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0

# Core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.030]

# APB clock, functional mode
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Tone input
[[timing.port]]
name = "tone_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Reports
[[timing.port]]
name = "report_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.356]

# Fronthaul bus
[[timing.port]]
name = "fh_in_*"
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = "fh_out_*"
modes = ["func"]
output_ns = [0.0, 0.356]

# APB
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Throughput at two lanes
[[goal]]
figure = "bench_cycles_per_candidate"
max = 56

# Outline fixed at RTL freeze: 263.304 x 133.92 um die from the 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 35262
