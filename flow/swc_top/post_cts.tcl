# Repair after the clock tree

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
