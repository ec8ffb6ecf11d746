# Power recovery on the global route

# Return the combinational cells that a port reaches before any register or block
proc port_cone { port_name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if { $bterm == "NULL" } {
    error "recover_power: no port $port_name"
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  set cells {}
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [dict exists $seen [$inst getName]] } {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        continue
      }
      lappend cells $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $cells
}

# Wire capacitance from which a net keeps its driver, about 0.5 mm of wire
set ::long_net_ff 100

# Size down cells on paths with setup slack to spare, keeping the given setup margin on the
# global route's parasitics. The trees of the given ports (the resets and scan_en) are left
# alone, because the reset bypass under test_mode and scan_en are timed only in scan shift, which
# the flow's constraints do not hold, and so are the cells at the ports, since removing a port
# buffer fails sign-off. Sizing down can take hold slack from a neighbour's path, so hold is
# repaired to the flow's margin afterwards.
proc recover_power { setup_margin kept_ports } {
  set block [ord::get_db_block]
  set cells {}
  foreach port $kept_ports {
    lappend cells {*}[port_cone $port]
  }

  # keep the port buffers, which sign-off asks for at every digital port
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      lappend cells [$iterm getInst]
    }
  }

  # Keep the drivers of long nets. Their extracted load reads up to 17% over the estimate, and a
  # smaller driver there ended over its capacitance or slew limit after routing with no repair
  # left to see it (a buf_1 at 303.8 fF against 300 fF on a channel net of the top).
  estimate_parasitics -global_routing
  set scene [sta::cmd_scene]
  set long_nets 0
  foreach net [get_nets -quiet *] {
    if { [$net wire_capacitance $scene max] < $::long_net_ff * 1e-15 } {
      continue
    }
    incr long_nets
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend cells [$block findInst [get_full_name [get_property $pin instance]]]
    }
  }
  puts "recover_power: $long_nets nets of $::long_net_ff fF of wire or more keep their drivers"

  set kept {}
  foreach inst $cells {
    if { $inst != "NULL" && ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  puts "recover_power: [llength $kept] cells of the reset and scan_en trees, at the ports and on long nets kept as they are"

  puts "recover_power: before"
  report_power -scene slow
  report_worst_slack -max
  repair_timing -recover_power 100 -setup_margin $setup_margin
  foreach inst $kept {
    $inst setDoNotTouch 0
  }

  # Smaller drivers come nearer their capacitance limits, and the extracted wires of long nets
  # read up to 12% over the global route's estimate (a buf_1 at 303.8 fF against its 300 fF
  # after a 10% margin), so capacitance is repaired with 15% in hand before hold. A 20% margin
  # on slew and capacitance added enough buffers to overflow a channel mouth at the top.
  repair_design -slew_margin 10 -cap_margin 15
  repair_timing_helper -hold
  detailed_placement
  check_placement -verbose
  estimate_parasitics -global_routing
  puts "recover_power: after"
  report_power -scene slow
  report_worst_slack -max
  report_worst_slack -min
}
