# Hold padding report

proc fail {message} {
  puts "hold-padding: $::session: FAIL $message"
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

# Run a read command and fail on any warning or error that it gives, such as a SPEF of another netlist
proc read_clean {args} {
  set status 1
  set message ""
  with_output_to_variable text { set status [catch {uplevel 1 $args} message] }
  puts -nonewline $text
  if {$status} {
    fail "[lindex $args 0]: $message"
  }
  set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $text]
  if {[llength $faults]} {
    fail "[lindex $args 0] gave [llength $faults] warnings or errors, the first: [lindex $faults 0]"
  }
}

proc number {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    fail "$name is '$value', not a number"
  }
  return $value
}

set session "?"
set level [setting HOLD_PADDING_LEVEL]
set corner [setting CORNERS]
set session "$level $corner"
if {[llength $corner] != 1} {
  fail "give exactly one corner in CORNERS, not '$corner'"
}
set libraries [setting [string toupper $corner]_LIB_FILES]
set database [existing [setting HOLD_PADDING_DATABASE] database]
set spef [existing [setting HOLD_PADDING_SPEF] SPEF]
set sdc [existing [setting HOLD_PADDING_SDC] SDC]
set mode [setting HOLD_PADDING_MODE]
set name_pattern [setting HOLD_PADDING_NAMES]
set delay_masters [setting HOLD_PADDING_DELAY_CELLS]
set classes [setting HOLD_PADDING_CLASSES]
set limit [number HOLD_PADDING_LIMIT]
set bin [number HOLD_PADDING_BIN]
set csv [setting HOLD_PADDING_CSV]
file delete -force $csv
if {[llength $classes] % 2} {
  fail "HOLD_PADDING_CLASSES holds pairs of a class and a name pattern, not '$classes'"
}
if {$bin <= 0} {
  fail "HOLD_PADDING_BIN is $bin ns"
}

# Read the corner's libraries and the routed level
puts "hold-padding: $session: reading $database"
define_corners $corner
foreach library $libraries {
  read_clean read_liberty -corner $corner [existing $library Liberty]
}
read_clean read_db $database
set cells [get_cells -quiet *]
if {[llength $cells] == 0} {
  fail "$database holds no cells"
}

# Find the padding cells
# The repair names each buffer that it inserts for hold after the pattern. It also resizes buffers
# of other names to delay cells, which pad a path as well, so those count as resized padding.
set padding [dict create]
set inserted 0
set resized 0
foreach cell $cells {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp -- $name_pattern $name]} {
    set kind inserted
  } elseif {[string match $delay_masters $master]} {
    set kind resized
  } else {
    continue
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {![get_property $cell is_buffer] || [llength $inputs] != 1 || [llength $outputs] != 1} {
    fail "$name ($master) is named or sized as a hold cell but is not a buffer"
  }
  dict set padding $name [list $kind $master [lindex $inputs 0] [lindex $outputs 0]]
  incr $kind
}
if {$inserted == 0} {
  fail "no cell is named after '$name_pattern', so no hold cell was found"
}
puts "hold-padding: $session: $inserted inserted hold cells, $resized cells resized to $delay_masters under other names"

# Join the padding cells into chains from the cell that no padding cell drives
proc driver_pin {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
      return $other
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
      return $port
    }
  }
  return ""
}

proc driver_cell {pin} {
  foreach net [get_nets -quiet -of_objects $pin] {
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
      return [get_full_name [get_property $other instance]]
    }
  }
  return ""
}

proc load_pins {pin} {
  set loads {}
  foreach net [get_nets -quiet -of_objects $pin] {
    lappend loads {*}[get_pins -quiet -of_objects $net -filter "direction == input"]
  }
  return $loads
}

