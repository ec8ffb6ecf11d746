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

# Size down cells on paths with setup slack to spare, keeping the given setup margin on the
# global route's parasitics, which read pessimistic against the extracted wires. The reset ports'
# trees are left alone, because their bypass under test_mode is timed only in scan shift, which
# the flow's constraints do not hold, and so are the cells at the ports, since removing a port
# buffer fails sign-off. Sizing down can take hold slack from a neighbour's path, so hold is
# repaired to the flow's margin afterwards.
proc recover_power { setup_margin reset_ports } {
  set block [ord::get_db_block]
  set cells {}
  foreach port $reset_ports {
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
  set kept {}
  foreach inst $cells {
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  puts "recover_power: [llength $kept] cells of the reset trees and at the ports kept as they are"

  estimate_parasitics -global_routing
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
