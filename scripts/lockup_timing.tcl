# Lockup latch timing

proc fail {message} {
  puts "lockup-timing: $::session: FAIL $message"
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
set level [setting LOCKUP_LEVEL]
set corner [setting CORNERS]
set session "$level $corner"
if {[llength $corner] != 1} {
  fail "give exactly one corner in CORNERS, not '$corner'"
}
set libraries [setting [string toupper $corner]_LIB_FILES]
set database [existing [setting LOCKUP_DATABASE] database]
set spef [existing [setting LOCKUP_SPEF] SPEF]
set sdc [existing [setting LOCKUP_SDC] SDC]
set mode [setting LOCKUP_MODE]
set scan_data_pin [setting LOCKUP_SCAN_DATA_PIN]
set csv [setting LOCKUP_CSV]
set report [file rootname $csv].rpt
file delete -force $csv $report

# Read the corner's libraries and the routed level
puts "lockup-timing: $session: reading $database"
define_corners $corner
foreach library $libraries {
  run read_liberty -corner $corner [existing $library Liberty]
}
run read_db $database
if {![llength [get_cells -quiet *]]} {
  fail "$database holds no cells"
}

# Read the constraints with the trees propagated, then the parasitics
puts "lockup-timing: $session: reading [file tail $sdc] in mode $mode and [file tail $spef]"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
run read_sdc $sdc
run read_spef $spef

# Check the clocks
set clock_names [lsort [lmap clock [all_clocks] { get_name $clock }]]
if {$clock_names ne {hclk vclk} && $clock_names ne {vclk}} {
  fail "[file tail $sdc] defines the clocks '$clock_names', not vclk and hclk or vclk alone"
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "clock [get_name $clock] is ideal, so its tree is not timed"
  }
}

# Shift both clocks in phase
# The tester pulses hclk with the period and edges of vclk while it shifts, so hclk takes them here
# whatever the mode gives it. The bounds and cut hold of the crossings stand for unrelated clocks
# and would hide every step between them, so they are removed. An exception between the clocks in
# any other form stays, and the step that it hides then fails as untimed.
with_output_to_variable properties { report_clock_properties vclk }
if {![regexp -line {^\s*vclk\s+([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s*$} $properties -> period rise fall]} {
  fail "could not read the period and edges of vclk from: $properties"
}
if {"hclk" in $clock_names} {
  run create_clock -name hclk -period $period -waveform [list $rise $fall] [get_ports hclk]
  run set_propagated_clock [get_clocks hclk]
  foreach {from to} {hclk vclk vclk hclk} {
    run unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    run unset_path_exceptions -setup -from [get_clocks $from] -to [get_clocks $to]
  }
}
puts "lockup-timing: $session: [join $clock_names { and }] at $period ns, edges at $rise and $fall ns"

# Index the registers
set register_kinds [dict create]
foreach cell [all_registers -cells -edge_triggered] {
  dict set register_kinds [get_full_name $cell] flop
}
foreach cell [all_registers -cells -level_sensitive] {
  dict set register_kinds [get_full_name $cell] latch
}
if {![dict size $register_kinds]} {
  fail "$database holds no registers"
}

proc clock_of {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin liberty_port]
    if {$port ne "" && [get_property $port is_clock]} {
      foreach clock [get_property $pin clocks] {
        lappend found [get_name $clock]
      }
    }
  }
  lsort -unique $found
}

# Walk back from a pin through buffers and inverters to the cell or port that drives it
# Each driver passed is kept, so that its net can be checked for parasitics.
set drivers {}
proc source_of {pin} {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      fail "[get_full_name $pin] is on no net"
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
      return [list port [get_full_name [lindex $ports 0]] [lindex $ports 0]]
    }
    set outputs [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $outputs] != 1} {
      fail "net [get_full_name $net] has [llength $outputs] drivers"
    }
    lappend ::drivers [get_full_name $outputs]
    set cell [get_cells -of_objects $outputs]
    set name [get_full_name $cell]
    if {[dict exists $::register_kinds $name]} {
      return [list [dict get $::register_kinds $name] $name $cell]
    }
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
      continue
    }
    if {[get_property $cell is_macro]} {
      return [list macro $name $cell]
    }
    return [list logic $name $cell]
  }
}

# Find the register or port ahead of a lockup latch
# Its tied reset is passed by, and exactly one other input must lead to a register or a port.
proc latch_source {latch} {
  set found {}
  foreach pin [get_pins -of_objects $latch -filter "direction == input"] {
    if {[get_property [get_property $pin liberty_port] is_clock]} {
      continue
    }
    set source [source_of $pin]
    if {[lindex $source 0] ne "logic"} {
      lappend found [list $pin $source]
    }
  }
  if {[llength $found] != 1} {
    fail "latch [get_full_name $latch] has [llength $found] inputs from a register or port, not one"
  }
  lindex $found 0
}

