# Clock tree report

proc fail {message} {
  puts "clock-tree: $::session: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc existing {file what} {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "no $what at $file"
  }
  return $file
}

proc run {args} {
  if {[catch {uplevel 1 $args} message]} {
    fail "[lindex $args 0]: $message"
  }
}

set session "?"
set level [setting CLOCK_TREE_LEVEL]
set corner [setting CORNERS]
set session "$level $corner"
if {[llength $corner] != 1} {
  fail "give exactly one corner in CORNERS, not '$corner'"
}
set libraries [setting [string toupper $corner]_LIB_FILES]
set database [existing [setting CLOCK_TREE_DATABASE] database]
set spef [existing [setting CLOCK_TREE_SPEF] SPEF]
set sdc [existing [setting CLOCK_TREE_SDC] SDC]
set clock_names [setting CLOCK_TREE_CLOCKS]
set mode [setting CLOCK_TREE_MODE]
set csv [setting CLOCK_TREE_CSV]
file delete -force $csv

# Read the corner's libraries and the routed level
puts "clock-tree: $session: reading $database"
define_corners $corner
foreach library $libraries {
  run read_liberty -corner $corner [existing $library Liberty]
}
run read_db $database
set cells [get_cells -quiet *]
if {[llength $cells] == 0} {
  fail "$database holds no cells"
}

# Read the constraints with the trees propagated, then the parasitics
puts "clock-tree: $session: reading [file tail $sdc] in mode $mode and [file tail $spef]"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
run read_sdc $sdc
run read_spef $spef

# Check the clocks against those asked for
set defined [lmap clock [all_clocks] { get_name $clock }]
foreach name $clock_names {
  if {$name ni $defined} {
    fail "clock $name is not defined by [file tail $sdc], which defines: $defined"
  }
}
foreach name $defined {
  if {$name ni $clock_names} {
    fail "clock $name of [file tail $sdc] is not among the clocks to report ($clock_names)"
  }
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is ideal, so its tree is not timed"
  }
}

# Index the register clock pins
set register_kinds [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  dict set register_kinds [get_full_name $pin] flop
}
foreach pin [all_registers -clock_pins -level_sensitive] {
  dict set register_kinds [get_full_name $pin] latch
}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $register_kinds [get_full_name $pin]]} {
    dict set register_kinds [get_full_name $pin] flop
  }
}
set gate_clock_pins {}
foreach cell $cells {
  if {[get_property $cell is_clock_gate]} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property [get_property $pin liberty_port] is_clock]} {
        lappend gate_clock_pins $pin
      }
    }
  }
}
puts "clock-tree: $session: [dict size $register_kinds] register clock pins, [llength $gate_clock_pins] clock gates"

# Walk each tree from its source through buffers, inverters and clock gates
# A sink's parity counts the inverters above it, its depth the clock gates, and its level every
# buffer, inverter and clock gate between it and the source.
proc walk {clock} {
  set sinks {}
  set cells [dict create buffer {} inverter {} gate {} diode {}]
  set others {}
  set drivers {}
  set queue {}
  set seen [dict create]
  foreach source [get_property $clock sources] {
    lappend drivers [get_full_name $source]
    foreach net [get_nets -quiet -of_objects $source] {
      lappend queue [list $net 0 0 0]
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity depth stage
    if {[dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set name [get_full_name $pin]
      set cell [get_property $pin instance]
      set master [get_property $cell ref_name]
      if {[dict exists $::register_kinds $name]} {
        if {[get_property $cell is_memory]} {
          set kind sram
        } elseif {[get_property $cell is_macro]} {
          set kind macro
        } else {
          set kind [dict get $::register_kinds $name]
        }
      } elseif {![llength [get_pins -of_objects $cell -filter "direction == output"]]} {
        dict lappend cells diode $master
        continue
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set kind [expr {[get_property $cell is_buffer] ? "buffer" : "inverter"}]
        dict lappend cells $kind $master
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend drivers [get_full_name $output]
          foreach next [get_nets -quiet -of_objects $output] {
            lappend queue [list $next [expr {$parity ^ ($kind eq "inverter")}] $depth [expr {$stage + 1}]]
          }
        }
        continue
      } elseif {[get_property $cell is_clock_gate] && [get_property [get_property $pin liberty_port] is_clock]} {
        set kind gate
        dict lappend cells gate $master
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend drivers [get_full_name $output]
          foreach next [get_nets -quiet -of_objects $output] {
            lappend queue [list $next $parity [expr {$depth + 1}] [expr {$stage + 1}]]
          }
        }
      } else {
        lappend others "$name ($master)"
        continue
      }
      lappend sinks [list $pin $name $kind $parity $depth $stage]
    }
  }
  list $sinks $cells $others $drivers
}

# List the drivers that the parasitics leave out
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line] || [string trim $line] eq ""} {
    continue
  }
  dict set unannotated [string trim $line] 1
}

