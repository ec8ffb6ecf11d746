# Hold trim on the routed top

# Delay cells from the most delay to the least; a hold cell moves only down this list
set ::ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
# Aim 0.05 ns under the 0.20 ns bound. A net routed again can read 0.02 ns off what the round
# before expected, and the trim reads the fast corner with sign-off's capacitance (0.88 of the
# rules), where the hold padding report reads the rules' own and the same chains keep up to
# 0.04 ns more.
set ::limit 0.15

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
      if { $kept_slack - $delay >= $keep } {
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

# Time the routed wires as sign-off extracts them: the rules' capacitance 12% up at the slow corner
# and 12% down at the fast one. With the rules' values at both corners, a path to slice 3 that the
# flow read with setup to spare missed by 0.36 ns in sign-off, and hold cells were trimmed to
# 0.002 ns of sign-off's hold slack.
proc extract_corners {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  foreach { corner scale } { slow 1.12 fast 0.88 } {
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

# Size the cells on paths that miss setup once the wires are extracted, and route their nets again.
# The flow's last setup repair works on global route's estimates, and a clean build still missed by
# 0.36 ns on slice 3's write bus in func and by 1.19 ns from scan_en to hclk scan flops in shift.
# The flow's mode gives scan_en no setup, since it never changes in function, and hold repair pads
# its tree with small cells, because it reaches the scan flops before their clock. So scan_en gets
# a pass of its own first, with bounds inside the block (each less its 2.0 ns input delay) under
# what shift leaves: 7.0 ns to the slices' pins against the top's 7.75 ns share, and 12.0 ns to the
# top's own scan flops and gates against about 14 ns. The functional paths come second, so that
# they have the last word. Only sizes change.
proc setup_round {} {
  extract_corners

  # note every cell's size
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # time scan_en for its own pass only, then restore the flow's exception
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_max_delay -ignore_clock_latency 14.0 -from [get_ports scan_en]
  set_max_delay -ignore_clock_latency 9.0 -from [get_ports scan_en] -to [get_pins u_slice*/scan_en]
  puts "setup repair: scan_en"
  repair_timing -setup -sequence size -setup_margin 0.1
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # then the functional paths
  puts "setup repair: functional paths"
  repair_timing -setup -sequence size -setup_margin 0.1

  # collect the nets of the resized cells
  set nets {}
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName] } {
      continue
    }
    incr resized
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] eq "SIGNAL" } {
        lappend nets [$net getName]
      }
    }
  }
  puts "setup repair: $resized cells resized on the extracted wires"
  if { $resized == 0 } {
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
