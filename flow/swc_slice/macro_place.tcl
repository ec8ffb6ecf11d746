# Macro column

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]

# Find the macros by master and name them by bank and row parity
set macros [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  if { ![regexp {b([01])_h([01])} [$inst getName] -> bank parity] } {
    error "macro_place: no bank and parity in [$inst getName]"
  }
  dict set macros "$bank $parity" $inst
}
if { [dict size $macros] != 4 } {
  error "macro_place: found [dict size $macros] of the 4 macros"
}
set master [[dict get $macros "0 0"] getMaster]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]

# Leave routing channels west and east of the column, 60 um and 20 um. Over the macros only
# TopMetal1 runs upright, so the wires of the response pins and of bank 1 at the east end need
# the Metal2 and Metal4 tracks of the east gap to pass the column. The west channel stays wide
# enough for its rows to reach both a VDD and a VSS strap of the grid.
set east_gap 20.0
set x [expr { $core_left + floor(($core_right - $core_left - $width - $east_gap) / $site_width) * $site_width }]

# Stack the macros north to south, each pair facing its bank's band with its pins.
# M(0,0) sits below the north strip, which keeps room for the port wires, and M(1,1)
# on the south edge. Band 1 holds only bank 1's parity select and capture register and
# the ties of its macro pins. Its height comes from the wires that run along it from
# the channel to the pins of its two macros (128 write data, 16 address and the
# controls), about 50 um of Metal3 and Metal5, doubled for the cells and repair
# buffers. Band 0 takes the rest, so that everything else shares it with bank 0 and
# only bank 1's own wires cross the channel.
set north_strip 20.0
set back_gap 10.0
set band_1 160.0
proc row_at { y bottom row_height round } {
  set rows [expr { ($y - $bottom) / $row_height }]
  set rows [expr { $round eq "floor" ? floor($rows + 1e-6) : ceil($rows - 1e-6) }]
  return [expr { $bottom + $rows * $row_height }]
}
set y_00 [row_at [expr { $core_top - $north_strip - $height }] $core_bottom $row_height floor]
set y_11 $core_bottom
set y_10 [row_at [expr { $y_11 + $height + $band_1 }] $core_bottom $row_height ceil]
set y_01 [row_at [expr { $y_10 + $height + $back_gap }] $core_bottom $row_height ceil]

set places [dict create \
  "0 0" [list $y_00 R0] \
  "0 1" [list $y_01 MX] \
  "1 0" [list $y_10 R0] \
  "1 1" [list $y_11 MX]]
dict for {key place} $places {
  lassign $place y orient
  set inst [dict get $macros $key]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "macro_place: M(%s) %s at (%.2f, %.2f) %s" [join $key ,] [$inst getName] $x $y $orient]
}
puts [format "macro_place: band 0 %.1f um high, band 1 %.1f um, west channel %.1f um" \
  [expr { $y_00 - $y_01 - $height }] [expr { $y_10 - $y_11 - $height }] [expr { $x - $core_left }]]
