# Slice outline

source [file join [file dirname [info script]] .. scripts scan_swap.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# Measure the netlist, with every flop as its scan twin
set macro_area 0.0
set macro_width 0.0
set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master SCD SCE]
  if { $twin != "" } {
    set master $twin
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]

  # Count a tie cell for every pin that it drives, since the floorplan step gives each
  # its own
  set inputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    } elseif { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      foreach load [[$iterm getNet] getITerms] {
        if { [$load isInputSignal] } {
          incr loads
        }
      }
    }
  }
  if { $inputs == 0 && $loads > 1 } {
    set area [expr { $area * $loads }]
  }

  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    set macro_width [expr { max($macro_width, double([$master getWidth]) / $dbu) }]
    incr macros
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}
if { $macros != 4 } {
  error "floorplan: the slice holds $macros macros, not 4"
}

# Width: the macro column, its routing channels west and east of it, and a margin on each side
set channel 80.0
set margin_x [expr { 10 * $site_width }]
set margin_y $row_height
set die_width [expr { ceil((2 * $margin_x + $channel + $macro_width) / 5.0) * 5.0 }]
set core_sites [expr { int(($die_width - 2 * $margin_x) / $site_width) }]
set core_width [expr { $core_sites * $site_width }]

# Height: the outline frozen at the RTL freeze, which 52% of the core gave the netlist then. The
# netlist of a later release keeps it, and its utilization is printed for the floorplan check.
set die_height 1407.0
if { $die_width != 875.0 } {
  error "floorplan: the macro column gives a die $die_width um wide, not the frozen 875 um"
}
set core_rows [expr { int(floor(($die_height - 2 * $margin_y) / $row_height)) }]
set core_height [expr { $core_rows * $row_height }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] \
  [expr { $margin_y + $core_height }]]
puts [format "floorplan: macros %.0f um2, cells with scan %.0f um2" $macro_area $cell_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr { 100.0 * ($macro_area + $cell_area) / $core_width / $core_height }]]
