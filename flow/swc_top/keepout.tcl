# PLL keep-out

source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
# Widen the blockage by a guard band, because the grid builder stops a strap at the blockage
# edge but lets its end cap reach half a strap width (4 um on TopMetal2) past it.
set guard 6.0
set x0 [expr { round(($keepout_x0 - $guard) * $dbu) }]
set x1 [expr { round(($keepout_x1 + $guard) * $dbu) }]
set y1 [expr { round(($keepout_y1 + $guard) * $dbu) }]

# block placement
odb::dbBlockage_create $block $x0 0 $x1 $y1

# block routing on every metal layer
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer $x0 0 $x1 $y1
    lappend layers [$layer getName]
  }
}
puts [format "Keep-out x %.2f to %.2f, y 0 to %.2f, blocked on %s" \
  $keepout_x0 $keepout_x1 $keepout_y1 [join $layers ", "]]

# Cut every row that overlaps a box (database units) into the parts west and east of it.
proc cut_rows_across { block x0 y0 x1 y1 } {
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1 } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_step [$row getSpacing]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr { ($x0 - $row_x0) / $site_step }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_step
    }
    set east_start [expr { $row_x0 + int(ceil(double($x1 - $row_x0) / $site_step)) * $site_step }]
    set east_sites [expr { ($row_x1 - $east_start) / $site_step }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_step
    }
    incr cut
  }
  return $cut
}

# cut the rows that cross the keep-out
puts "Cut [cut_rows_across $block $x0 0 $x1 $y1] rows at the keep-out"

# Keep rows 10 um clear of the staging macros, as the slice does around its own. With a filler row
# 2.2 um above the upper macro, the sign-off DRC, which reads a kit macro as a black box, held the
# narrow n-well strips along the macro's array edge without their taps, and the well spacing rule
# between different nets (NW.b1) fired between them.
set staging_halo [expr { round(10.0 * $dbu) }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x64_c2_bm_bist" } {
    continue
  }
  set box [$inst getBBox]
  set cut [cut_rows_across $block [expr { [$box xMin] - $staging_halo }] [expr { [$box yMin] - $staging_halo }] \
    [expr { [$box xMax] + $staging_halo }] [expr { [$box yMax] + $staging_halo }]]
  puts [format "Cut %d rows within 10 um of %s" $cut [$inst getName]]
}
