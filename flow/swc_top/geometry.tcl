# Top floorplan figures

proc snap_down { value grid } {
  return [expr { floor($value / $grid + 1e-9) * $grid }]
}

proc snap_up { value grid } {
  return [expr { ceil($value / $grid - 1e-9) * $grid }]
}

# read the slice size from its abstract
set slice_master [[ord::get_db] findMaster swc_slice]
if { $slice_master == "NULL" } {
  error "swc_slice has no LEF view"
}
set dbu [[ord::get_db] getDbuPerMicron]
set slice_width [expr { [$slice_master getWidth] / double($dbu) }]
set slice_height [expr { [$slice_master getHeight] / double($dbu) }]

# outline: four slices, three channels and two margins wide, 1.6 to 1
set site_width 0.48
set row_height 3.78
set edge_margin 30.0
set slice_channel 30.0
set slice_x0 [snap_up $edge_margin $site_width]
set slice_pitch [snap_down [expr { $slice_width + $slice_channel }] $site_width]
set die_width [snap_up [expr { 2 * $slice_x0 + 3 * $slice_pitch + $slice_width }] $site_width]
set die_height [snap_up [expr { $die_width / 1.6 }] 0.01]

# Keep the core clear of the west and east margins, which only carry wires.
set core_x0 $slice_x0
set core_x1 [snap_up [expr { $slice_x0 + 3 * $slice_pitch + $slice_width }] $site_width]
set core_y0 11.34
set core_y1 [expr { $die_height - $core_y0 }]

# PLL keep-out, a fifth of the height on a side, centered on the south edge
set keepout_side [snap_up [expr { $die_height / 5.0 }] $site_width]
set keepout_x0 [snap_down [expr { ($die_width - $keepout_side) / 2.0 }] $site_width]
set keepout_x1 [snap_up [expr { ($die_width + $keepout_side) / 2.0 }] $site_width]
set keepout_y1 $keepout_side

# slice row 20 um above the keep-out
set slice_y [expr { $keepout_y1 + 20.0 }]
set slice_x {}
for { set s 0 } { $s < 4 } { incr s } {
  lappend slice_x [expr { $slice_x0 + $s * $slice_pitch }]
}
set slice_top [expr { $slice_y + $slice_height }]
set north_band [expr { $die_height - $slice_top }]
if { $north_band < 300.0 } {
  error [format "north band of %.1f um is too low for the join, rotator and response registers" $north_band]
}

# Put one TopMetal1 supply pair in the middle of every slice channel, since a channel is too narrow
# for the strap repair to add both nets. Twelve pairs per slice pitch keep the channels on the pattern.
set pair_pitch [expr { $slice_pitch / 12.0 }]
set pair_spacing 4.0
set pair_width 2.2
set channel_center [expr { ($slice_pitch + $slice_width) / 2.0 }]
set pair_offset [expr { fmod($channel_center - ($pair_spacing + $pair_width) / 2.0, $pair_pitch) }]
set pair_offset [expr { round($pair_offset * 200) / 200.0 }]

# last pair fully west of the keep-out, which feeds the rows beside the staging macros
set trunk_pair_x [expr { $core_x0 + $pair_offset \
  + floor(($keepout_x0 - 10.0 - $core_x0 - $pair_offset) / $pair_pitch) * $pair_pitch }]
