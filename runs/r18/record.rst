Run r18: release run of 1.2
===========================

Run r18 is one ``make signoff`` of both levels from a clean clone of the
repository at commit ee32158, with build/ an empty folder inside the clone,
NUM_CORES pinned at 12 and an empty HOME::

   git clone <repository> clean-r18 && cd clean-r18 && mkdir build && HOME=<empty folder> make signoff

The clone stayed at ee32158 from the start of the run (12:08 UTC) to its end
(15:01 UTC) and through the ``--record`` runs after it. The run built release
1.1's flow to the GDS (66 min), signed off ``gce`` (19 min) and ran its own
checks (22 min), then ran ``make eco`` on that database (29 min: synthesis of
the patched RTL, the cell list, eco/apply.tcl, the flow's final report and
GDS), signed off ``gce_eco`` (21 min) and ran its own checks (13 min). It
ended::

   gce: SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, own checks passed
   gce_eco: SIGNOFF PASS gce_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults, own checks passed

The own checks of ``gce``: check-scan, check-xcheck, check-xcheck-netlist,
check-stage, check-fanout, check-slvt, check-clocks, report-scan-enable,
check-hold-causes, check-clock-branches, views, check-views,
check-macro-activity, check-floorplan, proofs and checks-bad. Those of
``gce_eco``: the same from check-scan to check-macro-activity on the ECO's
files, then compare-releases and check-eco-clocks. Every one passed on each
level. The record check of each level passed against runs/signoff.csv as
committed at ee32158, whose ``gce`` rows are run r16's and whose ``gce_eco``
rows are run r17 trial f's.

Release 1.1 in this run
-----------------------

The ``gce`` level of r18 is release 1.1's database. Its DEF and netlist are
byte for byte those of run r16, and its SPEF differs from r16's only in its
date line. Every sign-off figure equals r16's (setup +25.2 ps at SS, hold
+8.0 ps at FF, 25.97 mW, 33.0 ps register skew, 45,142 placed cells), and
the own reports (clock reports at SS, TT and FF, stage, fanout, hold buffers by
cause, clock branches, scan enable, macro activity) equal runs/r16's but for
their header lines, which name the clone's paths. The flow's routing took
13,853, 1,849, 1,356, 24, 5, 2 and 0 violations in its iterations, as in r16.
No difference from r16 was found.

The ECO
-------

eco/apply.tcl wrote the same change report as run r17 trials f and g
(eco_changes.txt), and its DEF and netlist are byte for byte those of the
development build's last ``make eco``, run r17's trial g::

   derive: 6 new registers, 27 new gates, 1 register pins reconnected
   hold round 1: 0 endpoints of the change under 0 ps
   cells added 33: 6 registers and 27 gates of the change, 0 hold buffers
   cells removed 0, resized 0, moved 0
   reconnected ring_node.out_data\[13\]$_SDFF_PP0_/D, from net _07163_

The router took 3,185, 226, 171, 14 and 0 violations. eco/apply.tcl destroyed
and routed 4,364 nets again (the changed nets and the 4,242 nets with a pin
within 3 um of a changed net's cells; the router did not stop with DRT-1231
this time), and signoff's ``frozen`` counts 3,382 nets rerouted, so the others
came back with release 1.1's wires. Each added cell comes from the change: the six RTL
registers of ``frame_skipped`` and 27 gates of its logic and of bit 13's read
mux. None was added for scan (each new flop is stitched between two existing
flops of its clock's chain), the clock (each hangs on an existing leaf of its
register group, 10 to 13 register pins after it) or repair (no endpoint of
the change was under 0 ps of hold slack).

.. image:: final.png