proc load_ports {pin} {
  set ports {}
  foreach net [get_nets -quiet -of_objects $pin] {
    lappend ports {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  return $ports
}

set chains {}
dict for {name item} $padding {
  lassign $item kind master input output
  if {[dict exists $padding [driver_cell $input]]} {
    continue
  }
  set members {}
  set queue [list $name]
  while {[llength $queue]} {
    set queue [lassign $queue member]
    lappend members $member
    foreach pin [load_pins [lindex [dict get $padding $member] 3]] {
      set next [get_full_name [get_property $pin instance]]
      if {[dict exists $padding $next] && $next ni $members && $next ni $queue} {
        lappend queue $next
      }
    }
  }
  lappend chains [list $name $members]
}
set chained [tcl::mathop::+ 0 {*}[lmap chain $chains { llength [lindex $chain 1] }]]
if {$chained != [dict size $padding]} {
  fail "[expr {[dict size $padding] - $chained}] padding cells lie on a loop of padding cells and have no head"
}
puts "hold-padding: $session: [llength $chains] chains"

# Read the parasitics
# The port budgets take their reference register from the timed tree, so the wires are read before
# the constraints, and once more after them, because a port load set later is timed wrongly until
# the wires are read again.
puts "hold-padding: $session: reading [file tail $spef] and [file tail $sdc] in mode $mode"
read_clean read_spef $spef

# Check that every driver has parasitics, those of the chains first
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line] || [string trim $line] eq ""} {
    continue
  }
  dict set unannotated [string trim $line] 1
}
set bare {}
foreach chain $chains {
  lassign $chain head members
  set drivers {}
  set source [driver_pin [lindex [dict get $padding $head] 2]]
  if {$source ne ""} {
    lappend drivers [get_full_name $source]
  }
  foreach member $members {
    lappend drivers [get_full_name [lindex [dict get $padding $member] 3]]
  }
  foreach driver $drivers {
    if {[dict exists $unannotated $driver]} {
      lappend bare $driver
    }
  }
}
if {[llength $bare]} {
  fail "[llength $bare] nets of the hold chains lack parasitics in [file tail $spef], such as those driven by\
    [lrange $bare 0 4]"
}
if {[dict size $unannotated]} {
  fail "[dict size $unannotated] drivers lack parasitics in [file tail $spef], such as [lrange [dict keys $unannotated] 0 4]"
}

# Read the constraints with the trees propagated, then the parasitics again
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_clean read_sdc $sdc
read_clean read_spef $spef
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is ideal, so its tree is not timed"
  }
}

# Read the worst hold path through the head of each chain
puts "hold-padding: $session: reading the worst hold path through each chain"
proc class_of {endpoint} {
  foreach {class pattern} $::classes {
    if {[string match $pattern $endpoint]} {
      return $class
    }
  }
  return other
}

set rows {}
set untimed {}
foreach chain $chains {
  lassign $chain head members
  lassign [dict get $padding $head] kind master input output
  set paths [find_timing_paths -path_delay min -through $input -sort_by_slack -group_path_count 1]
  if {![llength $paths]} {
    lappend untimed $head
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend untimed $head
    continue
  }
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    set end_name [get_full_name $endpoint]
  } else {
    set end_name [get_full_name [get_property $endpoint instance]]
  }
  set start_name [get_full_name [get_property $path startpoint]]

  # Measure the delay that the chain adds to the path, from its first input to its last output
  set entry ""
  set exit ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_full_name [get_property $pin instance]] ni $members} {
      continue
    }
    if {$entry eq ""} {
      set entry [get_property $point arrival]
    }
    set exit [get_property $point arrival]
  }
  if {$entry eq ""} {
    fail "the worst hold path through $head passes no cell of its chain"
  }
  set delay [expr {$exit - $entry}]

  # Note whether the chain drives a port, or lies before a cell that does
  set at_port no
  set masters {}
  set kinds [dict create inserted 0 resized 0]
  foreach member $members {
    lassign [dict get $padding $member] member_kind member_master member_input member_output
    dict incr kinds $member_kind
    lappend masters $member_master
    if {[llength [load_ports $member_output]]} {
      set at_port yes
    }
  }
  lappend rows [list $head [llength $members] [dict get $kinds inserted] [dict get $kinds resized] \
    [join [lsort -unique $masters] " "] [class_of $end_name] $at_port [format %.4f $slack] \
    $start_name [get_full_name $endpoint] [format %.4f $delay] [join $members " "]]
}
if {[llength $untimed]} {
  fail "[llength $untimed] chains lie on no timed hold path, such as [lrange $untimed 0 4]"
}

