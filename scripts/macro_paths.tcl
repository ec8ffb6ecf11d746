# SRAM path slacks of the slice

proc need {name} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "macro_paths: $name is not set"
  }
  return $::env($name)
}

proc readable {file} {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "macro_paths: $file is missing or empty"
  }
  return $file
}

set out_dir [need MACRO_PATHS_OUT]
set netlist [readable [need MACRO_PATHS_NETLIST]]
set spef [readable [need MACRO_PATHS_SPEF]]
set sdc [readable [need MACRO_PATHS_SDC]]
set plan [readable [need MACRO_PATHS_PLAN]]
set doc [need MACRO_PATHS_DOC]
set macro_master [need MACRO_PATHS_MACRO]
foreach file [concat [need MACRO_PATHS_LEFS] [need MACRO_PATHS_LIBS]] {
  readable $file
}

# Take the budgets from the plan
# The SRAM read has a row in the budget table. The address, data and control paths have none,
# so they are held to the whole vclk path that the same section gives.
set text [read [set handle [open $plan]]]
close $handle
set rows [regexp -all -inline -line {^\s*\* - .*$|^\s+- .*$|^\s{7,}\S.*$} $text]
set cells {}
set inside 0
foreach line $rows {
  if { [regexp {^\s*\* - (.*)$} $line -> first] } {
    set inside [string match {SRAM read*} $first]
    if { $inside } {
      set cells [list $first]
    }
  } elseif { $inside && [regexp {^\s+- (.*)$} $line -> cell] } {
    lappend cells $cell
  } elseif { $inside && [llength $cells] } {
    lset cells end "[lindex $cells end] [string trim $line]"
  }
}
if { [llength $cells] != 3 } {
  error "macro_paths: no SRAM read row of three cells in $plan's budget table, found '$cells'"
}
lassign $cells read_path read_budget read_margin
if { ![regexp {which leaves ([0-9.]+) ns for a ``vclk``\s+path} $text -> vclk_budget] } {
  error "macro_paths: $plan gives no time for a vclk path in section Timing budgets"
}
puts "macro_paths: plan budgets: $read_path: $read_budget, margin $read_margin; vclk path $vclk_budget ns"

# Load the slice at the slow corner with the sign-off's parasitics
define_corners slow
foreach lib [need MACRO_PATHS_LIBS] {
  read_liberty -corner slow $lib
}
foreach lef [need MACRO_PATHS_LEFS] {
  read_lef $lef
}
read_verilog $netlist
link_design swc_slice
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  error "macro_paths: unparsed annotation report: $annotation"
}
puts "macro_paths: read $spef, $unannotated unannotated drivers"

# Constrain it in mode func with the clock tree built, and derate cells and nets by 5%
# early and late, as the sign-off does; the constraints set the same derates.
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $sdc
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 0.95 $kind
  set_timing_derate -late 1.05 $kind
}

# Find the macros
set macros [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == $macro_master" *] { get_full_name $cell }]]
if { [llength $macros] != 4 } {
  error "macro_paths: expected four $macro_master instances, found [llength $macros]: $macros"
}
puts "macro_paths: macros [join $macros {, }]"

# Worst setup path of a kind at one macro
proc worst {macro kind} {
  switch $kind {
    read {
      set ends [find_timing_paths -from [get_pins $macro/A_CLK] -through [get_pins $macro/A_DOUT*] \
        -path_delay max -group_path_count 1]
    }
    address {
      set ends [find_timing_paths -to [get_pins $macro/A_ADDR*] -path_delay max -group_path_count 1]
    }
    data {
      set ends [find_timing_paths -to [get_pins $macro/A_DIN*] -path_delay max -group_path_count 1]
    }
    control {
      set ends [find_timing_paths -to [get_pins [list $macro/A_MEN $macro/A_WEN $macro/A_REN $macro/A_BM*]] \
        -path_delay max -group_path_count 1]
    }
  }
  if { [llength $ends] != 1 } {
    error "macro_paths: no constrained $kind path at $macro"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if { ![string is double -strict $slack] } {
    error "macro_paths: $kind path at $macro has no slack"
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set output ""
  if { $kind eq "read" } {
    # Clock to output of the macro on this path, derated
    set clock [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $macro/A_CLK] vertices] 0] rise max]
    if { $clock eq "NULL" } {
      error "macro_paths: no clock arrival at $macro/A_CLK"
    }
    set first [lindex [get_property $end points] 0]
    set output [expr {[get_property $first arrival] - [sta::time_sta_ui [$clock arrival]]}]
    set start [list $macro/A_CLK [get_full_name [get_property $first pin]]]
  }
  return [list $kind $start $finish $slack $output]
}

