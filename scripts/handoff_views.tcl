# Abstract and timing views of a level

source $::env(SCRIPTS_DIR)/util.tcl
set ::views_script_dir [file dirname [file normalize [info script]]]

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

# The abstract obstructs every layer over the whole die. Cut the PLL keep-out out of each
# layer's obstruction, so that the PLL can be placed there: nothing of the top lies in it.
proc cut_keepout { lef design } {
  source [file join $::views_script_dir .. flow swc_top geometry.tcl]
  set die [list 0.000 0.000 [format %.3f $die_width] [format %.3f $die_height]]
  set x0 [format %.3f $keepout_x0]
  set x1 [format %.3f $keepout_x1]
  set y1 [format %.3f $keepout_y1]
  set in [open $lef]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set in_obs 0
  set cut 0
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    }
    if { $in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent a b c d] } {
      set box [list [format %.3f $a] [format %.3f $b] [format %.3f $c] [format %.3f $d]]
      if { $box ne $die } {
        error "views: obstruction '$line' in $lef is not the whole die $die"
      }
      lappend out "${indent}RECT 0 0 $x0 $d ;"
      lappend out "${indent}RECT $x1 0 $c $d ;"
      lappend out "${indent}RECT $x0 $y1 $x1 $d ;"
      incr cut
      continue
    }
    lappend out $line
  }
  if { $cut == 0 } {
    error "views: no obstruction in $lef to cut the keep-out from"
  }
  set fh [open $lef w]
  puts -nonewline $fh [join $out "\n"]
  close $fh
  puts "views: keep-out x $x0 to $x1, y 0 to $y1 cut out of $cut obstructions in $lef"
}

# Write the timing model of this corner, and the abstract once
write_timing_model -corner $view_corner -library_name ${design}_$view_corner $views/${design}_$view_corner.lib
puts "views: wrote $views/${design}_$view_corner.lib"
if { $view_corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $views/$design.lef"
  if { $design eq "swc_top" } {
    cut_keepout $views/$design.lef $design
  }
}
