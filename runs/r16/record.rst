Run r16: release run of 1.1
===========================

Run r16 is built by ``make signoff`` from a clean clone of the repository at
commit a444a27, with NUM_CORES pinned at 12 and build/ an empty folder inside
the clone::

   git clone <repository> clean-r16 && cd clean-r16 && mkdir build && make signoff

The clone was moved to commit ec0b373 about two minutes after its sign-off had
started (the corners and slack checks had passed), before the record check and
the own checks ran. The commits between touch no flow input: run records, the floorplan check and the clock
branch report (both mended on run r15), the power split script and
runs/signoff.csv, which then held run r15's figures as written by ``signoff
run --record`` in r15's clone. Against r15, r16 carries two changes: each
macro's two gates hang on a BUFx12 placed at the driver of the chosen tree net
(6e0c5a1), and hold is repaired 15 ps over the bar instead of 10 (a444a27).

.. image:: final.png

The routed r16 (scripts/layout_picture.py on 6_final.odb): macros and update
slices in orange at the north edge, the solver in purple below them, the pixel
path in blue, the ring node in red at the south centre and clock cells in
green.

.. image:: congestion.png

Global routing demand of r16 (scripts/congestion_picture.py on its
route.guide), from white (free) to dark red (full or over): median 38% of the
tracks, 448 gcells over their track count because the picture counts the
straps' tracks as free. The router itself ended with no overflow.

Flow
----

::

   [INFO FLW-0966] clk_pix leaf level: 100 gates with 483 clones, 40 leaf buffers, 8 macro gates
   [INFO FLW-0962] hist.slice\[3\].bank.ram.macro clocked at 215.5 ps from clknet_1_0_0_clk_pix at 75.4 um, target 220.8 ps, median register 250.8 ps
   [INFO FLW-0962] hist.slice\[0\].bank.ram.macro clocked at 227.2 ps from clknet_1_0_0_clk_pix at 89.9 um, target 220.8 ps, median register 250.8 ps
   [INFO FLW-0965] 370 leaf drivers resized, median register arrival 255.7 ps

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - r13
     - r15
     - r16
   * - Delay buffers on ``clk_pix``
     - 5 (125 ps at SS)
     - 0
     - 0
   * - ``clk_pix`` registers after the tree, SS, placement parasitics
     - not kept
     - 232.3 to 293.6 ps
     - 230 to 270 ps
   * - Hold buffers after the tree / at global routing
     - 1,637 / 91
     - 554 / 103
     - 1,220 / 50
   * - Detailed routing violations by iteration
     - 14,885, 2,028, 1,661, 67, 9, 9, 2, 0
     - 13,689, 1,888, 1,250, 25, 1, 1, 0
     - 13,853, 1,849, 1,356, 24, 5, 2, 0
   * - Detailed routing time at 12 threads
     - 29 min
     - 31 min
     - 32 min, with other runs on the machine

Sign-off
--------

The ``make signoff`` of r16 ended::

   SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r13 (release 1.0)
     - r16 (release 1.1)
   * - Setup slack, func, SS / TT / FF (ps)
     - +20.5 / +220.5 / +294.9
     - +25.2 / +244.8 / +313.2
   * - Hold slack, both modes, SS / TT / FF (ps)
     - +15.7 / +8.8 / +3.9
     - +24.8 / +15.7 / +8.0
   * - ``clk_pix`` mean arrival, SS / TT / FF (ps)
     - 273.4 / 199.5 / 157.2
     - 221.5 / 162.0 / 128.2
   * - ``clk_pix`` register skew at SS, port register skew (ps)
     - 72.1, 9.2
     - 33.0, 16.1
   * - Worst clock slew at the sinks, TT (ps)
     - 45.6
     - 50.2
   * - Power, workload at TT (estimate)
     - 46.89 mW: macros 36.18, clock network 3.30
     - 25.97 mW: macros 15.60, clock network 2.97
   * - Static drop, VDD / VSS (estimate)
     - 1.09% / 1.71%
     - 0.54% / 0.78%
   * - Placed cells, cell area
     - 46,331, 6,689.7 um2
     - 45,142, 6,583.4 um2
   * - Signal wire
     - 253.9 mm
     - 240.8 mm

The record passed against r15's figures. The worst setup path
(worst_paths.txt) runs in the hue unit, from ``ratio_carry_s7`` to
``angle_sum_s8``, and the worst hold path at FF ends on a pixel reset tree
register. Each macro's Liberty power fell from 6.05 to 0.90 mW at the workload,
because its clock pins pulse only on an access.

