# Screech-SWC top-level sign-off
include = "signoff/swc_top.limits.toml"
design = "designs/swc_top.json"

[files]
synth = "build/swc_top/synth/synth.v"
def = "build/swc_top/flow/results/6_final.def"
gds = "build/swc_top/flow/results/6_final.gds"

[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "swc_slice"
lef = "build/swc_slice/flow/views/swc_slice.lef"
gds = "build/swc_slice/flow/results/6_final.gds"
lib = { slow = "build/swc_slice/flow/views/swc_slice_slow.lib", typical = "build/swc_slice/flow/views/swc_slice_typ.lib", fast = "build/swc_slice/flow/views/swc_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/swc_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/swc_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Port budgets that the specification leaves to the project: hrst_n is timed like the bus, and the
# test ports get half the vclk period. In shift the interface budgets of the functional mode stand.
[[timing.port]]
name = "hrst_n"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ms_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "rf_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "hrst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 15
