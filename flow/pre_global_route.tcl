source $::env(GCE_ROOT)/flow/clock_ndr.tcl

# scan_en free for this stage's repairs
# The functional constraints hold scan_en at 0, and repair skips a net under case analysis, so the tree built at
# placement would not be repaired again, though sign-off holds its SE pins to the slew limit too. scan_en has no
# input delay, so no path from it is timed while the case is lifted. post_global_route.tcl sets it again.
unset_case_analysis [get_ports scan_en]

# margins of this stage's repairs
set ::env(SETUP_SLACK_MARGIN) $::env(GCE_SETUP_MARGIN)
set ::env(SLEW_MARGIN) $::env(GCE_ROUTE_SLEW_MARGIN)
