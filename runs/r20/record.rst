Run r20: release run of 1.3
===========================

Run r20 is the release run of 1.3, a new layout of the whole block. Its flow
ran in a clean clone of the repository at commit d251029, with build/ an empty
folder inside the clone, NUM_CORES pinned at 12 and an empty HOME::

   git clone <repository> clean-r20 && cd clean-r20 && git checkout d251029
   mkdir build && HOME=<empty folder> make final

The flow took 00:28 to 02:02 UTC, side by side with other runs on the machine
(detailed routing 14,084, 1,889, 1,263, 54, 8, 8 and 0 violations over seven
iterations). The clone was then moved to commit b150698, whose changes from
d251029 are the two new bench runs, the clock report's measure of the macro
clock order, one bad input's grep and runs/signoff.csv, none of them an input
of the flow, and ran::

   HOME=<empty folder> make signoff SIGNOFF_CORES=8

Its ``make final`` ran no flow stage again but the stream-out of the merged
GDS, which differs from the flow's only in its time stamps. It ended::

   gce: SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, own checks failed: check-floorplan checks-bad

The own checks: check-scan, check-xcheck, check-xcheck-netlist, check-stage,
check-fanout, check-slvt, check-clocks, report-scan-enable,
check-hold-causes, check-clock-branches, views, check-views,
check-macro-activity, check-floorplan, proofs and checks-bad. Two failed:

- check-floorplan: utilization 55.31% of the L-shaped core after global
  placement (6,422 um2 of cells, 1,124 um2 of macros over 13,643 um2), against
  53% within 1.5 points (check_floorplan.txt). Every other item of the check
  (outline, rows, macros, pins, chains) passed. Release 1.1 had 54.19%; the 523
  register copies add 153 um2 of cells, and the outline is frozen with the RTL.
  It is listed in ``tb/pending``, and release 1.3 is not signed off while it
  stands.
- checks-bad: one grep of check-xcheck-netlist-bad. Its bad netlist (the
  register behind ``pix_out_de`` fed from its own QN) failed the four-state run
  as it must, but the grep wanted as many unknown values as ``clk_pix``
  samples, and in r20 that register, ``pixel_path.de[18]``, also ends scan
  chain 12, so ``scan_out[12]`` was unknown too (6,040 unknown values in 3,020
  samples). Commit 2beae84 has the bench count the samples with ``pix_out_de``
  unknown apart and the grep check that count. In r20's clone at 2beae84,
  check-xcheck, check-xcheck-netlist and checks-bad were run again
  (``make CHECK_REQUIRE_FINAL=1``) and passed.

The record check passed against runs/signoff.csv as committed at b150698,
which holds run r19's figures. Afterwards, in the same clone at 2beae84::

   signoff run signoff/gce.toml --release -j 8 --out build/signoff/release
   SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release bars of signoff pass; the project's floorplan check is not one of
them, and it still fails.

Run r19
-------

Run r19 is the development run of the same flow inputs, ``make final`` in the
working tree from 23:44 UTC, before they were committed as d251029. Its
routed database, DEF and netlist are byte for byte r20's. ``signoff run
signoff/gce.toml`` on it gave SIGNOFF FAIL with only the record check failing
(27 passed), because runs/signoff.csv still held release 1.1's figures
(power 26.647 against 25.971 mW, 29,938 timed endpoints against 27,766, cell
area 6,756.3 against 6,583.4 um2, excepted endpoints 1,076 against 1,072);
``signoff run --record`` then gave SIGNOFF PASS, 27 passed, and wrote the
runs/signoff.csv committed at b150698.

On r19 the clock report as committed at d251029 failed: it judged the macro
clock order from the last pin that both paths share, the BUFx12 that drives
both gates over one net of up to 90 um, and the timer gives each gate the
whole of that wire, so its derates counted the shared wire twice (margins of
-3.6 to +1.1 ps at SS and -6.1 to -1.7 ps at TT). The report now counts the
wire up to the nearer gate as shared, which is the measure of the requirement
(each gate and its wire), and r19 passes at every macro and corner.

The design
----------

.. image:: final.png

