# Routing tracks

# Put Metal1 to Metal5 on the cells' grid, 0.48 um across and 0.42 um up. The platform's
# own tracks miss the cell pins, which makes detailed routing about three times as long.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Space the TopMetal1 tracks by the minimum width and spacing, 1.64 um each. At the 2.28 um
# pitch of the technology file every other track is lost to spacing, which left the global
# router a single vertical track in most gcells over the SRAMs.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
