Run r7: scan chains by clock branch and a stronger grid
=======================================================

Run r7 takes the RTL of r6 (unchanged since) with two flow changes of commit
9aecaab and builds it through detailed routing. It was made with::

   mkdir -p build/rtl-r7 && git archive HEAD rtl | tar -x -C build/rtl-r7
   make route BUILD=$PWD/build/gce-r7 NUM_CORES=8 VERILOG_FILES="<the files of design.json under build/rtl-r7>"

Scan chains
-----------

In r6 the chains were cut from vertical strips, so neighbouring flops on a
chain often hung on different clock-gate branches, whose arrivals differ by up
to 225 ps. Each such hop is a hold path across that skew, and most of the 5,027
hold buffers after the tree sat on scan inputs. flow/scan_stitch.tcl now groups
the clk_pix flops by the clock net they sit on (101 branches), takes the
branches from west to east by their centre, and cuts the sequence into the 15
chains. A chain changes branch 2 to 21 times (clk_ring's chain 49 times), from
the flow's report::

   chain 0 clk_pix 399 flops, 2 branch changes
   chain 9 clk_pix 399 flops, 11 branch changes
   chain 12 clk_pix 401 flops, 21 branch changes
   chain 15 clk_ring 330 flops, 49 branch changes

A chain made only of gated branches holds no reset flop to end on, which
stopped the first attempt (FLW-0923 on chain 3). Such a chain now takes the
nearest reset flop that another chain can spare.

Power grid
----------

The static drop of r4 at the flow's default activity (120 mW) was 18.8% on
VDD. On the placed database of r6, with the grid built again in a scratch
session for each variant and scripts/ir_drop.tcl at that activity:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
   * - r6: M5 5.4 um, M7 21.6 um, M8/M9 1.0 um at 10.8 um (2.0 um over the macros)
     - 19.5%
     - 12.5%
   * - M8/M9 2.0 um at 7.2 um, M7 10.8 um
     - 7.6%
     - 5.8%
   * - as above, M7 21.6 um
     - 8.5%
     - 6.7%
   * - as above with M7 10.8 um and M5 2.7 um (r7)
     - 6.3%
     - 4.2%

Near a bump the drop was 76 mV of the 132 mV with the r6 grid, so most of it
was in the thin M9 straps and in the followpins between via stacks. The
workload of the testbench draws 48.7 mW in signoff's power analysis of r6 (36.2
of it in the macros), well below the flow's default, and at that power the r6
grid already passes (1.97% VDD, 2.83% VSS, runs/r6/record). The r7 grid leaves
margin for the production macros. Its cost is routing room on M5 and M7,
which carried 9% and 1.3% of their tracks at global routing.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r7
   * - Hold buffers after the tree
     - 5,027
     - 1,807
   * - Hold buffers added at global routing
     - 602
     - 598
   * - Setup WNS after repair at global routing, flow (ps)
     - not recorded
     - +0.07
   * - Utilization over the L shape after placement / after the tree
     - 53.98% / 60.21%
     - 54.17% / 58.52%
   * - Global routing overflow
     - 0
     - 0
   * - Detailed routing violations by iteration
     - 16,290, 2,884, 2,302, 463, 252, 126, 31, 10, 8, 8, 0
     - 20,237, 4,197, 3,604, 863, 364, 184, 105, 38, 10, 10, then stopped

.. image:: congestion.png
   :width: 500

The own checks on the r7 database after the tree (``make check-stage
check-fanout check-slvt`` with CHECK_DB set to it) pass: lowest internal stage
arrival 656.6 ps (72.2%, stage 14 to 15), worst register fanout 18, SLVT 4.76%
of 45,677 cells. The scan shift simulation passes on its netlist (6,327 flops on
16 chains), and so does the four-state check after the bench fix of commit
f04cc65.

Not done on r7: detailed routing had not converged when these results were
recorded (10 violations after ten iterations in 4 h 5 min on 8 threads, shared
with other runs), so it has no final database, no sign-off run and no
extracted timing.
