# Global routing set-up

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