The routed ``gce_eco`` (scripts/layout_picture.py on its 6_final.odb, with
``--new-against`` the ``gce`` level's 6_final.odb): the 33 new cells, framed in
black, lie in the ring node's area at the south centre and north of it, where
the frame logic and the configuration block meet. The picture is the same,
byte for byte, as run r17's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure (signoff, make signoff of r18)
     - ``gce``, release 1.1 (equal to r16)
     - ``gce_eco``, release 1.2
   * - Setup, func, SS / TT / FF (ps)
     - +25.2 / +244.8 / +313.2
     - +25.3 / +244.7 / +312.9
   * - Hold, both modes, SS / TT / FF (ps)
     - +24.8 / +15.7 / +8.0
     - +24.9 / +13.7 / +6.1
   * - Setup, shift, SS (ps)
     - +667.8
     - +671.2
   * - ``clk_pix`` mean arrival, SS / TT / FF (ps)
     - 221.5 / 162.0 / 128.2
     - 221.9 / 162.3 / 128.4
   * - ``clk_pix`` register skew at SS, port register skew (ps)
     - 33.0, 16.1
     - 32.8, 15.1
   * - Worst clock slew at the sinks, TT (ps)
     - 50.2
     - 50.3
   * - Power, workload at TT (estimate)
     - 25.97 mW: macros 15.60, clock network 2.97
     - 25.98 mW: macros 15.60, clock network 2.97
   * - Static drop, VDD / VSS (estimate)
     - 0.54% / 0.78%
     - 0.54% / 0.78%
   * - Placed cells, cell area
     - 45,142, 6,583.4 um2
     - 45,175, 6,588.2 um2
   * - Registers, timed endpoints, crossings
     - 6,327, 27,766, 260
     - 6,333, 27,790, 261
   * - Signal wire, vias
     - 240.8 mm, 473,615
     - 241.1 mm, 473,170
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Bench, coverage, mutants
     - 9 runs, 100% / 100%, 30 of 30 and 19 of 20
     - 10 runs, 100% / 100%, 30 of 30 and 19 of 20
   * - ``frozen``: cells added / removed / resized / moved, nets rerouted
     - not applicable
     - 33 / 0 / 0 / 0, 3,382

The worst paths (worst_paths.txt, each the path of least slack in signoff's
report for ``gce_eco``): setup at SS in func mode runs in the hue unit from
``ratio_carry_s7[4]`` to ``angle_sum_s8[8]`` (+25.3 ps), as in release 1.1.
Hold at FF in both modes is the new scan hop from ``hist.frame_skipped`` into
the SI pin of ``hist.line[7]`` (+6.1 ps), where release 1.1's worst was
+8.0 ps on a pixel reset tree register. Setup in shift mode at SS runs from
``pix_config.access_rdata[27]`` to ``regs.access_rdata_hi[11]`` (+671.2 ps).

Own reports of ``gce_eco``
--------------------------

- check-eco-clocks (eco_clocks.txt): every ``clk_pix`` figure (register skew,
  mean arrival at SS, TT and FF, each macro clock pin's arrival) within 0.6 ps
  of release 1.1's, against a limit of 2 ps.
- check-clocks (clock_report_slow.txt): ``clk_pix`` registers from 220.9 to
  255.5 ps at SS, a spread of 34.7 ps (release 1.1: 34.9); ``wclk`` after
  ``rclk`` at every macro, +4.0 to +4.5 ps at SS, +2.4 to +2.8 at TT and +1.4
  to +1.9 at FF, as in release 1.1. The worst local skew against the stage
  budget's 20 ps is 50.0 ps for setup and -79.2 ps for hold, reported only, as
  in release 1.1.
- check-hold-causes (hold_buffers.txt): 1,270 hold buffers, all release 1.1's;
  the ECO added none.
- check-macro-activity (macro_activity.txt, on ``gce_eco``'s own gate-level
  workload activity): 0 of 8 macro clock pins pulse beyond their enable.
- check-stage: lowest internal stage 69.8% of the period; check-fanout: worst
  18 register loads; check-slvt: 5.46% SLVT.
- check-scan: the scan shift passes through all 16 chains of the ECO's
  netlist; check-xcheck and check-xcheck-netlist: the four-state runs pass
  on the patched RTL and the ECO's netlist.
- compare-releases (compare_releases.txt): release 1.1's timing models against
  release 1.2's, port by port, in both modes at SS, TT and FF. The clock tree
  arcs moved by +0.05 to +0.73 ps; the largest change of any arc is +12.4 ps on
  the setup of ``ring_in_valid`` at SS, which feeds the new read path.

After the run
-------------

In r18's clone, still at ee32158, after the ``make signoff``::

   signoff run signoff/gce.toml --record -j 8 --out build/signoff/record-gce
   SIGNOFF PASS gce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/gce_eco.toml --record -j 8 --out build/signoff/record-gce_eco
   SIGNOFF PASS gce_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   signoff run signoff/gce_eco.toml --release -j 4 --out build/signoff/release-gce_eco
   SIGNOFF PASS gce_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff run signoff/gce.toml --release -j 3 --out build/signoff/release-gce
   SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The two ``--record`` runs wrote runs/signoff.csv, which came out byte for byte
the file committed at ee32158: r18's figures equal r16's for ``gce`` and run
r17 trial f's for ``gce_eco``.

``make eco`` at commit 76f9471 (the mended hold repair step) in a second
clean clone, with ``BUILD`` set to r18's ``gce`` build, wrote the same change
report, DEF and netlist as r18, byte for byte, and a SPEF that differs only in
its date line. The cell list differs only in the path in its first line.

Eight more DRC draws on the ``gce_eco`` level (``signoff run
signoff/gce_eco.toml --only drc --seed 2`` to ``9``, each in its own folder)
passed. With the run's own draw they cover 126 of the die's 167 windows
(drc_windows.txt, ``make drc-windows``), the six windows that hold the ECO's
33 cells (columns 7 to 9, rows 0 to 2) drawn three to six times each; 41
windows were never drawn.

Not run in r18: an ECO with a hold miss. The ECO's hold repair step went no further
than its first check, which found no endpoint of the change under 0 ps. Run
afterwards on a development build at a 10 ps margin, that step stopped, and
it had three faults in all, mended in commit 76f9471 (README, Release 1.2;
hold_repair_trial.txt is the mended step's run).
