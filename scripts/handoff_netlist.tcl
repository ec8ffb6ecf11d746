# Routed netlist of a level, as laid out

foreach name {HANDOFF_LEFS HANDOFF_DEF HANDOFF_NETLIST} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "handoff_netlist: $name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LEFS) $::env(HANDOFF_DEF)] {
  if { ![file readable $file] } {
    error "handoff_netlist: $file is missing"
  }
}

# Read the routed layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
set block [ord::get_db_block]

# Leave out the cells without signal pins (fill and taps). Antenna diodes stay, so that the
# netlist holds every instance that the parasitics name.
set used {}
foreach inst [$block getInsts] {
  dict incr used [$inst getMaster]
}
set physical {}
set kept 0
dict for {master count} $used {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if { $signals } {
    incr kept $count
  } else {
    lappend physical [$master getName]
  }
}
puts "handoff_netlist: [$block getName] keeps $kept instances, leaves out [lsort $physical]"

# Write the netlist
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST).part
file rename -force $::env(HANDOFF_NETLIST).part $::env(HANDOFF_NETLIST)
puts "handoff_netlist: wrote $::env(HANDOFF_NETLIST)"