The routed r20 (scripts/layout_picture.py on its 6_final.odb): the floorplan
of release 1.1, with the four macros in two facing pairs on the north edge,
the update slices between them, the solver below them and the pixel path from
west to east.

The RTL of d251029 is release 1.2's (``rtl/`` with ``eco/rtl.patch``) with
two faults mended and more register copies:

- SOF and EOL enter stage 1 ANDed with DE. On release 1.2's RTL bench run
  ``test=sof_without_de`` fails at the output 18 and 19 cycles after a SOF and
  an EOL driven with DE low (tests_before_mend.txt).
- The solver does not take a waiting load-only run in the cycle in which the
  histogram counts a SOF pixel (``frame_start``). On release 1.2's RTL bench
  run ``test=load_at_sof`` fails with the SOF 5 clk_pix edges before the
  load command: the frame is counted, ``table_ready`` rises in it, and the next
  SOF is skipped and swapped (tests_before_mend.txt).
- Counted through buffers in the flow's synthesis, 46 register outputs drove
  25 to 42 loads before the copies. After them the worst is 22
  (``u_chroma_recip.delta_q[8]``) in the synthesized netlist and in r20's
  final database alike (fanout_report.txt).
- Each macro's write gate is an ICGx4DC, two drive steps below its read gate.

Restored checks on release 1.2
------------------------------

Release 1.2's database was built again for this, by ``make final eco`` at
ee32158 in a clean clone with NUM_CORES 12. Its late ``wclk`` less ``rclk``
figures equal run r18's record to the 0.1 ps (+4.0 to +4.5 ps at SS, +2.4 to
+2.8 at TT, +1.4 to +1.9 at FF). The restored checks of b150698 both fail on it
(release_1.2_restored_checks.txt): 53 register outputs drive more than 24
loads, the worst 47 (``u_matrix.b_magnitude_s4[5]``), and at every macro the
early ``wclk`` leads the late ``rclk``, by 1.4 to 1.6 ps at SS, 1.3 to 1.5 ps
at TT and 1.2 to 1.5 ps at FF.

Each restored check also fails on its bad input in checks-bad
(bad_inputs.txt). The fanout bad netlist has three pins on the register's own
net and 27 behind three buffers, where the old count gave 3. The clock bad
input puts ``hist.slice[0]``'s write gate back to ICGx5p33DC on r20's database
at FF: late against late ``wclk`` follows ``rclk`` by 1.3 ps, which the old
check passed, and early against late it leads by 1.8 ps.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - 1.3, run r20
     - 1.2, run r18 (``gce_eco``)
   * - Setup, func, SS / TT / FF (ps)
     - +21.4 / +205.6 / +284.3
     - +25.3 / +244.7 / +312.9
   * - Hold, both modes, SS / TT / FF (ps)
     - +19.0 / +14.4 / +9.3
     - +24.9 / +13.7 / +6.1
   * - Setup, shift, SS (ps)
     - +687.3
     - +671.2
   * - ``clk_pix`` mean arrival, SS / TT / FF (ps)
     - 219.5 / 160.6 / 127.1
     - 221.9 / 162.3 / 128.4
   * - ``clk_pix`` register skew at SS; port register skew, ``clk_pix`` /
       ``clk_ring`` at SS (ps)
     - 27.3; 10.9 / 16.6
     - 32.8; 15.1 (``clk_ring``)
   * - Worst clock slew at the sinks, TT (ps)
     - 48.6
     - 50.3
   * - Power, workload at TT (estimate)
     - 26.65 mW: macros 15.60, clock network 3.12
     - 25.98 mW: macros 15.60, clock network 2.97
   * - Static drop, VDD / VSS (estimate)
     - 0.59% / 0.79%
     - 0.54% / 0.78%
   * - Placed cells, cell area
     - 45,464, 6,756.3 um2
     - 45,175, 6,588.2 um2
   * - Registers, timed endpoints
     - 6,856, 29,938
     - 6,333, 27,790
   * - Signal wire, vias
     - 244.5 mm, 474,785
     - 241.1 mm, 473,170
   * - Router violations, DRC violations
     - 0, 0
     - 0, 0
   * - Bench, coverage, mutants
     - 12 runs on RTL and both netlists, 100% / 100%, 30 of 30 and 19 of 20
     - 10 runs, 100% / 100%, 30 of 30 and 19 of 20

