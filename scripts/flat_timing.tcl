# Flat timing of the top with its slices

proc fail {message} {
  puts "flat-timing: $::session: FAIL $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
  return [string trim $::env($name)]
}

proc run {args} {
  if {[catch {uplevel 1 $args} message]} {
    fail "[lindex $args 0]: $message"
  }
}

proc existing {files} {
  foreach file $files {
    if {![file isfile $file] || [file size $file] == 0} {
      fail "missing input $file"
    }
  }
  return $files
}

set session "?"
set corner [setting FLAT_CORNER]
set mode [setting FLAT_MODE]
set session "$corner $mode"
set top [setting FLAT_TOP]
set lefs [existing [setting FLAT_LEFS]]
set libraries [existing [setting FLAT_LIBS]]
set rc_settings [existing [setting FLAT_SETRC]]
set top_netlist [existing [setting FLAT_TOP_NETLIST]]
set slice_netlist [existing [setting FLAT_SLICE_NETLIST]]
set top_spef [existing [setting FLAT_TOP_SPEF]]
set slice_spef [existing [setting FLAT_SLICE_SPEF]]
set sdc [existing [setting FLAT_SDC]]
set path_count [setting FLAT_PATHS]
set report [setting FLAT_REPORT]
set summary [setting FLAT_SUMMARY]
file delete -force $report $summary

# Read the views of the corner
puts "flat-timing: $session: reading [llength $libraries] Liberty files"
foreach lef $lefs {
  run read_lef $lef
}
foreach library $libraries {
  run read_liberty $library
}

# Link the top with the slice netlist
# The hierarchy is kept, because read_spef -path needs the slice's ports as pins of its instances.
run read_verilog $top_netlist
run read_verilog $slice_netlist
run link_design -hier $top

# Check that every leaf cell has a timing view
set leaf_cells [get_cells -hierarchical -filter "is_hierarchical == 0" *]
if {[llength $leaf_cells] == 0} {
  fail "the linked design has no cells"
}
set unlinked {}
foreach cell $leaf_cells {
  if {[llength [get_lib_cells -quiet -of_objects $cell]] == 0} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells have no Liberty view: [lrange $unlinked 0 4]"
}

# Find the slice instances
set slices {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == 1" *] {
  set name [get_full_name $cell]
  if {[string first / $name] < 0} {
    lappend slices $name
  }
}
set slices [lsort $slices]
if {[llength $slices] == 0} {
  fail "$top has no hierarchical instance to time across"
}
puts "flat-timing: $session: [llength $leaf_cells] cells, slice instances $slices"

# Read the parasitics of both levels
# setRC only sets the estimate for a net that no SPEF covers, and any such net fails below.
# The netlists leave out the antenna diodes that the SPEF files name, so the reader warns of
# their pins and drops about 1 fF of pin load for each.
run source $rc_settings
run read_spef $top_spef
foreach slice $slices {
  run read_spef -path $slice $slice_spef
}

# Check that every driven net has parasitics
# A driver whose net has no load has no wire either, so it is only listed.
proc dangling {pin_name} {
  set pin [get_pins -quiet $pin_name]
  set net [get_nets -quiet -of_objects $pin]
  expr {[llength $pin] == 1 && [llength $net] == 1 && [llength [get_pins -quiet -of_objects $net]] == 1
        && [llength [get_ports -quiet -of_objects $net]] == 0}
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set dangling {}
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line]} {
    incr counted
    continue
  }
  set pin_name [string trim $line]
  if {$pin_name eq ""} continue
  if {![catch {dangling $pin_name} found] && $found} {
    lappend dangling $pin_name
  } else {
    lappend unannotated $pin_name
  }
}
if {$counted != 2} {
  fail "could not read the annotation report: $annotation"
}
if {[llength $dangling]} {
  puts "flat-timing: $session: note: drivers without a load, and so without parasitics: $dangling"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers lack parasitics in part or in whole: [lrange $unannotated 0 4]"
}

# Read the constraints of the mode behind the built trees
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
run read_sdc $sdc
set_propagated_clock [all_clocks]

