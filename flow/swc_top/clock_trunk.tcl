# vclk trunk

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set trunk_cell sg13g2_buf_16
set trunk_master [[ord::get_db] findMaster $trunk_cell]

# Run the trunk from the south pin up the strip beside the keep-out, east through the gap above it,
# up the channel between slices 1 and 2, and end at the root of the spine in the north band.
set strip_x [expr { $keepout_x0 - 20.0 }]
set gap_y [expr { $keepout_y1 + 8.5 }]
set channel_x [expr { ([lindex $slice_x 1] + $slice_width + [lindex $slice_x 2]) / 2.0 - 6.0 }]
set points [list \
  [list $strip_x 30.0] [list $strip_x 240.0] [list $strip_x 440.0] \
  [list [expr { ($strip_x + $channel_x) / 2.0 }] $gap_y] [list $channel_x [expr { $slice_y + 60.0 }]]]
for { set y [expr { $slice_y + 340.0 }] } { $y < $slice_top } { set y [expr { $y + 300.0 }] } {
  lappend points [list $channel_x $y]
}
lappend points [list $channel_x [expr { $slice_top + 30.0 }]]

# move every vclk sink onto the spine net
set port_net [[$block findBTerm vclk] getNet]
set sinks [$port_net getITerms]
set spine [odb::dbNet_create $block vclk_spine]
$spine setSigType CLOCK
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $spine
}

# chain the trunk buffers from the pin to the spine
set net $port_net
set count [llength $points]
set buffers {}
for { set i 0 } { $i < $count } { incr i } {
  lassign [lindex $points $i] x y
  set inst [odb::dbInst_create $block $trunk_master vclk_trunk_$i]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  if { $i == $count - 1 } {
    set net $spine
  } else {
    set net [odb::dbNet_create $block vclk_trunk_${i}_out]
    $net setSigType CLOCK
  }
  [$inst findITerm X] connect $net
  lappend buffers $inst
  puts [format "Trunk buffer %d at (%.1f, %.1f)" $i $x $y]
}
puts "Moved [llength $sinks] vclk sinks to the spine"

# legalize the trunk and keep it through the repairs
global_connect
detailed_placement
foreach inst $buffers {
  $inst setDoNotTouch 1
}
