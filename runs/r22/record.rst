Run r22: release run of 1.3
===========================

Run r22 is the release run of 1.3. Its inputs differ from run r21's only in
the scan stitcher, which runs after global placement (commit 036b1d9: a chain
ends only on a flop that its own domain's reset sets). The flow therefore
started again at global placement, in a clean clone at 036b1d9 whose build
folder holds a copy of r21's results up to 3_2_place_iop, with the clone's
sources dated before them, NUM_CORES pinned at 12 and an empty HOME::

   git clone <repository> clean-r22 && cd clean-r22 && git checkout 036b1d9
   cp -a <r21's build>/gce build/gce && rm build/gce/results/3_3_* (and every later result, log and report)
   HOME=<empty folder> make final

It ran 07:00 to 08:02 UTC (detailed routing 12,713, 1,807, 1,261, 46 and 0
violations over five iterations). ``signoff run signoff/gce.toml --record``
in the clone then gave SIGNOFF PASS, 27 passed, and wrote runs/signoff.csv as
committed at 011de39. The clone was moved to 011de39, whose changes from
036b1d9 touch no flow input (the floorplan check's helper, documents, run
records and runs/signoff.csv), and ran::

   HOME=<empty folder> make signoff SIGNOFF_CORES=12

Its ``make final`` ran no flow stage again but the stream-out of the merged
GDS. It ended::

   gce: SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, own checks passed

Afterwards, in the same clone at 2866177 (documents and run records only)::

   signoff run signoff/gce.toml --release -j 8 --out build/signoff/release
   SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The own checks: check-scan, check-xcheck, check-xcheck-netlist, check-stage,
check-fanout, check-slvt, check-clocks, report-scan-enable,
check-hold-causes, check-clock-branches, views, check-views,
check-macro-activity, check-floorplan, proofs and checks-bad.

In an early run of the own checks in the clone at 036b1d9, before ``make
signoff``, the floorplan check could not run: its helper inherited
``CHECK_REQUIRE_FINAL=1`` from the other own checks and refused the placed
database. Commit a230549 gives the helper
the environment without the final-database settings; CI, which runs the check
without them, had passed at 036b1d9 (a dry run of .ci/run in a clean clone
with an empty HOME, exit 0), and a dry run at a230549 passed as well.

The design
----------

.. image:: final.png

The routed r22 (scripts/layout_picture.py on its 6_final.odb): release 1.1's
floorplan, with the four macros in two facing pairs on the north edge, the
update slices between them, the solver below them and the pixel path from
west to east.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r22
     - r21
     - r20
   * - Setup, func, SS / TT / FF (ps)
     - +40.8 / +264.9 / +323.7
     - +47.7 / +265.3 / +323.9
     - +21.4 / +205.6 / +284.3
   * - Hold, both modes, SS / TT / FF (ps)
     - +29.9 / +19.1 / +9.4
     - +13.5 / +7.2 / +1.8
     - +19.0 / +14.4 / +9.3
   * - Power, workload at TT (estimate)
     - 25.77 mW: macros 15.60, clock network 2.90
     - 25.79 mW
     - 26.65 mW
   * - ``clk_pix`` register skew at SS; port register skew ``clk_pix`` /
       ``clk_ring`` (ps)
     - 26.1; 6.9 / 15.8
     - 33.3; 5.1 / 16.8
     - 27.3; 10.9 / 16.6
   * - Utilization after global placement
     - 53.67%
     - 53.67%
     - 55.31%
   * - Registers, placed cells, cell area
     - 6,444, 46,795, 6,508.3 um2
     - 6,444, 46,807, 6,509.2 um2
     - 6,856, 45,464, 6,756.3 um2
   * - Hold buffers; between branches; for scan
     - 1,550; 595; 416
     - 1,550; 608; 425
     - 1,210; 473; 278
   * - Worst register loads (through buffers and inverters)
     - 23
     - 23
     - 22 (through buffers)
   * - Macro clock order, early ``wclk`` after late ``rclk``, SS / TT / FF
       (ps)
     - +5.4 to +6.5 / +2.9 to +3.9 / +1.5 to +2.3
     - +5.7 to +6.1 / +3.2 to +3.5 / +1.9 to +2.0
     - +5.0 to +6.4 / +2.6 to +3.8 / +1.3 to +2.2
   * - Lowest internal stage (% of the period)
     - 58.2 (stage 11 to 12)
     - 58.1 (stage 11 to 12)
     - 67.9 (stage 14 to 15)
   * - Static drop VDD / VSS (estimate)
     - 0.67% / 0.78%
     - 0.67% / 0.80%
     - 0.59% / 0.79%

The worst setup path at SS runs from ``u_chroma.chroma_s5[1]`` to
``u_chroma_recip.base_q[8]`` (+40.8 ps), and the worst hold path at FF from
``g_pixel_delay[5].pixel[12]`` into the SI pin of ``solver.total[0]``
(+9.4 ps). Against r20, setup at SS gained 19.4 ps, while hold repair put
in 1,550 buffers where r20 had 1,210 and the lowest stage fell from 67.9% to
58.2% of the period. The cause of the two losses was not traced. The hold
buffer targets of release 1.1 stay missed (``tb/pending``).

DRC
---

Signoff draws 38 of the die's 187 windows. Ten extra draws on r22
(``signoff run --only drc --seed 2`` to ``11``, each in its own folder) passed
too. Seeds 2 and 3 drew the flow's GDS and the others the one that ``make
signoff`` streamed out again, which differs in its time stamps. Together the
eleven draws cover 131 of the die's 167 windows, and 36 were never drawn
(drc_windows.txt, written by scripts/drc_windows.py); they stand in
``tb/pending``.

Reports
-------

The committed excerpts are those of r22's ``make signoff``, with the paths in
their header lines given from the root of its clone: fanout_report.txt,
stage_report.txt, clock_report_slow.txt, _typical and _fast,
hold_buffers.txt, macro_activity.txt and check_floorplan.txt. The early run
of the same own checks in the clone before ``make signoff`` wrote the same
fanout report. compare_releases.txt is ``make compare-releases`` on r22's
views in the clone, against release 1.2's views in run r18's clone, and
drc_windows.txt covers the extra draws.

Not run on r22: glitch power, power over the active lines of the workload,
and the DRC windows listed as never drawn.