set kinds {read address data control}
set results {}
foreach macro $macros {
  foreach kind $kinds {
    set result [worst $macro $kind]
    lappend results [list $macro {*}$result]
    lassign $result kind start finish slack output
    puts [format "macro_paths: %-24s %-8s %+.3f ns  %s -> %s" $macro $kind $slack [join $start " through "] $finish]
  }
}

# Write the table
proc literal {text} { return "``$text``" }
proc shown {file {base ""}} {
  foreach folder [list $base [pwd]] {
    if { $folder ne "" && [string first "$folder/" $file] == 0 } {
      return [string range $file [string length "$folder/"] end]
    }
  }
  return $file
}

set worst_read {}
set worst_input {}
foreach row $results {
  lassign $row macro kind start finish slack output
  set target [expr {$kind eq "read" ? "worst_read" : "worst_input"}]
  if { ![llength [set $target]] || $slack < [lindex [set $target] 4] } {
    set $target $row
  }
}

set lines {}
lappend lines ".. This file is generated by scripts/macro_paths.tcl. Do not edit it, run make macro-paths." ""
lappend lines "=============================" "Screech-SWC SRAM path slacks" "=============================" ""
lappend lines "This table is generated by [literal scripts/macro_paths.tcl] from the sign-off run in"
lappend lines "[literal [shown $out_dir]], from its netlist [literal [shown $netlist $out_dir]] and its parasitics"
lappend lines "[literal [shown $spef $out_dir]]. The slice is timed at the slow corner (1.08 V, 125 C) with"
lappend lines "[literal [shown $sdc]] in mode [literal func], propagated clocks and 5% derates, early and late,"
lappend lines "on cells and nets. Each slack is the worst setup slack of its kind at one macro, in ns." ""
lappend lines "A read path starts at the macro's [literal A_CLK] and runs through [literal A_DOUT] to the first"
lappend lines "register. The input paths end at the address ([literal A_ADDR]), data ([literal A_DIN]) and control"
lappend lines "pins ([literal A_MEN], [literal A_WEN], [literal A_REN] and [literal A_BM], whose tied bits have no path)." ""
lappend lines "The budgets come from the plan, section Timing budgets. The SRAM read (E2 to E3) has"
lappend lines "\"$read_budget\", with \"$read_margin\"."
lappend lines "The plan gives the address, data and control paths no budget of their own. They are held"
lappend lines "to the E1 to E2 cycle, which leaves $vclk_budget ns for a [literal vclk] path." ""
lassign $worst_read macro kind start finish slack output
lappend lines [format "The worst read path has %+.3f ns of slack at %s, with %.3f ns of derated clock to output." $slack [literal $macro] $output]
lassign $worst_input macro kind start finish slack output
lappend lines [format "The worst input path has %+.3f ns of slack, into the %s pins of %s." $slack $kind [literal $macro]] ""
lappend lines ".. list-table:: Worst setup slack at the slow corner, mode func" "   :header-rows: 1" "   :widths: 14 8 27 27 8 16" ""
lappend lines "   * - Macro" "     - Path" "     - Startpoint" "     - Endpoint" "     - Slack (ns)" "     - Budget"
foreach row $results {
  lassign $row macro kind start finish slack output
  if { $kind eq "read" } {
    set budget [format "%.3f ns clock to output, plan margin %s" $output $read_margin]
    set start "[literal [lindex $start 0]] through [literal [file tail [lindex $start 1]]]"
  } else {
    set budget "$vclk_budget ns for a vclk path, no SRAM input budget"
    set start [literal $start]
  }
  lappend lines "   * - [literal $macro]" "     - $kind" "     - $start" "     - [literal $finish]" \
    [format "     - %+.3f" $slack] "     - $budget"
}

file mkdir [file dirname $doc]
set handle [open $doc.part w]
puts $handle [join $lines "\n"]
close $handle
file rename -force $doc.part $doc
puts "macro_paths: wrote $doc"
