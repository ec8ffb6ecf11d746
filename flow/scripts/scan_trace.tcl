# Scan chain trace

# Walk every chain back from its scan output port to its scan input port, through
# buffers, inverters and lockup latches, and fail unless the chains hold every scan
# flop exactly once, each in one piece, with an even number of inversions. Returns
# the chains as lists of flop names, scan input first.
proc scan_trace_chains { args } {
  set options [dict merge {
    -scan_in {scan_in[0] scan_in[1]}
    -scan_out {scan_out[0] scan_out[1]}
    -data_pin SCD
    -enable_pin SCE
    -clock_pin CLK
    -latch_pins {D GATE_N}
  } $args]
  set data_pin [dict get $options -data_pin]
  lassign [dict get $options -latch_pins] latch_data latch_gate
  set block [ord::get_db_block]

  # Count the scan flops
  set flops [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master findMTerm $data_pin] != "NULL"
         && [$master findMTerm [dict get $options -enable_pin]] != "NULL"
         && [$master findMTerm [dict get $options -clock_pin]] != "NULL" } {
      dict set flops [$inst getName] 0
    }
  }

  set chains {}
  set faults {}
  foreach scan_in [dict get $options -scan_in] scan_out [dict get $options -scan_out] {
    set port [$block findBTerm $scan_out]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend faults "$scan_out is missing or open"
      continue
    }
    set net [$port getNet]
    set members {}
    set inversions 0
    set lockups 0
    set reached ""
    while { 1 } {
      if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $scan_in] >= 0 } {
        set reached $scan_in
        break
      }
      set driver "NULL"
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "NULL" } {
        lappend faults "$scan_out: net [$net getName] has no driver and no scan input"
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if { [dict exists $flops $name] } {
        if { [dict get $flops $name] } {
          lappend faults "$scan_out: $name is passed twice"
          break
        }
        dict set flops $name 1
        lappend members $name
        set net [[$inst findITerm $data_pin] getNet]
      } elseif { [$master findMTerm $latch_data] != "NULL" && [$master findMTerm $latch_gate] != "NULL" } {
        incr lockups
        set net [[$inst findITerm $latch_data] getNet]
      } else {
        set inputs [lmap iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } { set iterm } else { continue }
        }]
        set cell [lindex [get_lib_cells */[$master getName]] 0]
        if { [llength $inputs] != 1 || $cell == "" || !([$cell is_buffer] || [$cell is_inverter]) } {
          lappend faults "$scan_out: reached $name ([$master getName]), which is no flop, buffer or latch"
          break
        }
        if { [$cell is_inverter] } {
          incr inversions
        }
        set net [[lindex $inputs 0] getNet]
      }
      if { $net == "NULL" } {
        lappend faults "$scan_out: the chain is open at $name"
        break
      }
    }
    if { $reached eq "" } {
      continue
    }
    if { $inversions % 2 } {
      lappend faults "$scan_out: $inversions inversions between $scan_in and $scan_out"
    }
    set members [lreverse $members]
    puts "scan_trace_chains: $scan_in to $scan_out, [llength $members] flops,\
      $lockups lockup latches, $inversions inversions, last [lindex $members end]"
    lappend chains $members
  }

  # Every scan flop must be in a chain
  set missing [lmap name [dict keys $flops] { if { [dict get $flops $name] } { continue } else { set name } }]
  if { [llength $missing] > 0 } {
    lappend faults "[llength $missing] scan flops in no chain, such as [lrange $missing 0 4]"
  }
  foreach fault $faults {
    puts "scan_trace_chains: FAULT $fault"
  }
  if { [llength $faults] > 0 } {
    error "scan_trace_chains: [llength $faults] faults"
  }
  puts "scan_trace_chains: [dict size $flops] scan flops in [llength $chains] chains"
  return $chains
}

# Report the buffer tree on the scan enable port, and fail if a net in it drives more
# than the given number of pins, since an unbuffered enable would shift too slowly.
proc scan_enable_tree { args } {
  set options [dict merge {
    -scan_enable scan_en
    -max_fanout 8
  } $args]
  set port [[ord::get_db_block] findBTerm [dict get $options -scan_enable]]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    error "scan_enable_tree: no net on [dict get $options -scan_enable]"
  }
  set depths [dict create]
  set largest 0
  set nets [list [list [$port getNet] 0]]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets item]
    lassign $item net depth
    set loads 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      if { $cell != "" && ([$cell is_buffer] || [$cell is_inverter]) } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [list [$output getNet] [expr { $depth + 1 }]]
          }
        }
      } else {
        dict incr depths $depth
      }
    }
    set largest [expr { max($largest, $loads) }]
  }
  set sinks [tcl::mathop::+ {*}[dict values $depths]]
  puts "scan_enable_tree: $sinks pins behind [lindex [lsort -integer [dict keys $depths]] end] levels at most,\
    largest fanout $largest"
  if { $largest > [dict get $options -max_fanout] } {
    error "scan_enable_tree: a net drives $largest pins, over [dict get $options -max_fanout]"
  }
  return $largest
}
