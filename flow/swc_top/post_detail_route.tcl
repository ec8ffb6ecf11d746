# Hold trim on the routed top

# Delay cells from the most delay to the least; a hold cell moves only down this list
set ::ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
# Aim 0.02 ns under the 0.20 ns bound, because a net routed again can read that much off what
# the round before expected.
set ::limit 0.18

# The stage times the ports against the reference register that was chosen after the tree, and
# sign-off and the hold report choose it again on the routed tree, near the mean arrival. The
# first one's lead or lag on that mean moves every port path's hold slack by as much (0.07 ns on
# one build, where a response output read 0.145 ns here and 0.213 ns in the report), so it is
# measured and the aim and margin of a port path are moved by it.
proc port_offset {} {
  set stream [open $::env(RESULTS_DIR)/5_1_grt.sdc]
  set text [read $stream]
  close $stream
  if { ![regexp {clock \[get_clocks \{vclk\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text -> reference] } {
    error "hold trim: no vclk port delay with a reference pin in 5_1_grt.sdc"
  }
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
    if { [$master isBlock] || [lsearch -exact [lmap clock [get_property $pin clocks] { get_name $clock }] vclk] < 0 } {
      continue
    }
    lappend arrivals [get_property $pin arrival_min]
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  set offset [expr { [get_property [get_pins $reference] arrival_min] - $mean }]
  puts [format "hold trim: port reference %s, %+.3f ns from the mean vclk arrival of %d registers" \
    $reference $offset [llength $arrivals]]
  return $offset
}

# Keep 0.06 ns on the extracted wires. The flow's margin of 0.1 ns allows for the estimate, which
# is gone here, and the kit's step from dlygate4sd3 down to dlygate4sd2 is about 0.18 ns at the
# fast corner, so a 0.1 ns margin left paths of 0.25 ns with no smaller cell to take.
set ::margin 0.06

# Half perimeter in microns over a cell's driver and its loads, as if the cell were taken out. A
# hold cell taken out beside two staging SRAMs left an inv_1 397 um from their data pins.
proc span_without { inst } {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] == $inst || ([$iterm isInputSignal] && ![$other isOutputSignal]) } {
        continue
      }
      lassign [$other getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    return 0.0
  }
  return [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) \
    / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# The cell that drives a cell's input, or an empty string
proc upstream_driver { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        return [$other getInst]
      }
    }
  }
  return ""
}

proc hold_slack { inst } {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  return [get_property $pin slack_min]
}

