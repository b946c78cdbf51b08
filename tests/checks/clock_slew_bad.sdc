# the functional constraints with a slew limit of 10 ps in clk_pix, which its clock tree can't meet, so the clock
# report must fail
source [file join [file dirname [info script]] .. .. constraints gce_func.sdc]
set_max_transition 10 [get_clocks clk_pix]
