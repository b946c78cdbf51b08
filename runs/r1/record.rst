r1: first placement on the 178.20 x 111.51 um outline
======================================================

The first run took the netlist of commit 17a65e7 through global placement (3_3) on an outline of 178.20 x 111.51 um,
sized for 53% from an area estimate. Synthesis gave 50,080 cells, and the scan swap and stitch put all 6,884 flops
on 16 chains.

.. image:: placement.png

Findings
--------

The design needs more room than the estimate gave. The floorplan check reported::

   FAIL  utilization 55.55% of the L-shaped core (7538 um2 cells, 1685 um2 macros, 16604 um2), target 53% within 1.5 points

The outline was therefore scaled in both directions to 182.52 x 114.21 um, which keeps the 1.6:1 aspect and the
notch proportions and gives about 52.9%.

The ring node, the staging registers and the clk_ring reset tree (red in the picture) were placed west of the
centre, next to the coefficient copies and the pixel-domain configuration logic, and far from their pins at the
south centre. Nothing in the flow held them there.

The four-state netlist run found scan_out unknown after reset with scan_en low. Every chain ended on the last
flop of its walk, which was a data register without a reset behind a clock gate. The check lines, measured again
with the stricter floorplan check of r2, were::

   FAIL  chain 0 ends on a flop with a synchronous reset, so scan_out is known after reset
   ...
   check_floorplan: 16 failures

No static IR drop figure was taken on this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r1
   * - Setup WNS / TNS, slow corner, ideal clocks
     - -74.7 ps / -7,155 ps
   * - Hold WNS / TNS, fast corner
     - -12.1 ps / -688 ps
   * - Cell and macro area
     - 7,538 + 1,685 um2
   * - Global placement overflow
     - 0.099, routing estimate 4.77 (7,264 tiles)

The flow's own 3_3 metrics read -53.6 ps and -4,491 ps. They are written before the scan stitch hook runs, so
they leave out the chain wiring on every flop output. The figures above come from the stitched database.
