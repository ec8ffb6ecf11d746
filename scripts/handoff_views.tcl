# Abstract and timing views of a level

source $::env(SCRIPTS_DIR)/util.tcl

# Run once for each corner, with that corner alone loaded. With several corners in one
# session every view gets the slow corner's clock-to-output, which hides hold at the top.
if { [llength $::env(CORNERS)] != 1 } {
  error "views: give exactly one corner in CORNERS, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set design $::env(DESIGN_NAME)
set stem $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set spef $::env(VIEWS_SPEF)
foreach file [list $::env(RESULTS_DIR)/$stem.odb $::env(RESULTS_DIR)/$stem.sdc $spef] {
  if { ![file readable $file] } {
    error "views: $file is missing"
  }
}
file mkdir $views $work

# Copy the constraints without the input drivers. The model would otherwise count the
# driving cell of the clock port into every arc, and the top adds its own drivers.
set sdc_in [open $::env(RESULTS_DIR)/$stem.sdc]
set sdc_views $work/${design}_${view_corner}_views.sdc
set sdc_out [open $sdc_views w]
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

# Load the routed design with this corner's libraries and parasitics
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stem.odb
read_sdc $sdc_views
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef
puts "views: read $spef"

# Check that every macro has a timing view at this corner
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && [get_lib_cells -quiet */$master] eq "" } {
    lappend missing "[$inst getName] ($master)"
  }
}
if { [llength $missing] } {
  error "views: no $view_corner Liberty for [join $missing {, }]"
}

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_parasitic_annotation
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1

# Write the timing model of this corner, and the abstract once
write_timing_model -corner $view_corner -library_name ${design}_$view_corner $views/${design}_$view_corner.lib
puts "views: wrote $views/${design}_$view_corner.lib"
if { $view_corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
}
