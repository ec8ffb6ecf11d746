# Response flops beside their pins
#
# The bus's HREADY loop runs through the fabric's multiplexor, so ahb_hreadyout and ahb_hresp
# leave the block at most 8.0 ns into the hclk period, 1.7 ns after the clock. Each output is
# lined up east of its west pin: the port buffer first, then the flop that drives it. Detailed
# placement then legalizes both.

proc response_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc place_response_flops { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set step [expr { round(4.0 * $dbu) }]
  foreach port_name {ahb_hreadyout ahb_hresp} {
    set port [$block findBTerm $port_name]
    if { $port == "NULL" } {
      error "response flops: no port $port_name"
    }
    set box [$port getBBox]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set x [expr { [$core xMin] + $step }]
    set net [$port getNet]
    for { set depth 0 } { $depth < 4 } { incr depth } {
      set driver [response_driver $net]
      if { $driver == "NULL" } {
        error "response flops: $port_name has no driving cell"
      }
      set inst [$driver getInst]
      $inst setLocation $x $pin_y
      $inst setPlacementStatus PLACED
      puts "response flops: [$inst getName] ([[$inst getMaster] getName]) at\
        [format %.2f [expr { $x / double($dbu) }]] [format %.2f [expr { $pin_y / double($dbu) }]] beside $port_name"
      if { [$inst findITerm SCD] != "NULL" } {
        break
      }
      set inputs [lmap iterm [$inst getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
      if { [llength $inputs] != 1 } {
        error "response flops: $port_name passes [$inst getName], which is neither a buffer nor a scan flop"
      }
      set net [[lindex $inputs 0] getNet]
      set x [expr { $x + [[$inst getMaster] getWidth] + $step }]
    }
    if { [$inst findITerm SCD] == "NULL" } {
      error "response flops: no scan flop within four cells of $port_name"
    }
  }
}
