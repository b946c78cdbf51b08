include = "signoff/gce.toml"

# Active lines of the workload run (test=workload), its second frame, which runs on the table solved from the first.
# The frame is 48 lines of 64 pixels with no line blanking. The window starts at the clk_pix edge that loads its first
# pixel into the output registers (edge 12,755) and ends after the last edge that loads one of its pixels into the
# input registers (edge 15,809), so every pipeline stage takes a pixel on each of its 3,055 cycles while the
# histogram slices update and the ring is idle. Both ends lie on falling edges. The edges come from an RTL run of the
# testbench with a monitor on pix_in_de and pix_out_de, at the 910 ps period that the testbench's 1 ps precision
# gives to +period_ns=0.909.
[power]
from_ns = 11606.14
to_ns = 14386.19
