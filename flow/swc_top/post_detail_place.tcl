# Scan check after repair

set scripts [file join [file dirname [info script]] .. scripts]
source [file join $scripts scan_trace.tcl]

scan_trace_chains -scan_in {scan_in[0] scan_in[1]} -scan_out {scan_out[0] scan_out[1]}
scan_enable_tree -scan_enable scan_en -max_fanout 8
