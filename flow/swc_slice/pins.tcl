# Slice pins

# Groups from west to east. Clock, reset and test pins lie over the west channel, and
# the response lane runs last in pixel order, toward the east.
set groups {
  {vclk rst_n test_mode scan_en scan_in scan_out}
  {req_valid req_slot req_row req_x}
  {inv_valid inv_slot flush_clear}
  {wr_valid wr_row wr_group wr_data}
  {slot_req wb_free wb_empty rsp_ok}
  {rsp_data}
}

# Collect the ports of each group, bus bits in order
set block [ord::get_db_block]
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit] } {
    error "pins: cannot read port name $name"
  }
  dict lappend ports $base [list [expr { $bit eq "" ? 0 : $bit }] $name]
}
set order {}
foreach group $groups {
  set members {}
  foreach base $group {
    if { ![dict exists $ports $base] } {
      error "pins: no port $base"
    }
    foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
      lappend members [lindex $bit 1]
    }
    dict unset ports $base
  }
  lappend order $members
}
if { [dict size $ports] > 0 } {
  error "pins: ports in no group: [dict keys $ports]"
}

# Spread them along the north edge on Metal4 tracks, with two empty slots between groups
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr { double([$die yMax]) / $dbu }]
set die_right [expr { double([$die xMax]) / $dbu }]
set track 0.48
set start 10.08
set slots [expr { [llength [join $order]] + 2 * ([llength $order] - 1) }]
set pitch [expr { floor(($die_right - 2 * $start) / $slots / $track) * $track }]
if { $pitch < 2 * $track } {
  error "pins: $slots slots do not fit on the north edge"
}
set slot 0
foreach members $order {
  foreach name $members {
    set x [expr { $start + $slot * $pitch }]
    place_pin -pin_name $name -layer Metal4 -location [list $x $die_top] -pin_size {0.2 1.0} \
      -force_to_die_boundary
    incr slot
  }
  incr slot 2
}
puts [format "pins: %d pins on the north edge from x %.2f at a pitch of %.2f um" \
  [llength [join $order]] $start $pitch]