# Count some arrivals and give their least, mean and greatest value and their spread
proc spread {values} {
  if {![llength $values]} {
    return {0 "" "" "" ""}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [format %.3f $low] [format %.3f $mean] [format %.3f $high] [format %.3f [expr {$high - $low}]]
}

proc count_masters {masters} {
  set counts [dict create]
  foreach master [lsort -dictionary $masters] {
    dict incr counts $master
  }
  return $counts
}

set rows {}
set reached [dict create]
foreach clock_name $clock_names {
  set clock [get_clocks $clock_name]
  lassign [walk $clock] sinks tree_cells others drivers
  if {![llength $sinks]} {
    fail "clock $clock_name reaches no register clock pin"
  }

  # Check that every tree net has parasitics
  set bare {}
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
      lappend bare $driver
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] nets of the $clock_name tree lack parasitics in [file tail $spef], such as those driven by\
      [lrange $bare 0 4]"
  }

  # Read the arrival at each sink
  set groups [dict create all {} registers {} gated {} ungated {} flop {} latch {} gate {} sram {} macro {}]
  set levels {}
  set foreign {}
  foreach sink $sinks {
    lassign $sink pin name kind parity depth stage
    dict set reached $name 1
    set pin_clocks [lmap item [get_property $pin clocks] { get_name $item }]
    if {$pin_clocks ne [list $clock_name]} {
      lappend foreign "$name ([join $pin_clocks { }])"
      continue
    }
    set arrival [get_property $pin [expr {$parity ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no arrival of $clock_name at $name"
    }
    dict lappend groups all $arrival
    dict lappend groups $kind $arrival
    if {$kind ne "gate"} {
      lappend levels $stage
      dict lappend groups registers $arrival
      dict lappend groups [expr {$depth > 0 ? "gated" : "ungated"}] $arrival
    }
  }
  if {[llength $foreign]} {
    fail "[llength $foreign] sinks of the $clock_name tree carry other clocks or none, such as [lrange $foreign 0 4]"
  }

  # Summarize the sinks and the tree cells
  set sink_counts {}
  foreach {kind label} {flop flops latch latches gate "clock gates" sram SRAMs macro macros} {
    lappend sink_counts "[llength [dict get $groups $kind]] $label"
  }
  puts "clock-tree: $session: $clock_name: [llength $sinks] sinks ([join $sink_counts {, }]),\
    [llength [dict get $groups gated]] registers behind a clock gate"
  set cell_counts {}
  foreach {kind label} {buffer buffers inverter inverters gate "clock gates" diode "antenna diodes"} {
    set masters [count_masters [dict get $tree_cells $kind]]
    set parts {}
    dict for {master count} $masters {
      lappend parts "$master $count"
      lappend rows [list $clock_name $kind $master $count "" "" "" ""]
    }
    set text "[llength [dict get $tree_cells $kind]] $label"
    if {[llength $parts]} {
      append text " ([join $parts {, }])"
    }
    lappend cell_counts $text
  }
  puts "clock-tree: $session: $clock_name: [join $cell_counts {, }]"
  if {[llength $others]} {
    puts "clock-tree: $session: $clock_name: note: [llength $others] other loads of the tree, such as [lrange $others 0 4]"
    lappend rows [list $clock_name other loads [llength $others] "" "" "" ""]
  }

  # Give the tree's levels, the cells between the source and each register
  set level_low [tcl::mathfunc::min {*}$levels]
  set level_high [tcl::mathfunc::max {*}$levels]
  set level_mean [format %.1f [expr {[tcl::mathop::+ {*}$levels] / double([llength $levels])}]]
  puts "clock-tree: $session: $clock_name: levels from the source to a register: $level_low to $level_high, mean $level_mean"
  lappend rows [list $clock_name levels registers [llength $levels] $level_low $level_mean $level_high [expr {$level_high - $level_low}]]

  # Tabulate the insertion delay of each group of sinks
  puts [format "clock-tree: %s: %-5s %-9s %6s %7s %7s %7s %7s" $session $clock_name group sinks min mean max skew]
  foreach group {all registers gated ungated flop latch gate sram macro} {
    set values [dict get $groups $group]
    if {![llength $values] && $group ni {all registers gated ungated}} {
      continue
    }
    set row [spread $values]
    lappend rows [list $clock_name sinks $group {*}$row]
    if {![llength $values]} {
      set row [list 0 - - - -]
    }
    puts [format "clock-tree: %s: %-5s %-9s %6d %7s %7s %7s %7s" $session $clock_name $group {*}$row]
  }

  # Hold the flops' skew at the slow corner to the limit, where one is given
  set flop_skew [lindex [spread [dict get $groups flop]] 4]
  if {$corner eq "slow" && [info exists ::env(CLOCK_TREE_SKEW_LIMIT)] && $::env(CLOCK_TREE_SKEW_LIMIT) ne ""
      && $flop_skew ne "" && $flop_skew > $::env(CLOCK_TREE_SKEW_LIMIT)} {
    fail "$clock_name skew $flop_skew ns at the flops, above $::env(CLOCK_TREE_SKEW_LIMIT) ns"
  }
}

# Check that no clocked register pin was missed
set missed {}
set unclocked {}
foreach pin [concat [all_registers -clock_pins] $gate_clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $reached $name]} {
    continue
  }
  if {[llength [get_property $pin clocks]]} {
    lappend missed $name
  } else {
    lappend unclocked $name
  }
}
if {[llength $missed]} {
  fail "[llength $missed] clocked pins are not reached through buffers, inverters and clock gates, such as\
    [lrange $missed 0 4]"
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] register or clock gate clock pins have no clock, such as [lrange $unclocked 0 4]"
}

# Write the rows of this corner
set stream [open $csv.part w]
puts $stream "level,mode,corner,clock,kind,name,count,min_ns,mean_ns,max_ns,skew_ns"
foreach row $rows {
  puts $stream [join [linsert $row 0 $level $mode $corner] ,]
}
close $stream
file rename -force $csv.part $csv
puts "clock-tree: $session: wrote $csv"
puts "clock-tree: $session: PASS"
