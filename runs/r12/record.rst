Run r12: stray registers moved, scan_en repaired at global routing
==================================================================

Run r12 is built by ``make signoff`` from a clean clone of the repository at
commit d52ceb0, with NUM_CORES pinned at 12 and build/ an empty folder inside
the clone. The clone was moved to commit b6f1939 before signoff ran, which
changed only documents, runs/ (r11's record and runs/signoff.csv with r11's
figures) and signoff/pending (the r10 slew row removed). Against r11 it
carries the three changes of runs/r11/record.rst: registers hung far out on an
upper clock net are moved to the nearest leaf net, the ``scan_en`` tree is
repaired at global routing, and the repairs after the tree and at global
routing aim 10 ps over the setup bar. Placement is r11's.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - r11
     - r12
   * - Registers moved off upper clock nets (``FLW-0963``)
     - none
     - 2, ``pixel_path.eol[18]`` (71.3 um out, to a leaf 17.2 um away) and
       ``pix_reset_tree.rst[12]`` (62.1 um out, to a leaf 26.5 um away)
   * - Hold buffers after the tree / at global routing
     - 1,667 / 101
     - 1,637 / 95
   * - Slew repair at global routing, nets (buffers)
     - 6 (12)
     - 14 (23)
   * - Setup WNS at the end of repair at global routing (ps)
     - +0.05
     - +10.09
   * - Detailed routing violations by iteration
     - 14,779, 2,106, 1,489, 39, 4, 3, 3, 0
     - 15,133, 2,264, 1,644, 59, 6, 6, 0
   * - Detailed routing time at 12 threads
     - 25 min
     - 25 min

.. image:: final.png

The routed r12 (scripts/layout_picture.py on 6_final.odb). signoff_excerpts.txt
holds the lines of signoff's slew reports quoted below.

Sign-off
--------

The ``make signoff`` of r12 ended::

   SIGNOFF FAIL gce (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults

Both items of r11 pass: the worst clock slew at a sink is 43.2 ps at TT, and
no SE pin is over the slew limit. The record passed against r11's figures
(setup +20.7 ps against r11's +3.8 ps, within the 18.2 ps allowed).

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r11
     - r12
   * - Setup slack, func, SS / TT / FF (ps)
     - +3.8 / +199.0 / +277.1
     - +20.7 / +220.1 / +292.6
   * - Hold slack, both modes, SS / TT / FF (ps)
     - +15.7 / +8.7 / +4.1
     - +16.6 / +10.3 / +5.2
   * - Clock slew at the sinks, TT (limit 60 ps)
     - 111.9 ps
     - 43.2 ps
   * - Port register skew, clk_pix, func, SS (limit 45.5 ps)
     - 31.1 ps
     - 9.4 ps
   * - Placed cells, cell area
     - 46,065, 6,631.5 um2
     - 46,107, 6,638.7 um2
   * - Power, workload at TT (estimate)
     - 46.9 mW
     - 46.9 mW

The one item that fails is max slew at FF on five pins of ``net2444``::

   _51495_/A2                              0.320000    0.326075   -0.006075 (VIOLATED)

``place2445``, a BUFx10, drives 36 OAI loads spread over 35 um of the table
window (x 79 to 114 um, y 43 to 55 um), with 54 to 73 fF on the net. The same
pin reads 309.5 ps at SS and 310.5 ps at TT, both under the limit. The
repair at global routing saw 229 ps at SS and 235 ps at FF on its estimated
parasitics, under the 256 ps at which the 20% margin acts, so extraction made
the net 35 to 39% slower than its estimate. r10's sector-select net had been
10% slower.

Fix
---

The repair at global routing aims 35% under the slew limit
(``GCE_ROUTE_SLEW_MARGIN``, commit 9e8c23f), while the repairs at placement
keep 20%, so placement and tree stay r12's. On r12's 5_1_grt.odb, at FF with
the case on ``scan_en`` lifted, that repair buffers 15 nets and brings
``_51495_/A2`` to 214.6 ps estimated. The run with it is r13.

Own checks
----------

Every own check of r12's ``make signoff`` passed, on 6_final.odb with its
SPEF: the scan shift simulation through all 16 chains, the four-state runs on
RTL and netlist, the stage report (lowest internal stage 658.4 ps, 72.4%,
stage 12 to 13), the register fanout (at most 18 loads), SLVT 5.03%, the
clock report at SS, TT and FF, the floorplan check, the ``scan_en`` arrival
report, the hold-buffer and clock-branch reports, the views and their
comparison in both modes at SS, TT and FF, the proof, and ``checks-bad``,
where each check failed on its bad input (the netlist four-state run and the
``scan_en`` report among them for the first time). The target ended with
``failed:signoff``.
