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

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a top scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word aligned and at most four bits wide, and SEQ and NONSEQ start a transfer alike"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["vrst_n"]
modes = ["func"]
reason = "the vclk reset pin, asserted at any time and released through the top's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["vrst_n"]
modes = ["shift"]
reason = "test_mode bypasses every vclk reset synchronizer and reset register, so the tester drives every vclk reset pin from vrst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.ctrl_enable", "u_ahb_regs.ctrl_first_slot", "u_cdc.flush_ack_level", "u_cdc.flush_request_level", "u_cdc.snapshot_ack", "u_cdc.snapshot_request", "u_cdc.in_reset"]
reason = "CTRL.ENABLE and RF_SLOT as levels, both levels of the four-phase flush and snapshot handshakes, and the vclk reset state for STATUS.VRESET. RF_SLOT is written only while ENABLE reads 0, at least one hclk period after ENABLE falls, and vclk uses it one edge behind ENABLE, so a beat 0 that ENABLE still allows takes every RF_SLOT bit from before the write, as long as each crossing path stays within its 8.0 ns bound. An hrst_n alone changes both at once, a case that the specification leaves to software"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.holding_*"]
reason = "the snapshot holding registers are loaded before the request rises and held until the acknowledgement returns, and hclk captures them when the synchronized request is seen. They have no reset, and after vrst_n they load again only once the acknowledgement's synchronizer shows hclk's level, so nothing changes them while hclk may capture them"
