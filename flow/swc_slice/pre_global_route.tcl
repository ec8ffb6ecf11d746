# Antenna diodes at the slice inputs

# Estimate the wires from here on as extraction reads them
source $::env(SWC_ROUTE_ESTIMATES)

# Put a diode beside each input pin, so that the top's wires into the slice end on a diode
# whatever their length. The abstract gives the top each pin's diode area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if { $diode == "NULL" } {
  error "pre_global_route: no sg13g2_antennanp in the libraries"
}
set core [$block getCoreArea]
set row_height [$diode getHeight]
set diodes 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr { min(max([$box xMin], [$core xMin]), [$core xMax] - [$diode getWidth]) }]
  set y [expr { [$core yMax] - $row_height }]

  # Add the diode in the top row under the pin and wire its input to the port net
  set inst [odb::dbInst_create $block $diode "antenna_port_$diodes"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}
puts "pre_global_route: $diodes diodes at the input pins"

# Connect their supplies and legalize them
global_connect
detailed_placement
check_placement -verbose
