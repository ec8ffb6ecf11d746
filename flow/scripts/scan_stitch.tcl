# Scan chain stitching

# Return the centre of an instance in microns.
proc scan_centre { inst } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Return the net on an instance pin, creating one if the pin is open.
proc scan_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Move an input pin onto another net.
proc scan_reconnect { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

# Return the output pin that drives a net, or "NULL".
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# Return the clock domain ("clock rise" or "clock fall") of every register, as a
# dict by instance name, from the timer's view of the loaded constraints.
proc scan_clock_domains { } {
  set domains [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach edge {rise fall} {
      foreach cell [all_registers -${edge}_clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        dict set domains [$inst getName] "$clock_name $edge"
      }
    }
  }
  return $domains
}

# Tell whether a flop may end a chain. A flop whose data comes from a tie cell or
# from a register of another domain is the first stage of a synchronizer, and the
# crossing check fails on a chain that ends there.
proc scan_may_end { inst input_pin domains avoid_patterns } {
  set name [$inst getName]
  foreach pattern $avoid_patterns {
    if { [string match $pattern $name] } {
      return 0
    }
  }
  set data_net [[$inst findITerm $input_pin] getNet]
  if { $data_net == "NULL" } {
    return 0
  }
  if { [llength [$data_net getBTerms]] > 0 } {
    return 1
  }
  set driver [scan_driver $data_net]
  if { $driver == "NULL" } {
    return 0
  }
  set driver_inst [$driver getInst]
  set inputs 0
  foreach iterm [$driver_inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    }
  }
  if { $inputs == 0 } {
    return 0
  }
  set source_name [$driver_inst getName]
  if { [dict exists $domains $source_name]
       && [dict get $domains $source_name] ne [dict get $domains $name] } {
    return 0
  }
  return 1
}

# Order flops in a serpentine from north to south: bands of the given height, west
# to east in even bands and east to west in odd ones.
proc scan_serpentine { flops band } {
  set keyed {}
  set north -1e9
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set north [expr { max($north, $y) }]
    lappend keyed [list $inst $x $y]
  }
  set sorted {}
  foreach item $keyed {
    lassign $item inst x y
    set row [expr { int(($north - $y) / $band) }]
    set along [expr { $row % 2 ? -$x : $x }]
    lappend sorted [list $row $along $inst]
  }
  set sorted [lsort -real -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap item $sorted { lindex $item 2 }]
}

# Drive a scan output port from a net. The port is tied low in the RTL, maybe
# through port buffers. The first buffer after the tie cell moves to the chain's last
# output, or a new port buffer is put in, and the tie cell goes once it drives nothing.
proc scan_drive_port { port_name net buffer_cell } {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if { $port == "NULL" } {
    error "scan_stitch_chains: no port $port_name"
  }
  set port_net [$port getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block $port_name]
    $port connect $port_net
  }

  # Walk back through buffers to the constant
  set load $port
  set source_net $port_net
  while { 1 } {
    set driver [scan_driver $source_net]
    if { $driver == "NULL" } {
      break
    }
    set driver_inst [$driver getInst]
    set inputs [lmap iterm [$driver_inst getITerms] {
      if { [$iterm isInputSignal] } { set iterm } else { continue }
    }]
    set cell [lindex [get_lib_cells */[[$driver_inst getMaster] getName]] 0]
    if { $cell != "" && [$cell is_buffer] } {
      set load [lindex $inputs 0]
      set source_net [$load getNet]
      continue
    }
    if { [llength $inputs] > 0 } {
      error "scan_stitch_chains: $port_name is driven by [$driver_inst getName], not by a constant"
    }
    break
  }

  # Hand the port to the chain
  if { $load == $port } {
    set stem [string map {[ _ ] {}} $port_name]
    $port disconnect
    set port_net [odb::dbNet_create $block "${stem}_chain"]
    $port connect $port_net
    lassign $buffer_cell buffer_name buffer_input buffer_output
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] "${stem}_buffer"]
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm $buffer_output] connect $port_net
    [$buffer findITerm $buffer_input] connect $net
  } else {
    scan_reconnect $load $net
  }

  # Drop the constant once it drives nothing
  set used [llength [$source_net getBTerms]]
  foreach iterm [$source_net getITerms] {
    if { [$iterm isInputSignal] } {
      incr used
    }
  }
  if { !$used } {
    set constant [scan_driver $source_net]
    if { $constant != "NULL" } {
      odb::dbInst_destroy [$constant getInst]
    }
    odb::dbNet_destroy $source_net
  }
}

