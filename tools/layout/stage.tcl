# Settings of every stage

# Keep the platform's layer and via values for the commands that read them, then let laypnr's
# estimates follow the extraction rules that the final report uses. On the platform's values
# alone the top's clock wires on TopMetal1 and TopMetal2 read several times their extracted
# resistance, so the join's registers looked 0.3 ns later than they are and hold repair padded
# their inputs by that much too far.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(RCX_RULES) -flow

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
