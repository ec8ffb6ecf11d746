# Repair after the clock tree

# Read the constraints again with the tree built, so that the port delays count from its latency.
set ::clock_tree_built 1
source $::env(SWC_SDC_FILE)

# repair setup and hold on the placement estimate
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
