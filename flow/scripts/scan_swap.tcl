# Scan flop swap

# Return the scan twin of a flop master, or "" if it has none. The twin carries the
# same name with "df" turned into "sdf" (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1) and
# every pin of the flop plus the scan data and scan enable pins.
proc scan_twin { master data_pin enable_pin } {
  set name [$master getName]
  if { ![regsub {_df} $name {_sdf} twin_name] } {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin == "NULL" } {
    return ""
  }
  foreach mterm [$master getMTerms] {
    if { [$twin findMTerm [$mterm getName]] == "NULL" } {
      return ""
    }
  }
  if { [$twin findMTerm $data_pin] == "NULL" || [$twin findMTerm $enable_pin] == "NULL" } {
    return ""
  }
  return $twin
}

# Replace every flop that has a scan twin by that twin, under the same name and on
# the same nets. The scan enable pin goes to the scan enable port, and the scan data
# pin loops back from the flop's own output until the chains are stitched.
proc scan_swap_flops { args } {
  set options [dict merge {
    -scan_enable scan_en
    -data_pin SCD
    -enable_pin SCE
    -output_pins {Q Q_N}
  } $args]
  set data_pin [dict get $options -data_pin]
  set enable_pin [dict get $options -enable_pin]

  set block [ord::get_db_block]
  set enable_port [$block findBTerm [dict get $options -scan_enable]]
  if { $enable_port == "NULL" } {
    error "scan_swap_flops: no port [dict get $options -scan_enable]"
  }
  set enable_net [$enable_port getNet]
  if { $enable_net == "NULL" } {
    set enable_net [odb::dbNet_create $block [dict get $options -scan_enable]]
    $enable_port connect $enable_net
  }

  # Find the flops first, because the swap changes the instance list
  set flops {}
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster] $data_pin $enable_pin]
    if { $twin != "" } {
      lappend flops $inst $twin
    }
  }
  puts "scan_swap_flops: [expr {[llength $flops] / 2}] flops to swap"

  set counts [dict create]
  set added_area 0.0
  set dbu [$block getDbUnitsPerMicron]
  foreach {inst twin} $flops {
    set master [$inst getMaster]
    set name [$inst getName]
    set module [$inst getModule]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" } {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }

    # Rebuild the instance with the twin
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    if { $module != "NULL" && $module != [$block getTopModule] } {
      $module addInst $scan_inst
    }
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    if { $status != "NONE" } {
      $scan_inst setOrient $orient
      $scan_inst setLocation $x $y
      $scan_inst setPlacementStatus $status
    }

    # Connect the scan pins
    [$scan_inst findITerm $enable_pin] connect $enable_net
    set loop_net "NULL"
    foreach pin [dict get $options -output_pins] {
      set output [$scan_inst findITerm $pin]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        set loop_net [$output getNet]
        break
      }
    }
    if { $loop_net == "NULL" } {
      error "scan_swap_flops: $name drives no net"
    }
    [$scan_inst findITerm $data_pin] connect $loop_net

    dict incr counts "[$master getName] -> [$twin getName]"
    set added_area [expr { $added_area + (double([$twin getWidth]) * [$twin getHeight]
      - double([$master getWidth]) * [$master getHeight]) / $dbu / $dbu }]
  }

  dict for {pair count} $counts {
    puts "scan_swap_flops:   $pair: $count"
  }
  puts [format "scan_swap_flops: %.0f um2 of cell area added" $added_area]
  return [expr { [llength $flops] / 2 }]
}
