# Setup repair after placement

# Repair setup by the placement's wire estimates before the clock tree, so that the later
# steps start near the period.
estimate_parasitics -placement
repair_timing_helper -setup
