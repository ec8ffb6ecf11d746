# Screech-SWC slice constraints

# Select the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "swc_slice.sdc: unknown mode $mode"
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

# Slice ports
# Every port is driven or captured by a top register, so the slice keeps 2.0 ns of each cycle
# (after uncertainty) and the top has the rest.
source /opt/signoff/sdc.tcl
set vclk_arrival [at_mean_arrival vclk]
set outside [expr {$vclk_period - 0.25 - 2.0}]
set slice_inputs [get_ports {test_mode scan_en scan_in* req_* inv_* flush_clear wr_*}]
set slice_outputs [get_ports {scan_out* rsp_* slot_req wb_*}]
set_input_delay {*}$vclk_arrival -max $outside $slice_inputs
set_input_delay {*}$vclk_arrival -min 0.0 $slice_inputs
set_output_delay {*}$vclk_arrival -max $outside $slice_outputs
set_output_delay {*}$vclk_arrival -min 0.0 $slice_outputs

# Scan enable in shift
# In test scan_en changes between shift and capture and reaches every scan flop, clock gate and SRAM
# enable of the slice, a tree that the 2.0 ns split of the functional ports does not allow for. The
# top keeps the tester's 20 ns and 7.75 ns for its own wire, and the slice takes the rest.
if {$mode eq "shift"} {
  set_input_delay {*}$vclk_arrival -max 27.75 [get_ports scan_en]
}

# Scan enable in the flow
# scan_en is held at 0 in the functional mode and changes only in test, where the shift mode times
# its setup at 25 MHz. The flow's mode leaves it free for the scan paths' hold repair, and without
# this exception repair buffers its whole tree for the functional period, at which it never changes.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
}

# Reset
# rst_n clears the slice's reset register asynchronously, and reaches every reset pin directly
# under test_mode. Bound it to 4.0 ns, which leaves the top 4.0 ns of its own 8.0 ns reset bound.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 4.0
# rst_n has no clock, so it has no hold check. Only the bound above applies.
set_false_path -hold -from [get_ports rst_n]
