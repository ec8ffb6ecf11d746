# Screech-SWC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # twice the planned 11,000 cells of the top level alone

[limits]
ir_drop_pct = 1.0              # the top's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

# Clocks in the functional mode
[[timing.clock]]
name = "vclk"
modes = ["func"]
period_ns = 8.4175             # 118.8 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.05, 0.30]

# Clocks in scan shift
[[timing.clock]]
name = "vclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Port budgets in the functional mode
[[timing.port]]
name = "ms_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "rf_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 15

# The bus's HREADY loop runs through the fabric's multiplexor, so the two response outputs
# leave the block within 1.7 ns of the clock
[[timing.port]]
name = "ahb_hreadyout"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ahb_hresp"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Throughput and latency from the testbench
[[goal]]
figure = "bench_read_cycles_per_mb"
min = 448

[[goal]]
figure = "bench_read_latency_cycles"
max = 8

# Outline at RTL freeze: four slices at 52% utilization, 30 um channels, 1.6 to 1, 3,650 x 2,281 um
[[goal]]
figure = "die_area_um2"
max = 8410000

# Release 1.2: power of the top with its four slices on the workload run, at the signed-off period
[[goal]]
figure = "power_mw"
max = 111.0
