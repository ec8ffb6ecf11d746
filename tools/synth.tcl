# gatesyn synthesis of one level

# Read the arguments
set usage "gatesyn tools/synth.tcl TOP OUT_DIR SDC \[-blackbox MODULE\]... SOURCES..."
if {[llength $argv] < 4} {
  error "usage: $usage"
}
lassign $argv top out_dir sdc
set blackboxes {}
set sources {}
set words [lrange $argv 3 end]
for {set index 0} {$index < [llength $words]} {incr index} {
  set word [lindex $words $index]
  if {$word eq "-blackbox"} {
    incr index
    lappend blackboxes [lindex $words $index]
  } else {
    lappend sources $word
  }
}
foreach name [concat $sdc $sources] {
  if {![file isfile $name]} {
    error "synth.tcl: missing input $name"
  }
}
set platform $::env(PLATFORM_DIR)
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
file mkdir $out_dir
puts "synth.tcl: $top from [llength $sources] files, black boxes: [expr {[llength $blackboxes] ? $blackboxes : {none}}]"

# Read the slow corner, cells first so that they set the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/${sram}_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/$sram.lef

# Bar cells that synthesis must not choose
# Clock gates come only from the swc_clock_gate wrapper, scan flops and lockup latches are put in
# after the floorplan, and delay cells are left to hold repair.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate*
  sg13g2_ebufn_* sg13g2_einvn_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register of the RTL under its own name and polarity
set_thread_count $::env(NUM_CORES)
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers

# Read the design
set read_options [list -top $top]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Synthesize
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_memories > $out_dir/memories.txt
report_self_check > $out_dir/self_check.txt
puts "synth.tcl: worst slack [format %.3f [worst_slack -max]] ns at the slow corner"
