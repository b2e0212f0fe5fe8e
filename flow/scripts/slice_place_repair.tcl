# Setup repair on the global placement, ahead of legalization. Hold waits for

source [file join [file dirname [info script]] slice_padding.tcl]
# the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
