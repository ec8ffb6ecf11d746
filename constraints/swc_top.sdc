# Screech-SWC top constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "swc_top.sdc: unknown mode $mode"
}

# vclk
if {$mode eq "shift"} {
  set vclk_period 40.0
} else {
  set vclk_period 8.4175
}
create_clock -name vclk -period $vclk_period [get_ports vclk]
set_clock_uncertainty -setup 0.25 [get_clocks vclk]
set_clock_uncertainty -hold 0.05 [get_clocks vclk]

# hclk
if {$mode eq "shift"} {
  set hclk_period 40.0
} else {
  set hclk_period 10.0
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode
if {$mode eq "func"} {
  # Functional mode holds the scan enable off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode keeps the reset synchronizers in the reset path.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "flow"} {
  # The flow closes the functional periods, and test_mode is static in every mode, so hold it at 0.
  # Left free it reaches every reset pin through the bypass muxes at the functional period, and
  # repair then buffers paths that only run at 40 ns. Sign-off times the bypass in its shift mode.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Scan shift bypasses the reset synchronizers, so shifting never resets a register.
  set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set vclk_arrival [at_mean_arrival vclk]
set hclk_arrival [at_mean_arrival hclk]

# Motion-search interface
set ms_inputs [get_ports {ms_req_valid ms_req_y* ms_req_x*}]
set ms_outputs [get_ports {ms_req_ready ms_rsp_*}]
set_input_delay {*}$vclk_arrival -max 3.4 $ms_inputs
set_input_delay {*}$vclk_arrival -min 0.0 $ms_inputs
set_output_delay {*}$vclk_arrival -max 3.4 $ms_outputs
set_output_delay {*}$vclk_arrival -min 0.0 $ms_outputs

# Refill interface
set rf_inputs [get_ports {rf_valid rf_data*}]
set rf_outputs [get_ports rf_ready]
set_input_delay {*}$vclk_arrival -max 4.2 $rf_inputs
set_input_delay {*}$vclk_arrival -min 0.0 $rf_inputs
set_output_delay {*}$vclk_arrival -max 4.2 $rf_outputs
set_output_delay {*}$vclk_arrival -min 0.0 $rf_outputs

# Repair vclk input hold in the flow 0.15 ns earlier than the budget. The reference above is the
# top's own registers, but over the whole block the slices' registers take the mean arrival about
# 0.1 ns earlier at the fast corner, and flat timing then missed input hold by 57 ps.
if {$mode eq "flow"} {
  set_input_delay {*}$vclk_arrival -min -0.15 [get_ports {ms_req_valid ms_req_y* ms_req_x* rf_valid rf_data*}]
}

# AHB-Lite interface
# The fabric releases hrst_n on an hclk edge, so it is timed like the bus and the registers that
# use it directly get recovery and removal checks.
set ahb_inputs [get_ports {hrst_n ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$hclk_arrival -max 5.0 $ahb_inputs
set_input_delay {*}$hclk_arrival -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_arrival -max 5.0 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0.0 $ahb_outputs

# The two response outputs return to every slave as HREADY through the fabric's multiplexor in the
# same cycle, so the fabric takes 8.0 ns of the period and leaves the block 1.7 ns after the
# uncertainty. Both come straight from flops beside their pins.
set_output_delay {*}$hclk_arrival -max 8.0 [get_ports {ahb_hreadyout ahb_hresp}]

# Test ports
# The specification gives these no budget. In shift the tester takes half the period. At the
# functional period they carry no data, and the chains end on the east edge 3.6 mm from slice 0, so
# the tester takes 2.0 ns and the rest is left to the wire.
if {$mode eq "shift"} {
  set test_budget [expr {$vclk_period / 2}]
} else {
  set test_budget 2.0
}
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$vclk_arrival -max $test_budget $test_inputs
set_input_delay {*}$vclk_arrival -min 0.0 $test_inputs
set_output_delay {*}$vclk_arrival -max $test_budget $test_outputs
set_output_delay {*}$vclk_arrival -min 0.0 $test_outputs

# scan_en also reaches the hclk scan flops and clock gates. Time it from hclk as well, so that
# those paths get setup and hold checks instead of the bound and cut hold of a crossing.
set_input_delay {*}$hclk_arrival -max $test_budget -add_delay [get_ports scan_en]
set_input_delay {*}$hclk_arrival -min 0.0 -add_delay [get_ports scan_en]

# Scan enable in the flow
# scan_en is held at 0 in the functional mode and changes only in test, where the shift mode times
# its setup at 25 MHz. The flow's mode leaves it free for the scan paths' hold repair, and without
# this exception repair buffers its whole tree for the functional period, at which it never changes.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# vclk reset
# vrst_n is asserted at any time and released through the reset synchronizers, so it has no clock.
# The bound keeps its tree to the synchronizers, and under test_mode to every vclk reset pin, within
# one functional vclk cycle.
set_max_delay -ignore_clock_latency -from [get_ports vrst_n] 8.0
# vrst_n has no clock, so it has no hold check. Only the bound above applies.
set_false_path -hold -from [get_ports vrst_n]

# Crossings between hclk and vclk
# In shift the top's chains pass between the clocks through lockup latches and start or end at
# ports with half the 40 ns period outside, so the bound there is the shift period less 2 ns.
if {$mode eq "shift"} {
  set crossing_bound 38.0
} else {
  set crossing_bound 8.0
}
# The clocks are asynchronous and every path between them ends at a synchronizer or at a register
# that a synchronized handshake loads. Bound each such path to just under the vclk period.
# RF_SLOT changes at least one hclk period after CTRL.ENABLE falls, and vclk uses it one edge behind
# ENABLE. A bound below the hclk period, with room for both trees' skew, therefore keeps every
# RF_SLOT bit from reaching vclk before the ENABLE sample that still allows a beat 0.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks vclk] $crossing_bound
# The same bound for the paths from vclk back into hclk.
set_max_delay -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks hclk] $crossing_bound
# Edges of asynchronous clocks have no fixed offset, so no hold check applies from hclk to vclk.
# In test each capture pulses one clock, so no path between the clocks is captured, and the chains'
# steps through their lockup latches, shifted with the clocks in phase, are read by lockup-timing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks vclk]
# Nor from vclk to hclk.
set_false_path -hold -from [get_clocks vclk] -to [get_clocks hclk]
