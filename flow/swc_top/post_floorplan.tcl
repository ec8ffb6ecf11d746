# Scan flops

source [file join [file dirname [info script]] .. scripts scan_swap.tcl]
scan_swap_flops -scan_enable scan_en
