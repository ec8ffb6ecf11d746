# Top scan chains

set scripts [file join [file dirname [info script]] .. scripts]
source [file join $scripts scan_stitch.tcl]
source [file join $scripts scan_trace.tcl]

# Stitch the top's own two chains. The slices' chains pass through the top as plain wires.
set scan_ins {scan_in[0] scan_in[1]}
set scan_outs {scan_out[0] scan_out[1]}
scan_stitch_chains -chains 2 -scan_in $scan_ins -scan_out $scan_outs
scan_trace_chains -scan_in $scan_ins -scan_out $scan_outs

# Connect the supplies of the scan buffers and lockup latches that stitching added
global_connect

# Put the two response flops beside their west pins
source [file join [file dirname [info script]] response_flops.tcl]
place_response_flops

# Remove the buffers that timing-driven placement left without loads
source [file join $scripts remove_unloaded.tcl]
remove_unloaded_buffers
