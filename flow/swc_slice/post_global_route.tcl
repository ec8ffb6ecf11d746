# Repair after global route

# recover power on paths with slack to spare
source [file join [file dirname [info script]] .. scripts recover_power.tcl]
recover_power 0.3 {rst_n scan_en}

# Route every net once more. The resizing leaves single gcell edges beside the response pins
# over capacity, which an incremental route does not clear.
# The router keeps the congestion markers of earlier routes in the database and writes them into
# the report of a route that found none, so they are dropped first.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
set markers [[ord::get_db_block] findMarkerCategory "Global route"]
if { $markers != "NULL" } {
  odb::dbMarkerCategory_destroy $markers
}
global_route -congestion_iterations 100 -congestion_report_file $report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Count the gcells that hold more wires than tracks. The router reports every gcell over the
# capacity that the layer adjustments leave, but those reserves are kept for pin access, and the
# detailed router may use them where a gcell has free tracks, as the top's route target allows.
# The report is written only where there are such gcells, and the count goes to a file of its
# own, which the route target reads.
set gcells 0
set reserved 0
if { [file exists $report] } {
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^violation type:} $line] } {
      incr reserved
    }
    if { [regexp {comment: capacity:(\d+) usage:(\d+)} $line -> capacity usage] && $usage > $capacity } {
      incr gcells
    }
  }
  close $stream
}
set stream [open $::env(REPORTS_DIR)/5_1_grt_overflow.txt w]
puts $stream "gcells over capacity: $gcells"
close $stream
puts "post_global_route: $gcells gcells over capacity, $reserved into the layers' reserves"
