r3: macro grid and scan chain ends
==================================

This run repeats r2 from the floorplan, with a denser grid over the macros and a stricter rule for the end of
each scan chain. Synthesis was reused. The ring guide now staggers its rows, so the held cells no longer line up
in columns.

.. image:: placement.png

Macro grid
----------

Each macro has its own M5 straps at 1.08 um, M6 straps at 2.7 um and M7 straps at 2.7 um, with via arrays from its
M4 supply pins up to the wide M8 straps of the macro row (flow/pdn.tcl). The drop of the macros alone, with the
logic at leakage, is now within the specification's 3%::

   pass  VDD worst drop 12.64 mV (1.81% of 0.70 V, limit 3.0%) at hist.slice\[1\].bank.ram.macro (35.6080, 96.4320)
   pass  VSS worst drop 17.92 mV (2.56% of 0.70 V, limit 3.0%) at hist.slice\[0\].bank.ram.macro (6.3400, 96.0480)

.. list-table::
   :header-rows: 1

   * - Worst static drop, typical corner
     - r2
     - r3
   * - Macros at 3 mW, logic at leakage, VDD / VSS
     - 3.81% / 4.64%
     - 1.81% / 2.56%
   * - Default activity, macro row, VDD / VSS
     - 4.30% / 5.67%
     - 2.30% / 3.67%
   * - Default activity, whole block, VDD / VSS
     - 23.39% / 27.25%
     - 21.49% / 24.96%

With the default activity the block draws 158 mW, of which 18 mW are the macros. The logic's share puts the
macro row's VSS at 3.67% and the south-east corner of the pixel path at 25%. That corner lies 30 um below the
nearest bump row, and its current reaches the M8 and M9 mesh only through M7 straps every 21.6 um. The figure
rests on the default activity (0.1 at the inputs, propagated), not on the workload, and is not judged further
here. A trial on a copy of this database, with M7 straps every 5.4 um over the whole core, lowered the worst drop
by about one point only, so the spread of the current from the bumps over M8 and M9, not the lower grid, limits
the pixel path. The feed points are in signoff/gce.toml, so signoff's ir check uses the same bumps.

The grid over the macros takes tracks on M5 to M7 there. The global placer's routing estimate rose from 2.81
(r2) to 14.09, with 12.4% of the tiles over capacity against 11.8%. Global routing has not been run yet.

Scan chain ends
---------------

A chain now ends on a flop that synthesis names for a synchronous set or clear and whose D pin has a reset tree
output within three gates, and never on a synchronizer's first stage. The stitched netlist, written from the
placed database, passes both runs::

   XCHECK 3017 clk_pix and 269 clk_ring samples, no unknown control output
   xcheck: PASS
   6884 of 6884 scan flops on the chains
   scan shift: PASS

Only 737 of the 6,884 flops qualify, so the moved end flop can lie some distance from its neighbour in the walk.
Shift timing is at 100 MHz and is not at risk.

Timing
------

Setup at the slow corner with ideal clocks is -85.5 ps (TNS -7,393 ps). The ten worst clk_pix endpoints are
listed below by the stage that launches and the stage that captures (stage 0 marks the active coefficient copies).

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - From
     - To
     - Cells
     - Largest fanout
     - Distance (um)
   * - -85.5
     - coefficient[59] (0)
     - u_matrix.product_s2[1][27] (2)
     - 28
     - 8
     - 29
   * - -81.9
     - coefficient[59] (0)
     - u_matrix.product_s2[1][26] (2)
     - 28
     - 8
     - 27
   * - -81.1
     - coefficient[59] (0)
     - u_matrix.product_s2[1][25] (2)
     - 28
     - 8
     - 27
   * - -79.2
     - u_max_recip.reciprocal[9] (5)
     - u_hue.ratio_s6[10] (6)
     - 26
     - 10
     - 20
   * - -73.9
     - coefficient[59] (0)
     - u_matrix.product_s2[1][24] (2)
     - 27
     - 8
     - 28
   * - -69.8
     - u_gain gain_copy[2] (13)
     - u_gain.mix_product_s14[0][86] (14)
     - 28
     - 15
     - 30
   * - -67.7
     - u_max_recip.reciprocal[9] (5)
     - u_hue.ratio_s6[13] (6)
     - 26
     - 10
     - 21
   * - -66.2
     - u_compress.boundary_s11[4] (11)
     - u_gain.boundary_product_s12[27] (12)
     - 28
     - 8
     - 5
   * - -65.0
     - coefficient[47] (0)
     - u_matrix.product_s2[1][41] (2)
     - 29
     - 7
     - 56
   * - -64.9
     - coefficient[8] (0)
     - u_matrix.product_s2[0][41] (2)
     - 30
     - 15
     - 19

Every one of them is a 12-bit multiply of 26 to 30 cells, so logic depth is the main cause, and no net on them
drives more than 15 pins. Placement adds to the coefficient paths. The active coefficient copies are pulled
towards the configuration logic at the south centre (coefficient[47] sits at x = 80 um, 56 um from its product),
and the worst one spends 137 ps from the clock edge to the first gate of its multiplier, where a flop beside its
load would take about 60 ps::

   0.0    0.0 ^ pixel_path.coefficient[59]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  102.7  97.2   97.2 ^ pixel_path.coefficient[59]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   31.4  40.0  137.2 ^ place16425/Y (BUFx6f_ASAP7_75t_L)

Guiding the coefficient copies to the matrix near the west edge (Pinhel-GCE specification, Placement) is the
next placement change. Hold at the fast corner is -12.2 ps on 103 endpoints before any tree or repair, for
information.

Not checked
-----------

Global and detailed routing, the clock tree, and the drop under the workload's activity were not run. The early
sign-off run on the globally placed database gave SIGNOFF PARTIAL with lock, placement, constrained, sdc and
exceptions passing.
