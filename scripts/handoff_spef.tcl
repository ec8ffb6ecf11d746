# Parasitics of a level at one corner

foreach name {HANDOFF_LEFS HANDOFF_DEF HANDOFF_RULES HANDOFF_RC_SCALE HANDOFF_SPEF} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "handoff_spef: $name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF) $::env(HANDOFF_RULES)] {
  if { ![file readable $file] } {
    error "handoff_spef: $file is missing"
  }
}
set scale $::env(HANDOFF_RC_SCALE)
if { ![string is double -strict $scale] || $scale <= 0 } {
  error "handoff_spef: HANDOFF_RC_SCALE must be a positive number, not '$scale'"
}

# Read the routed layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]
puts "handoff_spef: [$block getName] with [llength [$block getNets]] nets from $::env(HANDOFF_DEF)"

# Extract with the flow's rules and scale the capacitance to the corner
# The kit gives one rule set for the flow. The slow and fast corners take its capacitance 12% up
# and down, as the sign-off's parasitics do, and keep its resistance.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
if { $scale != 1.0 } {
  adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}

# Write the SPEF
file mkdir [file dirname $::env(HANDOFF_SPEF)]
write_spef $::env(HANDOFF_SPEF).part
file rename -force $::env(HANDOFF_SPEF).part $::env(HANDOFF_SPEF)
puts "handoff_spef: wrote $::env(HANDOFF_SPEF), capacitance scaled by $scale"