The power rose by 0.67 mW with the 523 registers of the copies (clock network
2.97 to 3.12 mW). The worst paths (worst_paths.txt, each the path of least
slack in signoff's report): setup at SS in func mode runs in the reciprocal of
c, from ``u_chroma_recip.step_q[3]`` to ``u_chroma_recip.reciprocal[16]``
(+21.4 ps), where release 1.2's ran in the hue unit (+25.3 ps). Hold at FF in
both modes is the scan input ``scan_in[11]`` into the SI pin of
``solver.smoothing[12][0]`` (+9.3 ps). Setup in shift mode at SS runs from
``regs.coef_register[5].value[3]`` to ``pix_config.commit_config[111]``
(+687.3 ps).

Own reports
-----------

The committed reports are those of r20's clone, with the paths in their header lines given from the
root of that clone (its build folder as build/).

- check-fanout (fanout_report.txt): 4,354 register outputs, none over 24
  loads counted through buffers, the worst 22 (``u_chroma_recip.delta_q[8]``).
- check-clocks (clock_report_slow.txt, _typical, _fast): early ``wclk`` after
  late ``rclk`` at every macro, +5.0 to +6.4 ps at SS, +2.6 to +3.8 at TT and
  +1.3 to +2.2 at FF; late against late +11.9 to +12.7 ps at SS. ``clk_pix``
  registers from 221.0 to 249.6 ps at SS (spread 28.6 ps). Worst local skew
  against the stage budget's 20 ps, reported only: 46.5 ps for setup and
  -77.2 ps for hold (r18: 50.0 and -79.2).
- check-hold-causes (hold_buffers.txt): 1,210 hold buffers, 473 between
  clock branches (at most 322 asked) and 278 for scan (81 within a leaf, 146
  between leaves, 51 at the ports).
- check-stage (stage_report.txt): lowest internal stage 67.9% of the period
  (617.6 ps, stage 14 to 15); the highest 814.3 ps, stage 15 to 16, which
  ends at the gain copies.
- check-slvt: 4.78% SLVT. check-macro-activity (macro_activity.txt): 0 of 8
  macro clock pins pulse beyond their enable. report-scan-enable
  (scan_enable_slow.txt): ``scan_en`` reaches the SE pins 35.4 to 1,236.4 ps
  after its port at SS.
- views and check-views: every model arc of both modes at SS, TT and FF
  matches the block's own timing. compare-releases (compare_releases.txt, on
  r19's identical models, against release 1.2's models rebuilt at ee32158): no
  port or arc added or lost; the largest changes at SS are +53.4 ps on the
  setup of ``pix_in_sof``, +49.3 ps on ``pix_out_de``'s clock to output,
  -51.5 ps on the setup of ``ring_in_data[10]`` and +92.6 ps on
  ``scan_out[3]``'s clock to output.
- check-scan, check-xcheck, check-xcheck-netlist, proofs: pass.

Not run, or left open
---------------------

- Hold buffers between clock branches: 473 against at most 322, and the scan
  share of the hold buffers, 278 of 1,210 against release 1.0's 123 of
  1,728 (``tb/pending``), both release 1.1 targets that releases 1.1 and 1.2
  also missed (506 and 311 of 1,270).
- The bench run ``test=load_at_sof`` accepts two outcomes for the SOF 4 edges
  before the load command and for the SOF on its edge, where the
  specification's swap timing leaves the run one or two cycles either way; the
  mended RTL skips the first and counts and swaps the second.
- With SOF and EOL gated at stage 1, the DE terms that the histogram, the swap
  decision and the commit flag AND with them are redundant, so mutants there
  cannot be seen at the ports.
- The one surviving control mutant is release 1.1's (the reset term of an
  update slice's data gate), covered by the formal proof in ``make proofs``.
- DRC windows: sixteen more draws on r20 (``signoff run signoff/gce.toml --only
  drc --seed 2`` to ``17``, each in its own folder, in r20's clone) passed.
  With the run's own draw they cover 145 of the die's 167 windows
  (drc_windows.txt, ``make drc-windows``); 22 over and beside the macros and
  on the north edge were never drawn, and the last two draws added none.