Own checks
----------

The reports kept here are copied from the run's build/checks folder, with the
clone's folder cut from the paths in their headers:

* stage_report.txt: lowest internal stage 634.6 ps (69.8%, stage 12 to 13),
  against at least 500 ps (55%);
* fanout_report.txt: 3,831 register outputs, at most 18 loads, none over 24;
* clock_report_slow.txt, clock_report_typical.txt, clock_report_fast.txt: both
  trees, the macros' ``rclk`` and ``wclk`` with their gates, and the skew
  against the stage budget, in one session a corner;
* clock_branches.txt: insertion by branch and by leaf net;
* hold_buffers.txt: hold buffers by cause;
* macro_activity.txt: each macro clock pin's pulses against its enable;
* scan_enable_slow.txt and the other corners: ``scan_en`` at the SE pins.

.. list-table::
   :header-rows: 1

   * - Own check figure
     - r13
     - r16
   * - ``clk_pix`` registers at SS, min / median / max (clock report)
     - 265.8 / 291.6 / 337.9, 72.1 apart
     - 220.3 / 239.8 / 255.2, 34.9 apart
   * - Worst local skew, register to register, setup / hold (SS, stage budget 20 ps)
     - 76.7 / -101.3
     - 50.2 / -79.2
   * - Macro clock pins at SS, from the median register
     - -10.8 to +40.4 ps
     - -49.3 to -34.6 ps
   * - ``wclk`` less ``rclk``, SS / TT / FF
     - +0.1 to +1.0 ps
     - +4.0 to +4.5 / +2.4 to +2.8 / +1.4 to +1.9 ps
   * - Macro clock pulses more than enable cycles
     - every cycle of the workload
     - 0 of 8 pins
   * - SLVT share
     - 5.07%
     - 5.45%
   * - Utilization over the L shape, after global placement
     - 54.05%
     - 54.19% (leaf level left out)

.. list-table:: Hold buffers by cause, final database at SS
   :header-rows: 1

   * - Cause
     - r13
     - r15
     - r16
   * - Register to register, different branch
     - 645
     - 149
     - 506
   * - Register to register, same branch
     - 15
     - 17
     - 62
   * - Scan hops, different and same branch
     - 39 + 42
     - 100 + 1
     - 158 + 99
   * - Scan ports
     - 42
     - 49
     - 54
   * - Input ports to registers
     - 171
     - 137
     - 159
   * - Macro pins
     - 774
     - 204
     - 232
   * - Total
     - 1,728
     - 657
     - 1,270

The macros are clocked 35 to 49 ps ahead of the median register, which took
the macro-pin share from 774 to 232. The total is below r13's, but two targets
of the release are missed and stand in tb/pending: the buffers between
branches fell only from 645 to 506, not to half, and the scan share grew from
123 to 311. The first follows the hold margin, since r15 at 10 ps had 149 but
missed FF hold by 1 ps, and 15 ps over a register spread of 34.9 ps reaches many
more paths between leaves. The second follows the chains, which are stitched
along 623 leaves where r13 had about 120 branches, so a chain changes leaf
every ten flops or so. Ordering each chain through the leaves of one tree
cluster buffer would keep most hops within a few ps of skew. That change has
not been built.

Clock-network power fell from 3.30 to 2.97 mW. The 483 gate clones, the 40
leaf buffers and the resized gates replace the 5 delay buffers and most of the
gated subtrees' buffers of r13.

DRC draws
---------

Signoff's DRC ran the deck on 38 windows of the 187. Twelve more draws of
r16, ``signoff run signoff/gce.toml --only drc --seed N`` for N from 2 to 13,
each in its own folder, passed with 38 windows each. ``make drc-windows``
places each draw's window clips on the die's grid (drc_windows.txt, with the
windows of every seed): the thirteen draws cover 140 of the die's 167 windows
(20 of the 187 lie wholly in the notch), and 27 were never drawn. The draws
favour densely routed windows, and the undrawn ones lie over and beside the
macros, in the east column under the notch and in the north row. Seeds 8 and 9
on r13 had added 3 and 1 new windows, so covering the rest by further draws
would take hundreds of them. The 27 windows stand in tb/pending.

Release
-------

Release 1.1 is commit 21e89d5, whose runs/signoff.csv holds r16's figures as
written by ``signoff run signoff/gce.toml --record`` in r16's clone, which
gave SIGNOFF PASS with 27 passed and the record itself not applicable while
recording. Its flow inputs equal those of a444a27, where r16 started.
