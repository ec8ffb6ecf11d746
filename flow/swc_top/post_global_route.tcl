# Repair and route again

# Size the reset tree for scan shift, where test_mode routes vrst_n through the bypass muxes to every
# vclk reset pin within the 8.0 ns bound. The flow's constraints hold test_mode at 0, so no other
# step times these paths. Sizing alone is used, because buffering under this case undoes the
# functional repairs.
set_case_analysis 1 [get_ports test_mode]
repair_timing -setup -sequence size -setup_margin 0.5
set_case_analysis 0 [get_ports test_mode]

# mend the functional paths that the sizing touched
repair_timing_helper -few_cells
detailed_placement
check_placement -verbose

# recover power on paths with slack to spare
source [file join [file dirname [info script]] .. scripts recover_power.tcl]
recover_power 0.3 {vrst_n hrst_n scan_en}

# Remove any buffer that the repairs left without loads
source [file join [file dirname [info script]] .. scripts remove_unloaded.tcl]
remove_unloaded_buffers

# Route every net once more, because the incremental updates of the repairs leave a few gcell
# edges at the channel mouths over capacity.
global_route -congestion_iterations 100 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
