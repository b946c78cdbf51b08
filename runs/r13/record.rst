Run r13: release run
====================

Run r13 is built by ``make signoff`` from a clean clone of the repository at
commit 9e8c23f, with NUM_CORES pinned at 12 and build/ an empty folder inside
the clone::

   git clone <repository> clean-r13 && cd clean-r13 && mkdir build && make signoff

The clone was moved to commit b8dd579 before signoff ran. The commits between
touch only documents, runs/ and runs/signoff.csv (r12's figures, against which
the sign-off record is judged), so no flow input changed. Against r12 it
carries one change: the repair at global routing aims 35% under the slew
limit (``GCE_ROUTE_SLEW_MARGIN``) instead of 20%. Placement and tree are r12's,
with the same two registers moved off upper clock nets and the same 1,637 hold
buffers after the tree.

.. image:: final.png

The routed r13 (scripts/layout_picture.py on 6_final.odb): macros and update
slices in orange at the north edge, the solver in purple below them, the
pixel path in blue, the ring node in red at the south centre and clock cells
in green.

.. image:: congestion.png

Global routing demand of r13 (scripts/congestion_picture.py on its
route.guide): the share of tracks taken on the busiest of M2 to M7 in each
gcell, from white (free) to dark red (full or over). The router itself ended
with no overflow. The guides fill the table's window south of the notch most,
with a median of 38% over all gcells and 565 of 49,984 gcells over their
track count, because the picture counts the straps' tracks as free.

Flow
----

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - r12
     - r13
   * - Slew repair at global routing, nets (buffers)
     - 14 (23)
     - 152 (251)
   * - Hold buffers after the tree / at global routing
     - 1,637 / 95
     - 1,637 / 91
   * - Setup WNS at the end of repair at global routing (ps)
     - +10.09
     - +10.01
   * - Detailed routing violations by iteration
     - 15,133, 2,264, 1,644, 59, 6, 6, 0
     - 14,885, 2,028, 1,661, 67, 9, 9, 2, 0
   * - Detailed routing time at 12 threads
     - 25 min
     - 29 min, with other runs on the machine

At 35% the repair also acts on the slow corner's estimates, so it buffered
152 nets where the trial on r12's database at FF alone had buffered 15. The
cells grew by 0.5% (46,331 placed against 46,107), and the design area by
51 um2.

Sign-off
--------

The ``make signoff`` of r13 ended::

   SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r12
     - r13
   * - Setup slack, func, SS / TT / FF (ps)
     - +20.7 / +220.1 / +292.6
     - +20.5 / +220.5 / +294.9
   * - Hold slack, both modes, SS / TT / FF (ps)
     - +16.6 / +10.3 / +5.2
     - +15.7 / +8.8 / +3.9
   * - Max slew, SS / TT / FF (limit 320 ps)
     - 309.5 / 310.5 / 326.1 ps
     - 260.0 / 214.2 / 220.2 ps
   * - Clock slew at the sinks, TT (limit 60 ps)
     - 43.2 ps
     - 45.6 ps
   * - Port register skew, clk_pix, func, SS (limit 45.5 ps)
     - 9.4 ps
     - 9.2 ps
   * - Placed cells, cell area
     - 46,107, 6,638.7 um2
     - 46,331, 6,689.7 um2
   * - Signal wire
     - 253.8 mm
     - 253.9 mm
   * - Power, workload at TT (estimate)
     - 46.9 mW, clock network 3.3 mW
     - 46.9 mW, clock network 3.3 mW
   * - Static drop, VDD / VSS (estimate, 9.05 mW a macro)
     - 1.09% / 1.71%
     - 1.09% / 1.71%

The record passed against r12's figures, the largest move being the cell
area (6,689.7 against 6,638.7 um2, within 133 um2). ``signoff run
signoff/gce.toml --record`` in the same clone then wrote r13's figures into
runs/signoff.csv, with the verdict SIGNOFF PASS (27 passed, the record itself
not applicable while recording). The worst setup path
(runs/r13/worst_paths.txt) runs in the solver, from ``solver.returned`` to
``solver.sample_pair``, as in r11.

Signoff's notes on r13 say what it left out: DRC ran on 38 of the die's 187
windows and does not judge 33,484 markers in 16 rules that stock blocks also
break; LVS traced metal to the cells' pins and extracted no device; the
macros are black boxes; power leaves out glitches, and the macros' power is
an estimate; equivalence holds ``scan_en`` at 0.

Own checks
----------

Every own check and report of r13's ``make signoff`` passed, on 6_final.odb
with its SPEF, and the target ended with ``own checks passed``. The reports
kept here are copied unchanged from that run's build/checks folder:

* stage_report.txt: lowest internal stage 656.4 ps (72.2%, stage 10 to 11),
  against at least 500 ps (55%);
* fanout_report.txt, the whole register fanout report with the span of each
  register's loads: 3,831 register outputs, at most 18 loads, none over 24;
