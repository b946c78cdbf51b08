Run r11: slew margin in every repair
====================================

Run r11 is built by ``make signoff`` from a clean clone of the repository at
commit db87887, with NUM_CORES pinned at 12 and build/ an empty folder inside
the clone. Against r10 it carries one change: every repair aims 20% under the
slew limit (``SLEW_MARGIN = 20``). r10's only open item was the output of the
sector-select copy ``pixel_path.u_hue.g_select[1].select_copy[6]``, which
extraction made 350 ps at SS against the limit of 320 ps after repair had
estimated it at 318 ps (runs/r10/record.rst).

The margin acts from the repair after global placement onwards, so r11's
placement, tree and routing all differ from r10's.

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - r10
     - r11
   * - Slew repair after placement, nets buffered (besides the ``scan_en`` tree's 3 nets and 105 buffers in both)
     - 0
     - 7 (14 buffers)
   * - Hold buffers after the tree / at global routing
     - 1,311 / 101
     - 1,667 / 101
   * - Setup WNS at the end of repair at global routing (ps)
     - +0.44
     - +0.05
   * - Global routing overflow
     - 0
     - 0
   * - Detailed routing violations by iteration
     - 14,848, 2,017, 1,527, 47, 1, 1, 0
     - 14,779, 2,106, 1,489, 39, 4, 3, 3, 0
   * - Detailed routing time at 12 threads
     - 23 min
     - 25 min

Sign-off
--------

The ``make signoff`` of r11 ended::

   SIGNOFF FAIL gce (not signed off): 26 passed; failed: clocks; open: electrical; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults

The sector-select net passes at every corner. Two other items fail, and
neither had failed in r10.

Max slew at SS (electrical), four pins over 320 ps, all on the ``scan_en``
tree::

   pixel_path.g_stage_gate[2].u_gate.icg/SE    0.320000    0.333091   -0.013091 (VIOLATED)
   pixel_path.g_stage_gate[3].u_gate.icg/SE    0.320000    0.329046   -0.009046 (VIOLATED)
   pixel_path.g_stage_gate[4].u_gate.icg/SE    0.320000    0.324739   -0.004739 (VIOLATED)
   pixel_path.g_stage_gate[5].u_gate.icg/SE    0.320000    0.323459   -0.003459 (VIOLATED)

The electrical check was printed as open only because signoff/pending still
held a row for that check, written for r10's sector-select net. The items that
fail in r11 are not the ones that row describes.

Clock slew at TT (clocks), one register over the 60 ps limit::

   fail slew/func/TT 111.86 ps (at most 60), pix_reset_tree.rst[12]$_DFF_P_/CLK; 1 of 6327 pins over

The project's clock report (``make check-clocks`` at TT) failed on the same
pin with 111.9 ps.

Causes
------

The clock sink. The tree builder hung two registers straight on level-2 nets
of the ``clk_pix`` register tree: ``pix_reset_tree.rst[12]`` on
``clknet_2_0_0_clk_pix_regs``, 62 um from that net's BUFx12, and
``pixel_path.eol[18]`` on ``clknet_2_2_0_clk_pix_regs``, 71 um from its
driver. In the flow's 3_place.odb both hang on ``clk_pix`` like every other
register, so the builder made this choice. Every other register on an upper
net of the tree lies within 7 um of its driver in r10 and r11. The slower
slew of the first reached 112 ps at TT. ``pixel_path.eol[18]`` drives
``pix_out_eol``, so its clock also counts in the port register skew, which
was 31.1 ps at SS in the functional mode (set by ``pixel_path.eol[1]``, late)
against 15.2 ps in r10.

The ``scan_en`` tree. flow/scan_enable.tcl lifts the functional
constraints' case analysis on ``scan_en`` for one repair after placement,
which builds the tree, and sets it again. No later repair sees the tree,
because repair skips a net under case analysis, while signoff holds the SE
pins to the slew limit in both modes. In r11 the net ``net3724``, driven by a
wire-repair buffer, carries 74 SE pins across the south of the die. On r11's
5_1_grt.odb with the case lifted, the global-routing estimate at
``pixel_path.g_stage_gate[2].u_gate.icg/SE`` is 310.0 ps, over the 256 ps at
which the 20% margin acts, and a repair there buffered five nets.

Setup. r11 met setup by 3.8 ps at SS (``solver.returned[4]`` to
``solver.sample_pair[32]``), after its repair at global routing had stopped at
+0.05 ps. That margin is too thin for the next run.

Fixes
-----

Three changes to the flow follow (commits c31e4bf and d52ceb0):

* flow/post_cts.tcl moves a register that hangs more than 20 um
  (``GCE_STRAY_SINK_DISTANCE``) from the driver of an upper net of the
  ``clk_pix`` or ``clk_ring`` tree to the nearest leaf net, before the macros
  are joined and timing is repaired. On r11's 3_place.odb (a trial with four
  threads) it moved exactly the two registers above, to leaf nets whose
  drivers lie 26.5 and 17.2 um from them.
* flow/pre_global_route.tcl lifts the case analysis on ``scan_en`` for the
  repairs of global routing, and flow/post_global_route.tcl sets it again
  before the stage writes its constraints. ``scan_en`` has no input delay, so
  no path from it is timed meanwhile. In the same trial the repair at global
  routing found 12 slew violations where r11's had found 6, the estimate at
  ``pixel_path.g_stage_gate[2].u_gate.icg/SE`` fell from 310.0 to 131.2 ps,
  and the stage's written constraints hold ``scan_en`` at 0 again.
* The repairs after the tree and at global routing aim 10 ps over the setup
  bar (``GCE_SETUP_MARGIN``). The placement repairs keep no margin, so the
  placement of the next run is r11's.

Own checks
----------

From r11's ``make signoff``, on 6_final.odb with its SPEF: the clock report
failed at TT as above and passed at SS and FF; the lowest internal stage
arrival is 661.9 ps (72.8%, stage 14 to 15); at most 18 register loads; SLVT
4.84%. Every other own check of that ``make signoff`` passed: the scan shift
simulation, the four-state runs on RTL and netlist, the floorplan check, the
views and their comparison in both modes at SS, TT and FF, the proof, and
``checks-bad``. The target ended with ``failed:signoff check-clocks``.

Kept from r11: its layout picture (final.png, scripts/layout_picture.py on
6_final.odb) and signoff_excerpts.txt, the failing lines of signoff's slew and
clock reports and the worst setup path's slack. Its views were written but
are not handed over, since the run is superseded.

.. image:: final.png
