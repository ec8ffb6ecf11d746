# Top power grid

source [file join [file dirname [info script]] geometry.tcl]

# connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep Metal5 straps between rails, where they clear the Metal1 to TopMetal1 via stacks of the other net.
set metal5_offset [expr { 7.5 * $row_height }]

# Build the core grid with TopMetal2 over the whole die as the top's supply pins. The keep-out's
# routing blockage, made before this step, keeps every strap out of the keep-out.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer Metal5 -width 1.60 -pitch [expr { 20 * $row_height }] \
  -spacing [expr { 10 * $row_height - 1.60 }] -offset $metal5_offset
add_pdn_stripe -grid top -layer TopMetal1 -width $pair_width -pitch $pair_pitch \
  -spacing $pair_spacing -offset $pair_offset
add_pdn_stripe -grid top -layer TopMetal2 -width 8.00 -pitch 75.6 -spacing 29.8 -offset 20.0 \
  -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {Metal5 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# join the slices' TopMetal1 pins from TopMetal2
define_pdn_grid -name slice -macro -cells swc_slice -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# cross the staging macros' Metal4 pins with Metal5
define_pdn_grid -name staging -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid staging -layer Metal5 -width 2.00 -pitch 20.0 -spacing 8.0 -offset 5.0
add_pdn_connect -grid staging -layers {Metal4 Metal5}
add_pdn_connect -grid staging -layers {Metal5 TopMetal1}
