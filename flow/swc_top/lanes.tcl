# North band lanes

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# Keep each slice's join register over its slice at the foot of the band and each response lane
# over its slice at the head, so that only the rotator crosses between lanes.
set foot [list [expr { $slice_top + 4.0 }] [expr { $slice_top + 0.4 * $north_band }]]
set head [list [expr { $die_height - 0.4 * $north_band }] $core_y1]
set groups {
  join {^u_join\.join_data\\?\[(\d+)\\?\]} foot
  response {^u_rotator\.ms_rsp_data\\?\[(\d+)\\?\]} head
}

# collect the registers by lane
set members [dict create]
foreach inst [$block getInsts] {
  foreach { kind pattern band } $groups {
    if { [regexp $pattern [$inst getName] -> bit] } {
      dict lappend members "$kind [expr { $bit / 128 }]" $inst
    }
  }
}

# make one inclusive region per group and lane
foreach { kind pattern band } $groups {
  lassign [set $band] y0 y1
  for { set lane 0 } { $lane < 4 } { incr lane } {
    set key "$kind $lane"
    if { ![dict exists $members $key] || [llength [dict get $members $key]] != 128 } {
      error "expected 128 $kind registers in lane $lane"
    }
    set x0 [lindex $slice_x $lane]
    set x1 [expr { $x0 + $slice_width }]
    set region [odb::dbRegion_create $block "${kind}_lane$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr { round($x0 * $dbu) }] [expr { round($y0 * $dbu) }] \
      [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }]
    set group [odb::dbGroup_create $region "${kind}_lane$lane"]
    foreach inst [dict get $members $key] {
      $group addInst $inst
    }
    puts [format "Lane %d %s registers in x %.1f to %.1f, y %.1f to %.1f" $lane $kind $x0 $x1 $y0 $y1]
  }
}

# Keep the drain's output registers in the south-west corner, so that their bus to the slices runs
# up the west strip and leaves the channels to the other wires between the south region and the band.
set drain_x0 $core_x0
set drain_x1 [expr { $core_x0 + 120.0 }]
set drain_y1 [expr { $slice_y - 12.0 }]
set drain_y0 [expr { $drain_y1 - 60.0 }]
set region [odb::dbRegion_create $block drain]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr { round($drain_x0 * $dbu) }] [expr { round($drain_y0 * $dbu) }] \
  [expr { round($drain_x1 * $dbu) }] [expr { round($drain_y1 * $dbu) }]
set group [odb::dbGroup_create $region drain]
set drain_count 0
foreach inst [$block getInsts] {
  if { [regexp {^u_refill\.(wr_data|wr_row|wr_group|wr_valid)\\?\[} [$inst getName]] } {
    $group addInst $inst
    incr drain_count
  }
}
if { $drain_count != 78 } {
  error "expected 78 drain output registers, found $drain_count"
}
puts [format "Drain registers in x %.1f to %.1f, y %.1f to %.1f" $drain_x0 $drain_x1 $drain_y0 $drain_y1]

# Keep logic out of the channel between slices 0 and 1. Most wires between the south region and
# the north band pass through it, and cells placed there add their own wires to a channel that is
# already full. The blockage is soft, so that repair can still buffer the long wires inside it.
set channel_x0 [expr { [lindex $slice_x 0] + $slice_width }]
set channel_x1 [lindex $slice_x 1]
set blockage [odb::dbBlockage_create $block [expr { round($channel_x0 * $dbu) }] [expr { round($slice_y * $dbu) }] \
  [expr { round($channel_x1 * $dbu) }] [expr { round($slice_top * $dbu) }]]
$blockage setSoft
puts [format "Channel between slices 0 and 1 kept free of logic in x %.1f to %.1f" $channel_x0 $channel_x1]