# Write the chains
set stream [open $csv.part w]
puts $stream "level,mode,corner,head,cells,inserted,resized,masters,class,drives_port,hold_slack_ns,startpoint,endpoint,padding_ns,members"
foreach row [lsort -real -decreasing -index 7 $rows] {
  puts $stream [join [linsert $row 0 $level $mode $corner] ,]
}
close $stream
file rename -force $csv.part $csv
puts "hold-padding: $session: wrote $csv"

# Count the chains and cells by class
puts [format "hold-padding: %s: %-12s %6s %6s %8s %7s %9s %9s" $session class chains cells inserted resized "at a port" "largest"]
set class_names [list {*}[dict keys [dict create {*}$classes]] other]
foreach class $class_names {
  set chains_in 0
  set counts [dict create cells 0 inserted 0 resized 0 port 0]
  set worst ""
  foreach row $rows {
    lassign $row head size inserted_cells resized_cells masters row_class at_port slack
    if {$row_class ne $class} {
      continue
    }
    incr chains_in
    dict incr counts cells $size
    dict incr counts inserted $inserted_cells
    dict incr counts resized $resized_cells
    if {$at_port} {
      dict incr counts port $size
    }
    if {$worst eq "" || $slack > $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    set worst -
  } else {
    set worst [format %.3f $worst]
  }
  puts [format "hold-padding: %s: %-12s %6d %6d %8d %7d %9d %9s" $session $class $chains_in \
    [dict get $counts cells] [dict get $counts inserted] [dict get $counts resized] [dict get $counts port] $worst]
}
puts [format "hold-padding: %s: %-12s %6d %6d %8d %7d" $session all [llength $rows] $chained $inserted $resized]

# Tabulate the chains by their worst hold slack
set slacks [lmap row $rows { lindex $row 7 }]
set low [expr {int(floor([tcl::mathfunc::min {*}$slacks] / $bin))}]
set high [expr {int(floor([tcl::mathfunc::max {*}$slacks] / $bin))}]
puts [format "hold-padding: %s: %-17s %6s %6s" $session "hold slack, ns" chains cells]
for {set step $low} {$step <= $high} {incr step} {
  set from [expr {$step * $bin}]
  set to [expr {($step + 1) * $bin}]
  set chains_in 0
  set cells_in 0
  foreach row $rows {
    set slack [lindex $row 7]
    if {$slack >= $from && $slack < $to} {
      incr chains_in
      incr cells_in [lindex $row 1]
    }
  }
  set mark [expr {$to > $limit ? " over" : ""}]
  puts [format "hold-padding: %s: %+.3f to %+.3f %6d %6d%s" $session $from $to $chains_in $cells_in $mark]
}

# Judge the padded paths
set worst_row [lindex [lsort -real -decreasing -index 7 $rows] 0]
set size [lindex $worst_row 1]
puts "hold-padding: $session: worst padded path: [lindex $worst_row 7] ns through the chain of $size\
  [expr {$size == 1 ? "cell" : "cells"}] at [lindex $worst_row 0], which adds [lindex $worst_row 10] ns,\
  [lindex $worst_row 8] to [lindex $worst_row 9]"
set findings {}
set over {}
set negative {}
foreach row $rows {
  set slack [lindex $row 7]
  if {$slack > $limit} {
    lappend over $row
  } elseif {$slack < 0} {
    lappend negative $row
  }
}
if {[llength $over]} {
  set size [tcl::mathop::+ {*}[lmap row $over { lindex $row 1 }]]
  lappend findings "[llength $over] chains of $size cells keep more than $limit ns of hold slack,\
    up to [lindex $worst_row 7] ns"
}
if {[llength $negative]} {
  set least [lindex [lsort -real -index 7 $negative] 0]
  lappend findings "[llength $negative] chains end with negative hold slack, down to [lindex $least 7] ns\
    through [lindex $least 0] to [lindex $least 9]"
}
if {[llength $findings]} {
  fail [join $findings "; "]
}
puts "hold-padding: $session: PASS"