proc trim_round { round } {
  global ladder limit margin
  extract_corners
  set offset [port_offset]

  # collect the hold cells on the extracted wires
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [lsearch -exact $ladder $master] < 0 } {
      continue
    }
    if { [regexp {^hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* $master] } {
      lappend cells $inst
    }
  }
  puts "hold trim $round: [llength $cells] hold cells on the extracted wires"

  # Give each hold cell whose worst path keeps more than the aim the smallest delay that still
  # keeps the margin. Global route pads to the margin with whole delay cells, and the largest adds
  # about 0.34 ns at the fast corner, so a path that needed a little lands well above the limit.
  set changed {}
  set removed {}
  set over 0
  foreach inst $cells {
    set slack [hold_slack $inst]
    set aim $limit
    set keep $margin
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    set path [lindex [find_timing_paths -path_delay min -through $pin -group_path_count 1] 0]
    if { [get_property [get_property $path endpoint] is_port] } {
      set aim [expr { $limit - $offset }]
      set keep [expr { $margin - $offset }]
    } elseif { [get_property [get_property $path startpoint] is_port] } {
      set aim [expr { $limit + $offset }]
      set keep [expr { $margin + $offset }]
    }
    # Give a cell whose path keeps less than the margin on the extracted wires a larger delay
    if { $slack < $keep } {
      set original [[$inst getMaster] getName]
      foreach larger [lreverse [lrange $ladder 0 [expr { [lsearch -exact $ladder $original] - 1 }]]] {
        replace_cell [get_cells [$inst getName]] $larger
        set trial [hold_slack $inst]
        if { $trial >= $keep || $larger eq [lindex $ladder 0] } {
          break
        }
      }
      if { [[$inst getMaster] getName] ne $original } {
        lappend changed $inst
        puts [format "hold trim $round: %s %s to %s, hold slack %.3f to %.3f ns" \
          [$inst getName] $original [[$inst getMaster] getName] $slack [hold_slack $inst]]
      }
      continue
    }
    if { $slack <= $aim } {
      continue
    }
    incr over
    set original [[$inst getMaster] getName]
    set kept $original
    set kept_slack $slack
    foreach smaller [lrange $ladder [expr { [lsearch -exact $ladder $original] + 1 }] end] {
      replace_cell [get_cells [$inst getName]] $smaller
      set trial [hold_slack $inst]
      if { $trial < $keep } {
        break
      }
      set kept $smaller
      set kept_slack $trial
      if { $trial <= $aim } {
        break
      }
    }
    if { [[$inst getMaster] getName] ne $kept } {
      replace_cell [get_cells [$inst getName]] $kept
    }
    if { $kept ne $original } {
      lappend changed $inst
      puts [format "hold trim $round: %s %s to %s, hold slack %.3f to %.3f ns" \
        [$inst getName] $original $kept $slack $kept_slack]
    }

    # A cell that hold repair inserted, and that still leaves too much with the least delay, goes
    # if its path keeps the margin without it. A repair buffer that hold repair only resized stays,
    # because it also drives a wire: one taken out left a buf_1 1.1 mm from two SRAM data pins.
    if { $kept_slack > $aim && $kept eq [lindex $ladder end] && [regexp {^hold[0-9]+$} [$inst getName]] } {
      set input [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
      set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
      set delay [expr { [get_property $output arrival_min] - [get_property $input arrival_min] }]
      if { $kept_slack - $delay >= $keep && [span_without $inst] >= 300.0 } {
        # take it out, and give a small driver that would then reach its loads far away a buf_4 or
        # inv_4 size; the hold pass below pads the path again if it then misses
        lappend removed [$inst getName]
        set upstream [upstream_driver $inst]
        set action "kept"
        if { $upstream ne "" && [regexp {^(sg13g2_(?:inv|buf))_[12]$} [[$upstream getMaster] getName] -> family] } {
          replace_cell [get_cells [$upstream getName]] ${family}_4
          lappend changed $upstream
          set action "sized to ${family}_4"
        }
        puts [format "hold trim $round: %s taken out, its driver %s %s for loads over %.0f um" \
          [$inst getName] [expr { $upstream eq "" ? "-" : [$upstream getName] }] $action [span_without $inst]]
      } elseif { $kept_slack - $delay >= $keep } {
        lappend removed [$inst getName]
        puts [format "hold trim $round: %s %s taken out, hold slack %.3f ns less about %.3f ns" \
          [$inst getName] $kept $kept_slack $delay]
      }
    }
  }
  puts "hold trim $round: $over hold cells above their aim, [llength $changed] cells changed"

  # Note the nets of the changed and removed cells, then take the removed ones out
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend nets [$net getName]
      }
    }
  }
  global_route -start_incremental
  if { [llength $removed] } {
    foreach name $removed {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
          lappend nets [$net getName]
        }
      }
    }
    remove_buffers {*}$removed
    puts "hold trim $round: [llength $removed] hold cells taken out"
  }

  # Route those nets again
  detailed_placement
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if { [llength $nets] } {
    detailed_route {*}$::all_args
  }
  return [expr { [llength $changed] + [llength $removed] }]
}

# Time the routed wires at the slow corner as sign-off extracts them, with the rules' capacitance
# 12% up: on the rules' own values a path to slice 3 that the flow read with setup to spare missed
# by 0.36 ns in sign-off. The fast corner keeps the rules' values, which the hold padding report
# reads. With sign-off's 12% down there, the trim kept single dlygate4sd3 cells at 0.22 ns of slack
# in that report, since the next smaller cell took too much.
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach { corner scale } { slow 1.12 fast 1.0 } {
    scale_spef $spef $::env(OBJECTS_DIR)/5_2_route_eco_$corner.spef $scale
    read_spef -corner $corner $::env(OBJECTS_DIR)/5_2_route_eco_$corner.spef
  }
}

# Copy a SPEF file with each net's total and each ground and coupling capacitance scaled
proc scale_spef { source target factor } {
  set input [open $source]
  set output [open $target w]
  set section ""
  while { [gets $input line] >= 0 } {
    if { [regexp {^(\*D_NET\s+\S+\s+)(\S+)$} $line -> head value] } {
      set line "$head[expr { $value * $factor }]"
    } elseif { [regexp {^\*([A-Z_]+)} $line -> keyword] } {
      set section $keyword
    } elseif { $section eq "CAP" && [regexp {^(\d+\s+.*\s)(\S+)$} $line -> head value] } {
      set line "$head[expr { $value * $factor }]"
    }
    puts $output $line
  }
  close $input
  close $output
}

