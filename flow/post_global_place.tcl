# leaf level of the clk_pix tree, then the scan chains along it
source $::env(GCE_ROOT)/flow/clock_leaves.tcl
source $::env(GCE_ROOT)/flow/scan_stitch.tcl
