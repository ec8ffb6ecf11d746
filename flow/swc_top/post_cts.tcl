# Repair after the clock tree

# Clock each slice's pin one buffer later. The tree builder balances a slice's pin against the
# latest register inside it, so the slices' registers sat 0.14 ns before the top's on average (3.306
# against 3.447 ns at slow in signoff-full-13), and the skew over both levels read 0.427 ns against
# its 0.40 ns limit. A buffer before each slice's pin moves all its registers later together.
foreach slice { u_slice0 u_slice1 u_slice2 u_slice3 } {
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $slice/vclk] \
    -buffer_name ${slice}_vclk_delay -net_name ${slice}_vclk_delay
}

# Read the constraints again with the tree built, so that the port delays count from its latency.
# The wires are estimated first, because the reference register of the port delays is chosen
# now and kept to the end. Chosen on an ideal tree it sat 0.07 ns early against the routed one,
# and hold repair padded the response outputs by that much too far.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(SWC_SDC_FILE)

# Repair setup on the placement estimate. Hold waits for global route, because padding here
# against the placement's wires left the join's inputs 0.2 ns above the margin after extraction.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
