# Top pins

source [file join [file dirname [info script]] geometry.tcl]

# snap a position to the nearest track of a layer
proc on_track { layer_name axis position } {
  if { ![info exists ::pin_tracks($layer_name,$axis)] } {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    set dbu [[ord::get_db] getDbuPerMicron]
    set lines [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
    set origin [expr { [lindex $lines 0] / double($dbu) }]
    set step [expr { ([lindex $lines 1] - [lindex $lines 0]) / double($dbu) }]
    set ::pin_tracks($layer_name,$axis) [list $origin $step]
  }
  lassign $::pin_tracks($layer_name,$axis) origin step
  return [expr { $origin + round(($position - $origin) / $step) * $step }]
}

# place one pin on an edge, vertical layer north and south, horizontal west and east
proc put_pin { name edge position } {
  upvar die_width die_width die_height die_height
  set depth 1.00
  switch $edge {
    north {
      set layer Metal4
      set location [list [on_track $layer x $position] [expr { $die_height - $depth / 2 }]]
      set size [list 0.30 $depth]
    }
    south {
      set layer Metal4
      set location [list [on_track $layer x $position] [expr { $depth / 2 }]]
      set size [list 0.30 $depth]
    }
    west {
      set layer Metal3
      set location [list [expr { $depth / 2 }] [on_track $layer y $position]]
      set size [list $depth 0.30]
    }
    east {
      set layer Metal3
      set location [list [expr { $die_width - $depth / 2 }] [on_track $layer y $position]]
      set size [list $depth 0.30]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

# place a list of pins from a start at a pitch
proc put_pins { names edge start pitch } {
  upvar die_width die_width die_height die_height
  set position $start
  foreach name $names {
    put_pin $name $edge $position
    set position [expr { $position + $pitch }]
  }
}

# name the bits of a bus
proc bits { name width } {
  set names {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend names "$name\[$i\]"
  }
  return $names
}

# response lanes over their slices, pixels in order
set lane_inset 8.0
set lane_pitch [expr { ($slice_width - 2 * $lane_inset) / 127.0 }]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set names {}
  for { set i 0 } { $i < 128 } { incr i } {
    lappend names "ms_rsp_data\[[expr { 128 * $lane + $i }]\]"
  }
  put_pins $names north [expr { [lindex $slice_x $lane] + $lane_inset }] $lane_pitch
}

# request and valid pins over the middle channel, beside the distributor
set request_pins [concat ms_req_valid ms_req_ready [bits ms_req_y 7] [bits ms_req_x 8] ms_rsp_valid]
set request_pitch 1.44
set request_start [expr { [lindex $slice_x 1] + $slice_width + $slice_channel / 2.0 \
  - $request_pitch * ([llength $request_pins] - 1) / 2.0 }]
put_pins $request_pins north $request_start $request_pitch

# clock and reset just west of the keep-out
put_pins {vrst_n vclk} south [expr { $keepout_x0 - 30.0 }] 15.0

# AHB-Lite and its clock in the south-west corner, refill above
set ahb_pins [concat hclk hrst_n ahb_hsel [bits ahb_htrans 2] ahb_hwrite [bits ahb_hsize 3] ahb_hready \
  [bits ahb_haddr 12] [bits ahb_hwdata 32] ahb_hreadyout ahb_hresp [bits ahb_hrdata 32]]
put_pins $ahb_pins west 40.0 2.40
set refill_pins [concat rf_valid rf_ready [bits rf_data 64]]
put_pins $refill_pins west 270.0 2.88

# scan and test mode on the east edge, level with the north band
set scan_pins [concat test_mode scan_en [bits scan_in 10] [bits scan_out 10]]
put_pins $scan_pins east [expr { $slice_top + 40.0 }] 4.80

# every port must have a place
set block [ord::get_db_block]
set unplaced {}
set signals 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signals
  set bpins [$bterm getBPins]
  if { [llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "ports without a pin place: [lrange $unplaced 0 9]"
}
puts "Placed $signals pins"
