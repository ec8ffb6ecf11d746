# Global route overflow

# Count the gcells over capacity after the repairs. The router writes a congestion report
# only where there are some, so an incremental route writes it here, and the count goes to a
# file of its own, which the route target reads.
set report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $report
global_route -start_incremental
global_route -end_incremental -congestion_report_file $report

set gcells 0
if { [file exists $report] } {
  set stream [open $report]
  set gcells [regexp -all -line {^violation type:} [read $stream]]
  close $stream
}
set stream [open $::env(REPORTS_DIR)/5_1_grt_overflow.txt w]
puts $stream "gcells over capacity: $gcells"
close $stream
puts "post_global_route: $gcells gcells over capacity"
