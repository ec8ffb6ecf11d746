# Top outline

source [file join [file dirname [info script]] geometry.tcl]

# set die and core for the floorplan step
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "Die %.2f x %.2f um, slices %.2f x %.2f um, north band %.2f um" \
  $die_width $die_height $slice_width $slice_height $north_band]