# Give a buffer or inverter of the smallest size that drives an SRAM input over a long net the next
# size, or two sizes over a very long one. The SRAMs' input slew limit is 0.595 ns at the slow
# corner, and an inv_1 over a net of 394 um (half perimeter) to two staging SRAM data pins read
# 0.62 ns in sign-off, while the flow's own repair, on its wire estimates, left it.
proc size_sram_drivers {} {
  set block [ord::get_db_block]
  set sized 0
  foreach inst [$block getInsts] {
    if { ![string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { ![$iterm isInputSignal] || $net == "NULL" } {
        continue
      }
      set driver ""
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if { [$other isOutputSignal] } {
          set driver [$other getInst]
        }
      }
      if { $driver eq "" || ![regexp {^(sg13g2_(?:inv|buf))_1$} [[$driver getMaster] getName] -> family] } {
        continue
      }
      set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron]) }]
      if { $span < 300.0 } {
        continue
      }
      set size [expr { $span < 600.0 ? 2 : 4 }]
      replace_cell [get_cells [$driver getName]] ${family}_$size
      puts [format "design repair: %s to %s_%d, driving %s over %.0f um" [$driver getName] $family $size \
        [$net getName] $span]
      incr sized
    }
  }
  puts "design repair: $sized drivers of SRAM inputs sized up"
}

# Repair on the extracted wires what the flow's last repairs, working on global route's estimates,
# left for sign-off, and route the touched nets again. A clean build still missed slew at two staging
# SRAM data pins (an inv_1 over 0.4 mm, 0.62 ns against 0.595 ns), setup by 0.36 ns on slice 3's
# write bus in func, by 1.19 ns from scan_en to hclk scan flops in shift and by 0.32 ns from vrst_n
# through the reset bypass in shift. The flow's mode gives scan_en no setup, since it never changes
# in function, and hold repair pads its tree with small cells, because it reaches the scan flops
# before their clock. So scan_en gets a pass of its own, with bounds inside the block (each less its
# 2.0 ns input delay) under what shift leaves: 7.0 ns to the slices' pins against the top's 7.75 ns
# share, and 12.0 ns to the top's own scan flops and gates against about 14 ns. The reset bypass
# is sized with test_mode held at 1, as after global route. The functional paths come last.
proc setup_round {} {
  extract_corners

  # note every cell's size
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # the SRAM inputs' slew
  size_sram_drivers

  # time scan_en for its own pass only, then restore the flow's exception
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_max_delay -ignore_clock_latency 14.0 -from [get_ports scan_en]
  set_max_delay -ignore_clock_latency 9.0 -from [get_ports scan_en] -to [get_pins u_slice*/scan_en]
  puts "setup repair: scan_en"
  repair_timing -setup -sequence size -setup_margin 0.1
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # the reset bypass in test mode
  puts "setup repair: vrst_n through the reset bypass"
  set_case_analysis 1 [get_ports test_mode]
  repair_timing -setup -sequence size -setup_margin 0.3
  set_case_analysis 0 [get_ports test_mode]

  # then the functional paths
  puts "setup repair: functional paths"
  repair_timing -setup -sequence size -setup_margin 0.1

  # last, slew and capacitance with a little in hand
  puts "design repair: slew and capacitance"
  repair_design -slew_margin 5 -cap_margin 5

  # collect the nets of the new and the resized cells
  set nets {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend nets [$net getName]
      }
    }
  }
  puts "setup repair: $changed cells added or resized on the extracted wires"
  if { $changed == 0 } {
    return
  }

  # route those nets again
  global_route -start_incremental
  detailed_placement
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

# Extract with the final report's rules
define_process_corner -ext_model_index 0 X

setup_round

# Trim, route again and read the new wires, until a round changes nothing or after three rounds.
# A rerouted net can read a few tens of picoseconds off what the round before expected.
for { set round 1 } { $round <= 3 } { incr round } {
  if { [trim_round $round] == 0 } {
    break
  }
}

# Pad the paths that still miss a small hold margin on the extracted wires, such as staging SRAM
# data inputs with no hold cell, which read -0.001 ns in sign-off on one build, and route the new
# cells.
proc hold_round {} {
  extract_corners
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_timing -hold -hold_margin 0.03 -hold_missed_only
  set nets {}
  set added 0
  foreach inst [$block getInsts] {
    if { [dict exists $before [$inst getName]] } {
      continue
    }
    incr added
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend nets [$net getName]
      }
    }
  }
  puts "hold repair: $added cells added on the extracted wires"
  if { $added == 0 } {
    return
  }
  global_route -start_incremental
  detailed_placement
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if { $net != "NULL" && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}

hold_round