# Check that each hardened block runs on one clock
# A block's timing view hides its inside, so a chain that changed clock there could not be read.
foreach cell [get_cells -quiet * -filter "is_macro == 1 && is_memory == 0"] {
  set clocks [clock_of $cell]
  if {![llength $clocks]} {
    fail "[get_full_name $cell] has no clock at its clock pins"
  }
  if {[llength $clocks] > 1} {
    fail "[get_full_name $cell] is clocked by [join $clocks { and }], and its view hides any step between them"
  }
  puts "lockup-timing: $session: [get_full_name $cell] ([get_property $cell ref_name]) runs on [join $clocks { }] alone,\
    so its chains do not change clock inside it"
}

# Find the chains' steps between clocks
# A step runs from the register or port that drives a scan data pin, through a lockup latch if there
# is one, to the register that owns the pin. Only steps that change clock or pass a latch are kept.
set steps {}
set scan_pins [get_pins -quiet */$scan_data_pin]
if {![llength $scan_pins]} {
  fail "no scan data pin $scan_data_pin in $database"
}
foreach pin $scan_pins {
  set capture [get_cells -of_objects $pin]
  set capture_name [get_full_name $capture]
  if {![dict exists $register_kinds $capture_name]} {
    continue
  }
  lassign [source_of $pin] kind name object
  set latch ""
  if {$kind eq "latch"} {
    set latch $object
    lassign [latch_source $latch] latch_pin source
    lassign $source kind name object
  }
  switch $kind {
    flop - macro {
      set launch_clocks [clock_of $object]
    }
    port {
      set launch_clocks [lsort -unique [lmap path [find_timing_paths -path_delay max -from $object -to $pin] {
        get_name [get_property $path startpoint_clock] }]]
    }
    default {
      fail "$capture_name/$scan_data_pin is driven from $kind $name, not from a register or port"
    }
  }
  set capture_clocks [clock_of $capture]
  if {[llength $launch_clocks] != 1 || [llength $capture_clocks] != 1} {
    fail "the step from $name to $capture_name has launch clocks '$launch_clocks' and capture clocks\
      '$capture_clocks', not one each"
  }
  if {$latch eq "" && $launch_clocks eq $capture_clocks} {
    continue
  }
  lappend steps [list $kind $name $object $launch_clocks $latch $capture $pin $capture_clocks]
}
puts "lockup-timing: $session: [llength $scan_pins] scan data pins, [llength $steps] steps between clocks or\
  through a lockup latch"
if {![llength $steps]} {
  fail "no chain changes clock or passes a lockup latch, so there is no step to read"
}

# Check that every net on the steps has parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers} $line] || [string trim $line] eq ""} {
    continue
  }
  dict set unannotated [string trim $line] 1
}
set bare {}
foreach driver [lsort -unique $drivers] {
  if {[dict exists $unannotated $driver]} {
    lappend bare $driver
  }
}
if {[llength $bare]} {
  fail "[llength $bare] nets on the chains lack parasitics in [file tail $spef], such as those driven by\
    [lrange $bare 0 4]"
}

# Read the setup and hold slack of each leg of a step
proc leg {from to} {
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -from $from -to $to -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
      fail "no timed [expr {$delay eq "max" ? "setup" : "hold"}] path from [get_full_name $from] to\
        [get_full_name $to]"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      fail "the path from [get_full_name $from] to [get_full_name $to] is not constrained (slack $slack)"
    }
    lappend slacks $slack
  }
  report_checks -path_delay min_max -from $from -to $to -fields {slew cap input_pin net} -digits 3 >> $::report
  return $slacks
}

set rows {}
set negative 0
set index 0
puts [format "lockup-timing: %s: %-4s %-10s %-9s %8s %8s  %s" $session step leg clocks setup hold path]
foreach step $steps {
  lassign $step kind name object launch_clock latch capture pin capture_clock
  incr index
  set legs {}
  if {$latch ne ""} {
    set latch_name [get_full_name $latch]
    set latch_clock [clock_of $latch]
    lappend legs [list to_latch "$launch_clock>$latch_clock" $object [lindex [latch_source $latch] 0] \
      "$name to $latch_name"]
    lappend legs [list from_latch "$latch_clock>$capture_clock" $latch $pin \
      "$latch_name to [get_full_name $pin]"]
  } else {
    lappend legs [list direct "$launch_clock>$capture_clock" $object $pin "$name to [get_full_name $pin]"]
  }
  foreach item $legs {
    lassign $item leg_name clocks from to text
    lassign [leg $from $to] setup hold
    puts [format "lockup-timing: %s: %-4d %-10s %-9s %8.3f %8.3f  %s" $session $index $leg_name $clocks $setup $hold $text]
    if {$setup < 0 || $hold < 0} {
      incr negative
    }
    lappend rows [list $index $leg_name $clocks [format %.3f $setup] [format %.3f $hold] $name \
      [expr {$latch eq "" ? "" : [get_full_name $latch]}] [get_full_name $pin]]
  }
}

# Write the rows of this corner
set stream [open $csv.part w]
puts $stream "level,mode,corner,step,leg,clocks,setup_ns,hold_ns,launch,latch,capture"
foreach row $rows {
  puts $stream [join [linsert $row 0 $level $mode $corner] ,]
}
close $stream
file rename -force $csv.part $csv
puts "lockup-timing: $session: wrote $csv, paths in $report"
if {$negative} {
  fail "$negative legs of the steps have a negative slack"
}
puts "lockup-timing: $session: PASS"
