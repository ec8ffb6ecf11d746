# Constraints of a level in one mode, resolved for the routed layout

foreach name {HANDOFF_LEFS HANDOFF_DEF HANDOFF_LIBS_slow HANDOFF_LIBS_fast HANDOFF_SPEF_slow HANDOFF_SPEF_fast
              HANDOFF_CONSTRAINTS HANDOFF_MODE HANDOFF_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "handoff_sdc: $name is not set"
  }
}
set mode $::env(HANDOFF_MODE)
if { $mode ni {func shift} } {
  error "handoff_sdc: mode must be func or shift, not '$mode'"
}
set corners {slow fast}
set inputs [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF) $::env(HANDOFF_CONSTRAINTS)]
foreach corner $corners {
  lappend inputs {*}$::env(HANDOFF_LIBS_$corner) $::env(HANDOFF_SPEF_$corner)
}
foreach file $inputs {
  if { ![file readable $file] } {
    error "handoff_sdc: $file is missing"
  }
}

# Load the layout with the slow and fast corners
# The constraints pick the register nearest the mean clock arrival as the reference of every
# port budget. With both corners loaded it is the one nearest at both.
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Read the constraints in the mode, with the clock tree built
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(HANDOFF_CONSTRAINTS)
puts "handoff_sdc: [llength [all_clocks]] clocks in mode $mode: [lmap clock [all_clocks] { get_full_name $clock }]"

# Write the resolved constraints
set out $::env(HANDOFF_OUT)
write_sdc -no_timestamp -digits 6 $out.part
set text [read [set file [open $out.part]]]
close $file
file delete $out.part
if { [regexp -line {^.*-library .*$} $text line] } {
  error "handoff_sdc: a written line names a corner's library: $line"
}
set file [open $out w]
puts $file "# [file tail $out]: [file tail $::env(HANDOFF_CONSTRAINTS)] in mode $mode (SIGNOFF_MODE=$mode),"
puts $file "# resolved on [file tail $::env(HANDOFF_DEF)] with the clock tree built"
puts -nonewline $file $text
close $file
puts "handoff_sdc: wrote $out"
