# Rows, halos and channel blockages

# Cut the rows around the macros, by the halo that the macro step also keeps. The kit
# has no tap or end cap cells.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Find the macro column, north first
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend column [list [expr { double([$box yMax]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
      [expr { double([$box xMin]) / $dbu }]]
  }
}
set column [lsort -real -decreasing -index 0 $column]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set channel_right [tcl::mathfunc::min {*}[lmap macro $column { lindex $macro 2 }]]

# Keep the placer out of the west channel beside M(0,0), and beside M(0,1) and M(1,0)
# between the bands. The channel carries the port wires and bank 1's wires, and logic
# placed there crowds the mouths of both bands. Repair buffers may still go there.
lassign [lindex $column 0] top_00 bottom_00
lassign [lindex $column 1] top_01
lassign [lindex $column 2] top_10 bottom_10
foreach {top bottom} [list $top_00 $bottom_00 $top_01 $bottom_10] {
  create_blockage -region [list $core_left $bottom $channel_right $top] -soft
  puts [format "tapcell: soft blockage x %.1f to %.1f, y %.1f to %.1f" \
    $core_left $channel_right $bottom $top]
}
