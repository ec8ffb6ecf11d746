# Placed design checks

# Collect findings by kind
set kinds {
  unconstrained "unconstrained endpoints"
  unmatched "constraints that match nothing"
  placement "illegal macros or cells"
  supply "unconnected supply pins"
}
set findings [dict create]
dict for {kind label} $kinds {
  dict set findings $kind 0
}

proc finding { kind text { count 1 } } {
  global findings
  dict incr findings $kind $count
  puts "check-placed: $kind: $text"
}

# Print a long list in part, and count all of it
proc report_list { kind items } {
  set shown 20
  foreach item [lrange $items 0 [expr { $shown - 1 }]] {
    finding $kind $item
  }
  if { [llength $items] > $shown } {
    finding $kind "and [expr { [llength $items] - $shown }] more" [expr { [llength $items] - $shown }]
  }
}

# Return the first of some settings that is given
proc setting { names } {
  foreach name $names {
    if { [info exists ::env($name)] && $::env($name) ne "" } {
      return $::env($name)
    }
  }
  error "check-placed: none of $names is set"
}

# Read libraries and design
set design [setting CHECK_DESIGN]
set libraries [setting {CHECK_LIBS SLOW_LIB_FILES}]
set sdc [setting {CHECK_SDC SDC_FILE}]
set modes [setting {CHECK_MODES}]
puts "check-placed: reading $design"
foreach library $libraries {
  read_liberty $library
}
if { [file extension $design] eq ".def" } {
  foreach lef [setting CHECK_LEFS] {
    read_lef $lef
  }
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set design_name [$block getName]

# Wrap the object queries, so that every pattern that matches nothing is seen
namespace eval ::check_placed {
  variable misses {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::sta::$command ::check_placed::${command}_original
  catch { rename ::$command {} }
  set body [string map [list @COMMAND@ $command] {
    set patterns {}
    set options {}
    set skip 0
    for { set i 0 } { $i < [llength $args] } { incr i } {
      set word [lindex $args $i]
      if { $word in {-of_objects -filter} } {
        set skip 1
        incr i
      } elseif { [string match -* $word] } {
        if { $word in {-hierarchical -regexp -nocase -quiet} } {
          lappend options $word
        }
      } else {
        lappend patterns {*}$word
      }
    }
    if { !$skip } {
      foreach pattern $patterns {
        set found [::check_placed::@COMMAND@_original -quiet {*}[lsearch -all -inline -not $options -quiet] $pattern]
        if { [llength $found] == 0 } {
          lappend ::check_placed::misses "@COMMAND@ $pattern"
        }
      }
    }
    return [::check_placed::@COMMAND@_original {*}$args]
  }]
  proc ::sta::$command { args } $body
  proc ::$command { args } $body
}

# Read the constraints in every mode. The first mode is the one that the flow times,
# and the endpoints are checked in it alone because later reads pile onto it.
set first 1
foreach mode $modes {
  puts "check-placed: reading $sdc in mode $mode"
  set ::SIGNOFF_MODE $mode
  set ::check_placed::misses {}
  sta::redirect_string_begin
  set failed [catch { read_sdc $sdc } message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $failed } {
    finding unmatched "mode $mode: reading the constraints failed: $message"
  }
  foreach miss [lsort -unique $::check_placed::misses] {
    finding unmatched "mode $mode: $miss"
  }
  foreach line [split $text "\n"] {
    if { [regexp {^\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $line] } {
      finding unmatched "mode $mode: $line"
    }
  }

  # Check the endpoints
  if { $first } {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set text [sta::redirect_string_end]
    set endpoints {}
    set count 0
    foreach line [split $text "\n"] {
      if { [regexp {There (?:are|is) ([0-9]+) unconstrained endpoints?} $line -> count] } {
        continue
      } elseif { [regexp {^\s+(\S+)\s*$} $line -> pin] } {
        lappend endpoints $pin
      } elseif { [string trim $line] ne "" } {
        finding unconstrained "cannot read the line '$line'"
      }
    }
    if { $count != [llength $endpoints] } {
      finding unconstrained "check_setup counts $count endpoints and lists [llength $endpoints]"
    }
    report_list unconstrained $endpoints
    set first 0
  }
}

# Look for unmatched objects in the flow's own logs
if { [info exists ::env(CHECK_LOGS)] } {
  set logs [lsort [glob -nocomplain -directory $::env(CHECK_LOGS) *.log]]
  if { [llength $logs] == 0 } {
    finding unmatched "no flow logs in $::env(CHECK_LOGS)"
  }
  foreach log $logs {
    set stream [open $log]
    set number 0
    while { [gets $stream line] >= 0 } {
      incr number
      if { [regexp {\[WARNING STA-[0-9]+\] .*(not found|does nothing)} $line] } {
        finding unmatched "[file tail $log]:$number: $line"
      }
    }
    close $stream
  }
  puts "check-placed: read [llength $logs] flow logs"
}

# Check cell placement
if { [catch { check_placement -verbose } message] } {
  finding placement "check_placement fails: $message"
}

# Check each macro against the core, the grid and the others
set tech [ord::get_db_tech]
set grid [expr { [$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1 }]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if { $status ni {PLACED FIRM LOCKED FIXED COVER} } {
    finding placement "$name is not placed ($status)"
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    finding placement [format "%s at (%.3f %.3f) (%.3f %.3f) lies outside the core" $name \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
      [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if { $value % $grid != 0 } {
      finding placement [format "%s has an edge at %.4f um, off the %.3f um grid" $name \
        [expr { $value / double($dbu) }] [expr { $grid / double($dbu) }]]
      break
    }
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set box [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set other [[lindex $macros $j] getBBox]
    if { [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
         && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] } {
      finding placement "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
puts "check-placed: checked [llength $macros] placed macros"

# Check that every supply pin is on a supply net of its own kind
set open {}
set pins 0
set array_pins 0
set array_on_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr pins
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set array [string match VDDARRAY* [[$iterm getMTerm] getName]]
    incr array_pins $array
    if { $net == "NULL" } {
      lappend open "$pin is not connected"
    } elseif { [$net getSigType] ne $type } {
      lappend open "$pin ($type) is on [$net getName] ([$net getSigType])"
    } else {
      incr array_on_supply $array
    }
  }
}
report_list supply $open
puts "check-placed: $pins supply pins, SRAM array supply on $array_on_supply of $array_pins"

# Summarize
set total 0
set parts {}
dict for {kind label} $kinds {
  set count [dict get $findings $kind]
  incr total $count
  lappend parts "$count $label"
}
set verdict [expr { $total == 0 ? "PASS" : "FAIL" }]
puts "check-placed $design_name: [join $parts {, }]: $verdict"
exit [expr { $total == 0 ? 0 : 1 }]