# Measure the clock trees over both levels
# Sign-off counts one level's registers at a time, so the insertion delay and skew of each clock are
# measured here over every clocked pin of the flat design, the registers of each level apart from
# the SRAMs, which are clocked early on purpose. The latest rising arrival at a pin is its insertion delay.
set clock_report "[file rootname $summary]_clocks.txt"
set clock_stream [open $clock_report w]
puts $clock_stream [format "%-6s %-6s %7s %8s %8s %8s %8s" clock level sinks min mean max skew]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set pin_clocks [lmap item [get_property $pin clocks] { get_name $item }]
  if {![llength $pin_clocks]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set memory [get_property [get_cells -of_objects $pin] is_memory]
  lappend sinks [list $pin_clocks [string match u_slice* [get_full_name $pin]] $memory $arrival]
}
set measured 0
set skew_misses {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach level {top slices all srams} {
    set arrivals {}
    foreach sink $sinks {
      lassign $sink pin_clocks in_slice memory arrival
      if {[lsearch -exact $pin_clocks $clock_name] < 0 || $memory != ($level eq "srams")} {
        continue
      }
      if {($level eq "top" && $in_slice) || ($level eq "slices" && !$in_slice)} {
        continue
      }
      lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set row [format "%-6s %-6s %7d %8.3f %8.3f %8.3f %8.3f" $clock_name $level [llength $arrivals] \
      $low $mean $high [expr {$high - $low}]]
    puts $clock_stream $row
    puts "flat-timing: $session: clock $row"
    incr measured
    if {$level eq "all" && $corner eq "slow" && [info exists ::env(FLAT_SKEW_LIMIT)] && $high - $low > $::env(FLAT_SKEW_LIMIT)} {
      lappend skew_misses [format "%s skew %.3f ns over both levels, above %s ns" $clock_name [expr {$high - $low}] $::env(FLAT_SKEW_LIMIT)]
    }
  }
}
close $clock_stream
if {$measured == 0} {
  fail "no clocked register pin has a clock"
}

# Measure the whole design
proc finite {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no timed path for $what (got $value)"
  }
  return $value
}
set setup_slack [finite [worst_slack -max] "setup"]
set hold_slack [finite [worst_slack -min] "hold"]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]

# Find the worst paths across the slice edges
# Every path through a pin of a slice instance starts on one side of its edge and ends on the other.
proc worst_paths {delay count args} {
  set found {}
  foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    lappend found [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  lrange [lsort -real -index 0 $found] 0 [expr {$count - 1}]
}
set edge_pins [get_pins [lmap slice $slices { string cat $slice /* }]]
set edge_setup [worst_paths max $path_count -through $edge_pins]
set edge_hold [worst_paths min $path_count -through $edge_pins]
if {![llength $edge_setup] || ![llength $edge_hold]} {
  fail "no timed path crosses a slice edge"
}

# Write the full edge paths
report_checks -through $edge_pins -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap input_pin net} -digits 3 > $report
report_checks -through $edge_pins -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap input_pin net} -digits 3 >> $report

# Print the edge paths and any failing path
proc print_paths {title paths} {
  puts "flat-timing: $::session: $title"
  puts [format "flat-timing:   %8s  %-60s  %s" slack startpoint endpoint]
  foreach path $paths {
    lassign $path slack from to
    puts [format "flat-timing:   %8.3f  %-60s  %s" $slack $from $to]
  }
}
print_paths "$path_count worst setup paths across a slice edge" $edge_setup
print_paths "$path_count worst hold paths across a slice edge" $edge_hold
foreach {check delay slack} [list setup max $setup_slack hold min $hold_slack] {
  if {$slack < 0} {
    print_paths "worst failing $check paths" [worst_paths $delay 5 -slack_max 0]
    report_checks -path_delay $delay -slack_max 0 -group_path_count 5 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew cap input_pin net} -digits 3 >> $report
  }
}

# Judge and record the session
set edge_setup_slack [lindex $edge_setup 0 0]
set edge_hold_slack [lindex $edge_hold 0 0]
set negative {}
foreach {what value} [list "setup" $setup_slack "hold" $hold_slack] {
  if {$value < 0} {
    lappend negative "$what [format %.3f $value] ns"
  }
}
set verdict [expr {[llength $negative] || [llength $skew_misses] ? "FAIL" : "PASS"}]
set row [format "%-5s %-6s %8.3f %9.3f %8.3f %9.3f %10.3f %10.3f  %s" $corner $mode \
  $setup_slack $setup_tns $hold_slack $hold_tns $edge_setup_slack $edge_hold_slack $verdict]
set stream [open $summary w]
puts $stream $row
close $stream
puts "flat-timing: $session: setup [format %.3f $setup_slack] ns (TNS [format %.3f $setup_tns]),\
  hold [format %.3f $hold_slack] ns (TNS [format %.3f $hold_tns]), paths in $report"
if {[llength $negative]} {
  fail "negative slack: [join $negative {, }]"
}
if {[llength $skew_misses]} {
  fail "clock skew: [join $skew_misses {, }]"
}
puts "flat-timing: $session: PASS"
