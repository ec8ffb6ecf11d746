# Antenna diodes at the slices

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode == "NULL" } {
  error "no sg13g2_antennanp in the libraries"
}

# tell whether a pin of the abstract states antenna areas
proc has_antenna_areas { mterm } {
  if { [llength [$mterm getDiffArea]] > 0 } {
    return 1
  }
  return [expr { [$mterm hasDefaultAntennaModel] && [llength [[$mterm getDefaultAntennaModel] getGateArea]] > 0 }]
}

# place one diode at a pin and join it to the pin's net
proc add_diode { block diode iterm name } {
  set box [$iterm getBBox]
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  return $inst
}

# A slice pin without antenna areas in its abstract is invisible to the antenna check, so a top wire
# into a slice input, or from a slice output to a gate, can break the rule in the GDS while the
# check passes. Guard both ends of such a wire with a diode.
set added {}
set count 0
set stated 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "swc_slice" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [has_antenna_areas [$iterm getMTerm]] } {
      incr stated
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend added [add_diode $block $diode $iterm "swc_antenna_[incr count]"]
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        if { [$load isInputSignal] && [[[$load getInst] getMaster] getType] != "BLOCK" } {
          lappend added [add_diode $block $diode $load "swc_antenna_[incr count]"]
        }
      }
    }
  }
}
puts "Slice pins with antenna areas in the abstract: $stated; diodes added for the others: $count"

# connect supplies, legalize and keep the diodes through later repairs
if { $count > 0 } {
  global_connect
  detailed_placement
  foreach inst $added {
    $inst setDoNotTouch 1
  }
  check_placement -verbose
}
