Run r14: leaf-level clock tree, stopped after global routing
============================================================

Run r14 is the first build of release 1.1's RTL, in which each histogram macro's
``rclk`` and ``wclk`` have their own clock gate, with the leaf-level ``clk_pix``
tree. It was built by ``make signoff`` in a clean clone at commit c3a2adc with
NUM_CORES 12. The tree step was stopped once and run again at commit 7bb211f,
which changed only how the macros are joined, and the run was stopped for good
in detailed routing, because its macro clocks were late and one macro's
``wclk`` led its ``rclk``. Run r15 carries the fix.

.. image:: cts.png

The tree database of r14 (scripts/layout_picture.py on 4_1_cts.odb). Clock
cells are green, among them the 483 clones of the clock gates spread through
the pixel path and the solver.

Leaf level and tree
-------------------

Right after global placement the flow formed the leaf level and stitched the
chains along it::

   [INFO FLW-0966] clk_pix leaf level: 100 gates with 483 clones, 40 leaf buffers, 8 macro gates
   [INFO FLW-0922] 16 scan chains stitched, 5997 clk_pix flops on 623 branches and 330 clk_ring flops
   [INFO FLW-0960] 8 macro clock gates taken off clk_pix for the tree
   [INFO FLW-0964] 623 leaf nets of clk_pix left to their drivers
   [INFO CTS-0037] Total number of delay buffers: 3
   [INFO FLW-0965] 386 leaf drivers resized, median register arrival 253.3 ps

The three delay buffers are on ``clk_ring``, whose tree is built as in r13. The
``clk_pix`` tree has none, against the five BUFx8 at the root of r13's register
tree.

.. list-table::
   :header-rows: 1

   * - Figure (after the tree and its repair, SS, parasitics estimated from placement)
     - r14
   * - ``clk_pix`` register arrival, min / median / max
     - 233.0 / 253.3 / 263.8 ps, 30.8 ps of skew
   * - Clock gates (both clocks), tree buffers, delay buffers on ``clk_pix``
     - 612, 171, 0
   * - Hold buffers after the tree / at global routing
     - 1,429 / 23 (r13: 1,637 / 91)
   * - Global routing overflow
     - 0

The leaf level was judged before the run on r13's placed database, where the
trial without resizing gave 229.8 to 268.9 ps and with resizing 229.0 to
257.7 ps. Leaves limited by count and span alone (at most 24 registers within
36 um) had given 222.9 to 266.9 ps, with many leaves of one to three registers
that no size could slow down.

Macro join
----------

Each macro's two gates (ICGx5) shared a BUFx4 beside them, and the buffer was
joined to a tree net aimed 20 ps ahead of the median. The first pass tried the
twelve nearest nets, all at the leaf level, and the second (7bb211f) ranked the
nets within 40 um by their expected arrival, with the same result::

   [INFO FLW-0962] hist.slice\[3\].bank.ram.macro clocked at 309.7 ps from clknet_leaf_17_clk_pix at 16.0 um, target 233.3 ps, median register 253.3 ps
   [INFO FLW-0962] hist.slice\[0\].bank.ram.macro clocked at 314.3 ps from clknet_leaf_14_clk_pix at 21.5 um, target 233.3 ps, median register 253.3 ps

A session on r14's tree database gave the cause. The buffer added 42 ps and the
gate with the 25 fF pin 53 ps, so a leaf-level net (195 to 210 ps) could not
reach the target, and the nets of the level above (about 151 ps) lie 55 to
65 um from the macro row, outside the search. After legalization
``hist.slice[2]``'s ``wclk`` arrived at 310.1 ps and its ``rclk`` at 310.3 ps,
so the order of two equal gates was left to the placement.

.. list-table::
   :header-rows: 1

   * - Write gate, with the read gate ICGx5 (``hist.slice[1]``, SS)
     - ``wclk`` less ``rclk``
     - ``wclk`` slew
   * - ICGx4
     - +3.9 ps
     - 63.2 ps
   * - ICGx5
     - +0.1 ps
     - 52.9 ps
   * - ICGx5p33DC, read gate ICGx6p67DC
     - +4.3 ps
     - 48.0 ps

The fix (ac1bd32) joins the two gates to a tree net directly, ranks every net
within 70 um by expected arrival, joins the macros before the leaf drivers are
resized so that the resizing absorbs the added load, and makes the read gate an
ICGx6p67DC and the write gate an ICGx5p33DC. Both have the same clock pin load,
and the weaker write gate delays ``wclk`` by about 4 ps. On r14's tree database
this put ``rclk`` at 225 to 232 ps against a median of 257 ps, with 40 to 50 ps
of slew at SS at the macro pins. The target moved to 30 ps ahead of the median,
which those nets reach.

Not run
-------

Detailed routing was stopped in its first iteration, so r14 has no routed
figures, no sign-off and no own-check reports.