# Stitch every scan flop into the given number of chains, ordered by location within
# each clock domain. A lockup latch, clocked by the launching flop's clock, is put in
# wherever a chain passes from one domain to the next.
proc scan_stitch_chains { args } {
  set options [dict merge {
    -chains 2
    -scan_in {scan_in[0] scan_in[1]}
    -scan_out {scan_out[0] scan_out[1]}
    -data_pin SCD
    -enable_pin SCE
    -clock_pin CLK
    -input_pin D
    -output_pin Q
    -avoid_end {}
    -band 20.0
    -lockup_cell {sg13g2_dllrq_1 D GATE_N Q RESET_B}
    -tie_high {sg13g2_tiehi L_HI}
    -buffer_cell {sg13g2_buf_1 A X}
  } $args]
  set chain_count [dict get $options -chains]
  set scan_ins [dict get $options -scan_in]
  set scan_outs [dict get $options -scan_out]
  if { [llength $scan_ins] != $chain_count || [llength $scan_outs] != $chain_count } {
    error "scan_stitch_chains: $chain_count chains need as many scan_in and scan_out ports"
  }
  set data_pin [dict get $options -data_pin]
  set clock_pin [dict get $options -clock_pin]
  set output_pin [dict get $options -output_pin]
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Find the scan flops
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm $data_pin] != "NULL"
         && [$master findMTerm [dict get $options -enable_pin]] != "NULL"
         && [$master findMTerm $clock_pin] != "NULL" } {
      lappend flops $inst
    }
  }
  if { [llength $flops] < $chain_count } {
    error "scan_stitch_chains: [llength $flops] scan flops for $chain_count chains"
  }

  # Group them by clock domain
  set domains [scan_clock_domains]
  set groups [dict create]
  foreach inst $flops {
    set name [$inst getName]
    if { ![dict exists $domains $name] } {
      error "scan_stitch_chains: $name has no clock in the constraints"
    }
    dict lappend groups [dict get $domains $name] $inst
  }
  set ordered {}
  foreach domain [lsort [dict keys $groups]] {
    set members [dict get $groups $domain]
    puts "scan_stitch_chains: [llength $members] flops on $domain"
    lappend ordered {*}[scan_serpentine $members [dict get $options -band]]
  }

  # Cut the order into chains of nearly equal length
  set total [llength $ordered]
  set chains {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set first [expr { $chain * $total / $chain_count }]
    set last [expr { ($chain + 1) * $total / $chain_count - 1 }]
    set members [lrange $ordered $first $last]

    # Move the nearest flop that may end a chain to its end, from the last flop's own
    # domain if one there may, so that no lockup latch is added
    set avoid [dict get $options -avoid_end]
    set last_domain [dict get $domains [[lindex $members end] getName]]
    set index -1
    foreach same_domain {1 0} {
      for { set index [expr { [llength $members] - 1 }] } { $index >= 0 } { incr index -1 } {
        set candidate [lindex $members $index]
        if { (!$same_domain || [dict get $domains [$candidate getName]] eq $last_domain)
             && [scan_may_end $candidate [dict get $options -input_pin] $domains $avoid] } {
          break
        }
      }
      if { $index >= 0 } {
        break
      }
    }
    if { $index < 0 } {
      error "scan_stitch_chains: chain $chain has no flop that may end it"
    }
    if { $index != [llength $members] - 1 } {
      set tail [lindex $members $index]
      puts "scan_stitch_chains: chain $chain ends on [$tail getName] instead of [[lindex $members end] getName]"
      set members [concat [lreplace $members $index $index] [list $tail]]
    }
    lappend chains $members
  }

  # Wire each chain
  lassign [dict get $options -lockup_cell] latch_name latch_d latch_gate latch_q latch_reset
  lassign [dict get $options -tie_high] tie_name tie_pin
  set lockups 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set members [lindex $chains $chain]
    set port [$block findBTerm [lindex $scan_ins $chain]]
    if { $port == "NULL" } {
      error "scan_stitch_chains: no port [lindex $scan_ins $chain]"
    }
    set net [$port getNet]
    if { $net == "NULL" } {
      # Give an unread scan input a port buffer of its own. Port buffering ran before the chains
      # existed, and sign-off wants a buffer at every port that switches.
      set net [odb::dbNet_create $block [lindex $scan_ins $chain]]
      $port connect $net
      set stem [string map {[ _ ] {}} [lindex $scan_ins $chain]]
      lassign [dict get $options -buffer_cell] buffer_name buffer_input buffer_output
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_name] "${stem}_buffer"]
      set box [$port getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm $buffer_input] connect $net
      set net [odb::dbNet_create $block "${stem}_chain"]
      [$buffer findITerm $buffer_output] connect $net
    }
    set previous ""
    foreach inst $members {
      if { $previous ne "" && [dict get $domains [$previous getName]]
           ne [dict get $domains [$inst getName]] } {
        # Hold the data for half a cycle of the launching clock
        lassign [$previous getLocation] x y
        set latch [odb::dbInst_create $block [$db findMaster $latch_name] "scan_lockup_$lockups"]
        set tie [odb::dbInst_create $block [$db findMaster $tie_name] "scan_lockup_tie_$lockups"]
        foreach cell [list $latch $tie] {
          $cell setLocation $x $y
          $cell setPlacementStatus PLACED
        }
        set tie_net [odb::dbNet_create $block "scan_lockup_tie_${lockups}_net"]
        [$tie findITerm $tie_pin] connect $tie_net
        [$latch findITerm $latch_reset] connect $tie_net
        [$latch findITerm $latch_d] connect $net
        [$latch findITerm $latch_gate] connect [[$previous findITerm $clock_pin] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${lockups}_q"]
        [$latch findITerm $latch_q] connect $net
        incr lockups
      }
      scan_reconnect [$inst findITerm $data_pin] $net
      set net [scan_pin_net $inst $output_pin]
      set previous $inst
    }
    scan_drive_port [lindex $scan_outs $chain] $net [dict get $options -buffer_cell]
    puts "scan_stitch_chains: chain $chain from [lindex $scan_ins $chain] to\
      [lindex $scan_outs $chain], [llength $members] flops, ends on [$previous getName]"
  }

  # Join the new cells to the supplies
  global_connect
  puts "scan_stitch_chains: $total flops in $chain_count chains, $lockups lockup latches"
  return $chains
}
