# Settings of every stage

# Take the platform's layer and via values
source $::env(PLATFORM_DIR)/setRC.tcl

# Pad only the ends that miss the hold margin. laypnr's hold repair otherwise also pads ends that
# meet the margin narrowly, and at the top that left about 580 more hold cells and put the join's
# inputs 0.2 to 0.3 ns above the margin. The flow's helper is wrapped once per session, and the
# project's hooks repair hold through it.
if { [info procs repair_timing_helper] ne "" && [info procs stock_repair_timing_helper] eq "" } {
  rename repair_timing_helper stock_repair_timing_helper
  proc repair_timing_helper { args } {
    stock_repair_timing_helper {*}$args -hold_missed_only
  }
}
