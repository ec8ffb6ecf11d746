# Slice and staging macro placement

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# find the instances of a master, in name order
proc instances_of { block master_name } {
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# place the slices west to east in lane order
set slices [instances_of $block swc_slice]
if { [llength $slices] != 4 } {
  error "expected four swc_slice instances, found [llength $slices]: $slices"
}
foreach name $slices {
  if { ![regexp {u_slice([0-3])$} $name -> lane] } {
    error "slice instance $name has no lane number"
  }
  set x [lindex $slice_x $lane]
  place_macro -macro_name $name -location [list $x $slice_y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "Slice %s at (%.2f, %.2f)" $name $x $slice_y]
}

# stack the staging macros west of the keep-out, pins facing the band between them
set staging [instances_of $block RM_IHPSG13_1P_256x64_c2_bm_bist]
if { [llength $staging] != 2 } {
  error "expected two staging macros, found [llength $staging]: $staging"
}
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set sram_width [expr { [$sram_master getWidth] / double($dbu) }]
set sram_height [expr { [$sram_master getHeight] / double($dbu) }]

# Leave the strip beside the keep-out for the vclk trunk and the south pins' wires, wide enough to
# hold the supply pair that feeds its rows.
set sram_x [snap_down [expr { $trunk_pair_x - $pair_width / 2.0 - 20.0 - $sram_width }] $site_width]
set lower_y $core_y0
set upper_y [expr { $core_y0 + [snap_down [expr { $slice_y - 40.0 - $sram_height - $core_y0 }] $row_height] }]
place_macro -macro_name [lindex $staging 0] -location [list $sram_x $lower_y] -orientation MX -exact
place_macro -macro_name [lindex $staging 1] -location [list $sram_x $upper_y] -orientation R0 -exact
foreach name $staging {
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "Staging macros at x %.2f, y %.2f and %.2f, logic band %.2f um, trunk strip %.2f um" \
  $sram_x $lower_y $upper_y [expr { $upper_y - $lower_y - $sram_height }] \
  [expr { $keepout_x0 - $sram_x - $sram_width }]]
