Run r6: clock tree on the 16-sector, 18-stage design
=====================================================

Run r6 takes commit 5829e28 (the RTL of r5 plus the review fixes and the
four-copy sector select) through the clock tree with the hooks of r4cts: the
scan enable tree before resizing, clock wires on M5, the macro clock pins
taken off before the tree is built and joined through a BUFx12 at the register
tree's median arrival, the constraints sourced again after the tree, then
setup and hold repair and legalization. It was made with::

   mkdir -p build/rtl-r6 && git archive HEAD rtl | tar -x -C build/rtl-r6
   make cts BUILD=$PWD/build/gce-r6 NUM_CORES=8 VERILOG_FILES="<the files of design.json under build/rtl-r6>"

The tree and the macro join, from the flow's log::

   [INFO CTS-0011]  Clock net "clk_pix" for macros has 100 sinks.
   [INFO CTS-0011]  Clock net "clk_pix_regs" for registers has 275 sinks.
   [INFO CTS-0037] Total number of delay buffers: 30
   [INFO FLW-0962] hist.slice\[3\].bank.ram.macro clocked at 299.2 ps from delaynet_13_clk_pix at 45.2 um, median register 306.2 ps
   [INFO FLW-0962] hist.slice\[0\].bank.ram.macro clocked at 294.8 ps from delaynet_18_clk_pix at 63.8 um, median register 306.2 ps

The "for macros" tree of clk_pix is the tree of the 100 clock gates, which the
tree builder separates from the 275 ungated registers. The macros are clocked
7 to 21 ps ahead of the median register.

Repair after the tree, as the flow reports it with the slow and fast corners
loaded::

   repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -verbose
       final |  0 |   41 |   52 |  1 |  3 |  +0.1% |    0.251 |  0.0 |  0.0 |  0 | pixel_path.u_hue.angle_sum_s8\[9\]$_DFF_P_/D
   [INFO RSZ-0046] Found 3287 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5027 hold buffers.
       final |  6 | 5027 |  0 |  +4.7% |  10.001 |   0.000 | pixel_path.u_table.g_sector[15].slope[3]$_DFF_P_/SI

The project's check loader (scripts/check_design.tcl, slow corner only,
propagated clocks, parasitics estimated with the platform's wire resistance for
every net) reads the same database at -26.1 ps WNS and -226 ps TNS, on the
exponent copies of stage 4 (``u_matrix.g_exponent[*].b_exponent_copy``). The
two differ in the clock wires' parasitics (M5 in the flow, the platform's
default in the loader), so the flow's figure is not taken as met until
extracted parasitics of a routed design confirm it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r4cts (RTL of r4)
     - r6
   * - Setup WNS after repair, flow (ps)
     - -65.2
     - +0.3
   * - Setup WNS, check loader (ps)
     - not measured
     - -26.1
   * - Hold after repair
     - met, 4,081 buffers
     - met, 5,027 buffers
   * - Placed cells (taps, macros apart)
     - not recorded
     - 48,864
   * - Utilization over the L shape
     - 59.40%
     - 60.21%
   * - Lowest internal stage arrival
     - 636 ps
     - 631.7 ps (69.5%), stage 12 to 13

The stage report, the fanout report (worst 18 loads) and the SLVT share pass on
the database after the tree. The floorplan check fails its placement-stage
utilization target (60.21% against 53% within 1.5 points) because the tree and
the hold buffers add 6 points, and passes every other target.

Most hold buffers sit on scan paths: the chains are stitched by location, so
neighbouring flops often hang on different clock-gate branches whose arrivals
differ by up to 225 ps (report_clock_skew). Ordering each chain along the
clock branches is the next change, since it removes most of these buffers.

Not run on r6: routing, extracted parasitics, the shift mode, the IR analysis
and sign-off.

.. image:: cts.png

Routing and sign-off
--------------------

The global routes of r6 were routed in detail with 12 threads, which took
3 h 12 min and ended with no violation. The violation count by iteration was
16,290, 2,884, 2,302, 463, 252, 126, 31, 10, 8, 8 and 0. Because the grid
and scan scripts had changed after r6 was made, a later ``make final`` in its
folder started the flow again from the grid and took the routed database with
it. A copy of the routed database taken before that (``5_route.odb``) went
through the flow's final stage in a folder of its own (``build/gce-r6f``),
with the final-report hook of commit e5ae3e6 (see below), and was judged by
signoff from there. The final stage was called through the flow's own
targets, so that make did not check the earlier stages' dates::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=build/gce-r6f ... do-finish do-gds
   ln -s gce-r6f build/gce
   signoff run signoff/gce.toml -j 7 --record

The final report first stopped with ODB-1111. The L-shaped die gives the
notch obstructions that only the database may remove, and the report deletes
every obstruction before it writes the DEF. flow/pre_final.tcl now skips
those.

.. image:: final.png
   :width: 500

The routed layout, with filler cells in grey. The congestion picture below is
drawn from the global router's guides by scripts/congestion_picture.py. It
counts capacity as a gcell's tracks with no deduction for the straps, so it
reads differently from the router, which reported no overflow.

