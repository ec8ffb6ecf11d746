# Screech-SWC slice sign-off
include = "signoff/swc_slice.limits.toml"
design = "designs/swc_slice.json"

[files]
synth = "build/swc_slice/synth/synth.v"
def = "build/swc_slice/flow/results/6_final.def"
gds = "build/swc_slice/flow/results/6_final.gds"

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/swc_slice.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/swc_slice.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the top's released vclk reset, already synchronous to vclk, registered once more by the slice's reset register so that the slice leaves reset with the top"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the slice's reset register, so the tester drives every reset pin from the top's vrst_n pin"

# Slice ports keep 2.0 ns inside the slice after uncertainty; the top's registers take the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 6.1675]
output_ns = [0.0, 6.1675]
driver = "sg13g2_buf_4"
load_ff = 15

# In shift scan_en keeps 27.75 ns outside the slice: the tester's 20 ns and 7.75 ns of the top's wire.
[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 27.75]
output_ns = [0.0, 27.75]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 37.75]
output_ns = [0.0, 37.75]
driver = "sg13g2_buf_4"
load_ff = 15

[[extra_bench]]
top = "swc_tb"
files = [
  "rtl/swc_sync.sv",
  "rtl/swc_request_distributor.sv",
  "rtl/swc_join.sv",
  "rtl/swc_rotator.sv",
  "rtl/swc_refill_staging.sv",
  "rtl/swc_ahb_regs.sv",
  "rtl/swc_cdc.sv",
  "rtl/swc_top.sv",
  "model/swc_model_pkg.sv",
  "tb/swc_tb.sv",
]
plusargs = [
  "+test=workload +seed=1",
  "+test=latency +seed=1",
  "+test=row124 +seed=1",
  "+test=unaligned +seed=1",
  "+test=hold +seed=1",
  "+test=flush +seed=1",
  "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+7",
  "+test=regs +seed=1",
  "+test=invalidate +seed=1",
  "+test=random +seed=1",
  "+test=buffer +seed=1",
  "+test=valid +seed=1",
]
timescale = "1ns/1ps"
