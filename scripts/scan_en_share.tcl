# The top's share of the scan_en budget in the shift mode
#
# In shift the tester drives scan_en 20 ns after the vclk edge, and each slice takes it 27.75 ns
# after the edge (constraints/swc_slice.sdc), so the top's wires and buffers from the port to a
# slice's pin have 7.75 ns. The slice's timing view has no setup arc on scan_en, so no check of
# the top's sign-off reads that share. This session reads the routed top with its extracted
# parasitics at one corner, takes the latest arrival of scan_en at each slice's pin, less the
# latest arrival at the port, and fails where one is over the share, or where anything it needs
# is missing. Both levels refer their port delays to the mean clock arrival at their own flops,
# which the two levels' trees hold within their skew of each other (at most 0.40 ns over both
# levels, make flat-timing), so the share read here, the wire's own delay, can be off by that
# much either way; flat timing in shift times the whole path.

proc fail {message} {
  puts "scan-en-share: $::session: FAIL $message"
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
set corner [setting CORNERS]
set session "swc_top $corner"
if {[llength $corner] != 1} {
  fail "give exactly one corner in CORNERS, not '$corner'"
}
set libraries [setting [string toupper $corner]_LIB_FILES]
set database [existing [setting SCAN_EN_DATABASE] database]
set spef [existing [setting SCAN_EN_SPEF] SPEF]
set sdc [existing [setting SCAN_EN_SDC] SDC]
set mode [setting SCAN_EN_MODE]
set port_name [setting SCAN_EN_PORT]
set block [setting SCAN_EN_BLOCK]
set share [setting SCAN_EN_SHARE_NS]
set csv [setting SCAN_EN_CSV]
file delete -force $csv
if {![string is double -strict $share] || $share <= 0} {
  fail "SCAN_EN_SHARE_NS is '$share', not a positive number of ns"
}

puts "scan-en-share: $session: reading $database"
define_corners $corner
foreach library $libraries {
  run read_liberty -corner $corner [existing $library Liberty]
}
run read_db $database
puts "scan-en-share: $session: reading [file tail $sdc] in mode $mode and [file tail $spef]"
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
run read_sdc $sdc
run read_spef $spef

# The latest arrival at a pin or port over both edges
proc latest {object name} {
  set found {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set value [get_property $object $property]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend found $value
    }
  }
  if {![llength $found]} {
    fail "no arrival at $name, so it is not timed in mode $::mode"
  }
  tcl::mathfunc::max {*}$found
}

set port [get_ports -quiet $port_name]
if {[llength $port] != 1} {
  fail "no port $port_name in $database"
}
set start [latest $port "port $port_name"]
puts [format "scan-en-share: %s: %s arrives at %.3f ns at the port" $session $port_name $start]

set blocks [get_cells -quiet * -filter "ref_name == $block"]
if {![llength $blocks]} {
  fail "no instance of $block in $database"
}
set rows [list "corner,mode,pin,port_arrival_ns,pin_arrival_ns,share_ns,limit_ns"]
set worst ""
set over 0
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $blocks] {
  set name [get_full_name $cell]/$port_name
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    fail "no pin $name"
  }
  set arrival [latest $pin $name]
  set used [expr {$arrival - $start}]
  lappend rows [format "%s,%s,%s,%.3f,%.3f,%.3f,%.3f" $corner $mode $name $start $arrival $used $share]
  set verdict [expr {$used > $share ? "over" : "within"}]
  puts [format "scan-en-share: %s: %-20s %8.3f ns after the port, %s the %.3f ns share" $session $name $used $verdict $share]
  if {$used > $share} {
    incr over
  }
  if {$worst eq "" || $used > $worst} {
    set worst $used
  }
}

set handle [open $csv w]
puts $handle [join $rows "\n"]
close $handle
if {$over} {
  fail [format "%d of %d pins take scan_en more than %.3f ns after the port; the latest %.3f ns" \
    $over [llength $blocks] $share $worst]
}
puts [format "scan-en-share: %s: worst %.3f ns of %.3f ns" $session $worst $share]
puts "scan-en-share: $session: PASS"
exit 0
