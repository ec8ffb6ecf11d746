# Global routing set-up

# Estimate the wires from here on as extraction reads them
source $::env(SWC_ROUTE_ESTIMATES)

source [file join [file dirname [info script]] geometry.tcl]

# Open the vertical layers in the slice channels and the horizontal ones at their mouths, since every
# wire between the south region and the north band passes there. Elsewhere keep the cuts of the
# floorplan, which leave Metal2 and Metal3 for pin access.
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set north [list 0 [expr { $slice_top + 10.0 }] $die_width $die_height]
set south [list 0 0 $die_width [expr { $slice_y - 10.0 }]]
foreach region [list $north $south] {
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.65
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.5
  set_global_routing_region_adjustment $region -layer Metal4 -adjustment 0.15
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 0.15
}

source [file join [file dirname [info script]] antennas.tcl]

# Keep signal wires 5 um from the 8 um TopMetal2 supply straps. The kit's recommended rule TM2.bR
# wants 5 um beside a line wider than 5 um over a parallel run of more than 50 um, and the router
# keeps only the 2 um of the plain rule. An obstruction 5 um wider than the strap on every side
# keeps a wire's edge at least that far away. TopMetal2 carries about 5% of the top's wires.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set guard_dbu [expr { round(5.0 * $dbu) }]
set wide_dbu [expr { round(5.0 * $dbu) }]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
set guarded 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [$box getTechLayer] != $topmetal2 } {
        continue
      }
      if { [expr { min([$box getDX], [$box getDY]) }] <= $wide_dbu } {
        continue
      }
      odb::dbObstruction_create $block $topmetal2 \
        [expr { max(0, [$box xMin] - $guard_dbu) }] [expr { max(0, [$box yMin] - $guard_dbu) }] \
        [expr { min($die_x1, [$box xMax] + $guard_dbu) }] [expr { min($die_y1, [$box yMax] + $guard_dbu) }]
      incr guarded
    }
  }
}
puts "TopMetal2: guarded $guarded supply straps wider than 5 um"
if { $guarded == 0 } {
  error "TopMetal2: no supply strap wider than 5 um found to guard"
}
