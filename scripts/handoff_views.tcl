# Abstract and timing views of a level

source $::env(SCRIPTS_DIR)/load.tcl

# Run once for each corner, with that corner alone loaded. With several corners in one
# session every view gets the slow corner's clock-to-output, which hides hold at the top.
if { [llength $::env(CORNERS)] != 1 } {
  error "views: give exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set stem $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
file mkdir $views

# Copy the constraints without the input drivers. The model would otherwise count the
# driving cell of the clock port into every arc, and the top adds its own drivers.
set sdc_in [open $::env(RESULTS_DIR)/$stem.sdc]
set sdc_out [open $::env(RESULTS_DIR)/${stem}_views.sdc w]
set dropped 0
while { [gets $sdc_in line] >= 0 } {
  if { [regexp {^\s*set_driving_cell\M} $line] } {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
if { $dropped == 0 } {
  error "views: $stem.sdc has no set_driving_cell line to drop"
}
puts "views: $dropped set_driving_cell lines dropped from $stem.sdc"

# Load the routed design with the parasitics that the final report extracted
load_design $stem.odb ${stem}_views.sdc
set spef $::env(RESULTS_DIR)/$stem.spef
if { ![file exists $spef] } {
  error "views: no parasitics in $spef"
}
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the timing model of this corner, and the abstract once
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
puts "views: wrote $views/${design}_$corner.lib"
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
}
