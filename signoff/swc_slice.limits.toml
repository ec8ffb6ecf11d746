# Screech-SWC slice: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the planned 13,000 cells of one slice

[limits]
ir_drop_pct = 2.0              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "vclk"
modes = ["func"]
period_ns = 8.4175             # 118.8 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "vclk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: the die that 52% utilization gives the frozen netlist, 875 x 1,407 um
[[goal]]
figure = "die_area_um2"
max = 1245000

# Release 1.2: power on the workload run, at the signed-off period
[[goal]]
figure = "power_mw"
max = 21.0
