# Timing repair on the clock tree

# Read the constraints again with the tree built, so that the port delays follow the mean
# clock arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(SWC_SDC_FILE)

# Repair setup and hold on the propagated tree
estimate_parasitics -placement
repair_timing_helper

# Repair the reset bypass of scan shift. The flow's constraints hold test_mode at 0, so the
# bound on rst_n through the reset register's bypass to every reset pin is timed only here,
# with test_mode at 1 and the bound cut from 4.0 to 3.6 ns to leave room for the routes. The
# constraints are then read again, so that the stage writes them unchanged.
set_case_analysis 1 [get_ports test_mode]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 3.6
repair_timing -setup -verbose
report_checks -from [get_ports rst_n] -format end -group_path_count 1
read_sdc $::env(SWC_SDC_FILE)

# Legalize the repair cells
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
