# Repair after the clock tree

# Read the constraints again with the tree built, so that the port delays count from its latency.
set ::clock_tree_built 1
source $::env(SWC_SDC_FILE)

# Repair setup on the placement estimate. Hold waits for global route, because padding here
# against the placement's wires left the join's inputs 0.2 ns above the margin after extraction.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
