# Global routing layers

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Hold back half of Metal2 and 40% of Metal3 for pin access, and a tenth above. Beside the
# SRAM column only Metal2, Metal4 and TopMetal1 run upright, and with larger reserves the
# global route overflowed there by single tracks. Detailed routing of the slice takes seconds
# at these reserves.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Keep every TopMetal1 track, the only upright layer over the SRAMs. A 7.2 um gcell holds two
# of its 3.28 um tracks, and any cut rounds that down to one.
set_global_routing_layer_adjustment TopMetal1 0