.. image:: congestion.png
   :width: 500

Sign-off on the routed r6, from ``build/signoff/gce/report.json`` (verdict
SIGNOFF OPEN, 26 checks passed, slack and electrical open):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, func, SS / TT / FF (ps)
     - +17.5 / +202.2 / +275.4
   * - Hold WNS, func, SS / TT / FF (ps)
     - +14.0 / +7.9 / +2.8
   * - Hold WNS, shift, SS / TT / FF (ps)
     - -77.2 / -60.3 / -50.5, 16 endpoints (the first flop of each chain)
   * - Port register skew, clk_pix SS (ps)
     - 19.4, at most 45.5
   * - Clock slew at the registers, TT (ps)
     - 37.0, at most 60
   * - Power, test=workload, TT (mW)
     - 48.7 (estimate), of which 36.2 in the four macros at 9.05 each
   * - Static drop VDD / VSS
     - 1.97% / 2.83% (estimate), at most 3%
   * - Placed cells
     - 49,593
   * - DRC, LVS, routing, grid, equivalence, gate-level runs
     - pass

The macro share is not four times the 3 mW a macro of the specification. In
signoff's power folder of this run (``build/signoff/gce/power/instances.tsv``,
with the macro Liberty ``macro0.lib`` that it read) each fakeregfile_128x64
draws 6.05 mW of its own. Of this, 5.92 mW is internal power, almost all of it
the 1.345 pJ that the typical-only Liberty charges for each edge of ``rclk`` and
``wclk``, which toggle with ``clk_pix`` whether or not the macro is accessed,
and 0.13 mW is leakage. The instances add up to 36.7 mW, and report.json gives
48.7 mW in all and 36.2 mW as ``macro_power_mw``. The difference is the 3.0 mW
a macro of the limits' ``[power] macro_mw``, which signoff adds to each
instance of the macro (``signoff help layout``), so each macro counts 9.05 mW
and the four 36.2 mW (24.2 mW from the Liberty and 12.0 mW added). The cells
draw the other 12.5 mW. The IR analysis takes the same power. Its scripts
(``build/signoff/gce/ir/VDD.tcl`` and ``VSS.tcl``) set 9.05 mW on each macro
instance, and both logs report a total power of 48.7 mW, so the drop of 1.97%
and 2.83% rests on about three times the 3 mW a macro that the specification
sets for the analysis. Both figures rest on the macro's typical-only model and
are estimates.

The worst paths are copied in runs/r6/worst_paths.txt. The worst setup path at
SS runs inside the solver
(``solver.returned[2]`` to ``solver.sample_pair[32]``), and the worst
functional hold at FF is a shift-register bit of the pixel path
(``g_pixel_delay[6].pixel[31]`` to ``g_pixel_delay[7].pixel[30]``, SI pin).

Two items fail and stand in signoff/pending. Hold in the shift mode misses at
every corner on the path from each ``scan_in`` port to the first flop of its
chain, because the flow repairs the functional constraints, which cut the
scan ports. The 32 scan ports meet their flops with no buffer between, because
the chains are stitched after the flow has buffered the ports. The remedy is
a buffer at each scan port when the chains are stitched and a hold repair
with the shift constraints after the tree; neither is in the flow yet.
``make eco`` holds both for a routed database. Tried on r6, its incremental detailed route worked through the
whole die at four threads and was stopped after ten minutes, so it has not
been seen to finish.

The own checks ran on the routed r6 (``make checks BUILD=$PWD/build/gce-r6f
CHECKS_OUT=$PWD/build/checks-r6f FLOORPLAN_DB=<its 6_final.odb>``). The stage
report (lowest internal stage 634.1 ps, 69.8%, stages 12 to 13), the fanout report (worst 18 loads), the SLVT share (4.50%), the clock
report at SS, TT and FF, the four-state runs on RTL and on the final netlist and
the scan shift simulation (6,327 flops on 16 chains) pass. The floorplan check
passes every target but utilization, which it judges for placement: the routed
block fills 60.62% of the L-shaped core with taps counted. The clock report at
SS, from extracted parasitics::

   clock     sinks        pins      min   median      max     skew
   clk_pix   registers    5997    250.3    292.6    342.2     92.0
   clk_pix   macro pins      8    267.1    268.1    284.2     17.1
   clk_ring  registers     330    179.9    186.4    191.0     11.1

The macros are clocked 9 to 26 ps ahead of the median register. The widest
local setup skew (220 ps) is from a reset-tree flop to the clock pin of a stage
gate. Setup is met on that path, as signoff's slack shows.

The hand-off views of the routed r6 were written by ``make views
BUILD=$PWD/build/gce-r6f VIEWS_OUT=$PWD/build/views-r6`` in 2 minutes: the GDS,
the L-shaped LEF abstract, timing models at SS, TT and FF, the netlist, the SPEF
of the one extraction corner and the SDC, with their sizes and checksums in
``manifest.txt``.