* clock_report_slow.txt, clock_report_typical.txt, clock_report_fast.txt:
  insertion, skew and slew of both trees and the macros' clock pins at each
  corner, in one session a corner;
* scan_enable_slow.txt, scan_enable_typical.txt, scan_enable_fast.txt: the
  arrival of ``scan_en`` at the SE pins, timed from its port;
* worst_paths.txt: the worst setup and hold path of each mode from signoff's
  timing reports (setup at SS, hold at FF).

SLVT is 5.07% of the cells. The scan shift simulation passed through all 16
chains, the four-state runs passed on the RTL and the final netlist, the
floorplan check met every judged target (54.05% after global placement), the
views were written and their comparison passed in both modes at SS, TT and
FF, the proof passed, and ``checks-bad`` saw each own check fail on its bad
input.

The macros' clock pins arrive between 10.8 ps ahead of and 40.4 ps behind
the median register at SS (clock_report_slow.txt). ``hist.slice[2]``'s pins
are the late ones, joined to ``clknet_2_1_0_clk_pix_regs``, the closest of the
twelve nets tried (``FLW-0962``: 346.4 ps against a median of 308.0 ps in the
tree step's estimate). Hold into the macros passes at every corner.

DRC draws
---------

Signoff's DRC ran the deck on 38 windows of 10 um of the 187. Six more draws
of r13, ``signoff run signoff/gce.toml --only drc --seed N`` for N from 2 to
7, each in its own folder, passed with 38 windows each. The draws overlap:
compared by the extents of their shapes on each layer, the seven draws hold
123 distinct windows, and the other 64 windows have not been checked by the
deck.

Placed on the die's grid by their vias (scripts/drc_windows.py, whose output on
these seven draws is drc_windows.txt), the 187 windows are 17 by 11 of
9.523 x 9.205 um, and 20 of them lie wholly in the notch and hold no layout.
Of the 64 windows not drawn, 44 are windows of the die and 20 the notch's.
Two further draws on r13 (seeds 8 and 9) added 4 windows, leaving 40 of the
die's 167 undrawn. The draws favour densely routed windows, so the north row
and the windows over the macros are seldom drawn.

Release check
-------------

``signoff run signoff/gce.toml --release --out build/signoff/release`` ran in
r13's clone at commit 711100f, on the database of its ``make signoff``. The
commits from b8dd579 to 711100f change only documents, runs/ (this record,
the reports above and runs/signoff.csv with r13's figures) and the wording of
the ``macro_power`` row of signoff/pending. It ended::

   SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.0 is commit 0429ef0, which adds this section. A tag was made on it in the clone where it was made, and a tag does not travel with the repository.

Hold buffers by cause
---------------------

After the release, ``make check-hold-causes`` and ``make check-clock-branches``
were run on two of r13's databases with the scripts as released, at the slow
corner: 6_final.odb with its SPEF, and 4_1_cts.odb, the tree step's output with
its hold repair, on parasitics estimated from placement. Their reports are
kept as hold_buffers.txt, clock_branches.txt, hold_buffers_cts.txt and
clock_branches_cts.txt. Only the paths in the first lines were shortened to
the clone's own.

Every one of the 1,637 hold buffers of the tree step is still in 6_final.odb,
and global routing added 91, which gives 1,728. Each buffer is put down to the
tightest hold path through it on the database that is read, so a buffer can
change cause between the two columns. That is why the macro pins have seven
fewer on the final database although no buffer was removed.

.. list-table::
   :header-rows: 1

   * - Cause
     - After the tree
     - Final
   * - Register to register, between clock branches
     - 565
     - 645
   * - Register to register, within a branch
     - 8
     - 15
   * - Scan hop, between clock branches
     - 35
     - 39
   * - Scan hop, within a branch
     - 35
     - 42
   * - Scan input port to the first flop
     - 42
     - 42
   * - Input port to register
     - 171
     - 171
   * - Macro input pin
     - 781
     - 774
   * - Total
     - 1,637
     - 1,728

The macro inputs and the register paths between branches take 82% of the
final count. The branch pairs with the most buffers are neighbouring pipeline
stages, where the capturing stage's registers are clocked later::

   buffers  arrival difference  launch branch -> capture branch
             median      max
       127     22.4     31.6   pixel_path.g_stage_gate[9].gated_clock -> pixel_path.g_stage_gate[10].gated_clock
       101      4.5      6.7   pixel_path.g_stage_gate[7].gated_clock -> pixel_path.g_stage_gate[8].gated_clock
        80     11.6     16.3   pixel_path.g_stage_gate[12].gated_clock -> pixel_path.g_stage_gate[13].gated_clock

Scan takes 123 buffers, 7.1% of the final count, and 112 (6.8%) after the
tree. No buffer serves an output port, a clock gate's enable or a path from a
macro's read data.
