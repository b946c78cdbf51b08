Run r8: scan ports in the flow, r6's M5 pitch, one clean-checkout build
=========================================================================

Run r8 is the first run built by ``make signoff`` from a clean clone of the
repository, at commit 42cc070, with NUM_CORES pinned at 12 in flow/config.mk.
The RTL is unchanged since 5829e28. It was made with::

   git clone <repository> clean-r8 && cd clean-r8 && mkdir build && make signoff

Against r7 it carries three changes, each aimed at a miss of r6 or r7.

Scan ports
----------

r6 missed hold in the shift mode by 77.2 ps at SS from each ``scan_in`` to the
first flop of its chain, and its 32 scan ports had no buffer. Both came from
the order of the flow. The ports are buffered at the start of global placement,
while the scan ports are still open or tied, and the chains are stitched after
it. The functional constraints cut the scan ports, so no repair saw their hold.

flow/scan_stitch.tcl now puts a BUFx2 beside each scan port when it stitches
the chains. The functional constraints cut only the setup of the scan ports
and keep their hold, which with zero delay at the mean clock arrival is the
shift mode's requirement at the same ports. The scan flop's SI hold check does
not depend on ``scan_en`` in the kit's Liberty, so the flow's hold repair after
the tree and at global routing sees these paths. After the tree, 46 hold
buffers sit on 14 ``scan_in`` paths (``make check-hold-causes``).

Detailed routing of r7
----------------------

r7 stopped with 10 violations after ten iterations and four hours. Its report
after the sixth iteration holds 184 violations, and every one lies in a window
of x = 90 to 126 um and y = 42 to 56 um, just south of the notch. Most are
spacing and short markers on M2 to M4 (40 on M2, 77 on M3, 39 on M4, 14 on M5,
7 on V4), between the table's nets and the clock nets of its sector gates::

   violation type: Short
     srcs: net:clknet_1_0__leaf_pixel_path.u_table.g_sector\[9\].boundary_clock net:clknet_1_0__leaf_pixel_path.u_table.g_sector\[5\].knee_clock
     bbox = (101.1960, 48.8590) - (101.2140, 48.9740) on Layer M3
   violation type: Short
     srcs: net:VDD net:pixel_path.u_table.boundary_bus\[0\]
     bbox = (98.7270, 47.7730) - (98.7300, 47.8070) on Layer M3

The cell density of r8 after the tree in 6 um bins (a scratch openroad session
on 4_cts.odb) shows the same place as the densest of the die. The window holds
0.72 of its area in cells against 0.54 over the die, with bins of 0.93 and 0.96
at x = 108 to 132 um, y = 48 to 54 um. It is mostly the parameter table and its
clock buffers (158 um2 of table cells and 80 um2 of the table's clock buffers
in the window).

r7 had halved the M5 strap pitch to 2.7 um. Each M5 strap reaches the
followpins through a single-cut stack of vias at every rail, and each stack
takes an M3 and an M4 track. In the densest window this left the router too few
tracks, and r6, with the same placement rules and a 5.4 um pitch, routed
clean. The M5 pitch is back at 5.4 um, and the M7, M8 and M9 straps of r7 stay,
since they gave most of r7's lower drop. The density of the table's window is
left as it is for this run.

Power grid feed points
----------------------

The feed points in ``[power]`` of signoff/gce.toml were generated for r6's M9
straps at a 10.8 um pitch, and since r7 the straps lie at 7.2 um, so several
VDD points fell on VSS straps. scripts/ir_drop.tcl generated them again from
r8's placed database (42 VDD and 36 VSS points, commit 8acdd35).

Clock tree and hold buffers
---------------------------

The hold buffers by cause, from ``make check-hold-causes`` on r6's final
database and on r8's database after the tree:

.. list-table::
   :header-rows: 1

   * - Cause
     - r6, final
     - r8, after the tree
   * - scan hop within a branch
     - 101
     - 87
   * - scan hop between branches
     - 3,657
     - 48
   * - scan port
     - 0
     - 46
   * - register to register within a branch
     - 28
     - 6
   * - register to register between branches
     - 1,135
     - 798
   * - input port to register
     - 196
     - 193
   * - macro pin
     - 512
     - 362
   * - total
     - 5,629
     - 1,540

Stitching by branch (r7) removed nearly every scan hop between branches. The
rest are functional paths between clock branches and the macros' inputs. The
tree builder takes the 100 clock gates as the sinks of one tree and evens their
branches out in whole delay buffers of 20 to 25 ps. A table branch has one or
two buffer levels below its gate and a stage branch three or four, so the
branch medians of clk_pix lie 46 ps apart in the flow's estimate after the
tree (281.7 to 327.6 ps) and 84 ps apart on the routed and extracted r6
(254.9 to 339.1 ps, ``make check-clock-branches``). The gates sit a median of
4 um from the centre of their flops, so their placement is not the cause.

Balancing was tried on r8's placement, with the clock-tree stage run alone in
a scratch folder at two threads. The tree builder's own options
(``-balance_levels``, ``-delay_buffer_derate 0.8``, a wider buffer list) left
the tree unchanged, and smaller sink clusters levelled the gated median with
the ungated one but spread the ungated registers from 307-335 ps to 261-342 ps.
A script that puts BUFx2 chains in front of each early gate after the macro
join (runs/r8/cts_balance_trial.patch) brought the branch medians to 27.1 ps
apart and the hold buffers to 1,199, but 319 of the 341 saved were at the
macro pins, because the macros then clocked 45 to 68 ps ahead of the
registers, against the specification's rule that they join at the median
register arrival. Buffers between branches fell only from 798 to 785. It was
not adopted, and the tree of r8 is the tree of r7.

Register fanout and span
------------------------

The specification asks for copies of a register where placement shows it
reaching distant loads. ``make check-fanout`` now gives each register output's
load count, the half-perimeter span of its loads, their reach through buffers
and its worst setup slack at SS. On the routed r6 (6_final.odb with its SPEF)
the widest outputs are::

   span (um)  reach (um)  slack (ps)  output
     63.5       63.5        590.7     pixel_path.bypass
     51.2       68.2        101.0     g_select[3].select_copy[5]
     48.9       79.7         80.2     g_select[0].select_copy[3]
     48.3       79.6         72.2     g_select[0].select_copy[7]
     47.0       80.2         58.1     g_select[0].select_copy[11]

The worst count is 18 loads against the limit of 24. The sector-select copies
reach furthest and keep 58 to 101 ps of slack, the coefficient registers span
up to 31.7 um with at least 77.9 ps, and the bank swap spans 17.6 um with
694 ps. The tightest outputs (18.1 ps, ``a_magnitude_s4``) span under 6 um,
so further copies would not raise the worst slack, and none were added.

Flow figures
------------

From the flow's logs and metrics of r8 (slow and fast corners loaded, estimated
parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - Hold buffers after the tree / at global routing
     - 1,807 / 598
     - 1,540 / 230
   * - Setup WNS after repair at global routing, flow (ps)
     - +0.07
     - -3.2
   * - Hold WNS at global routing, flow (ps)
     - not recorded
     - +3.6
   * - Cells at global routing (with macros)
     - not recorded
     - 47,919
   * - Global routing overflow
     - 0
     - 0
   * - Detailed routing violations by iteration
     - 20,237, 4,197, 3,604, 863, 364, 184, 105, 38, 10, 10
     - 18,112, 3,732, 3,198, 546, 144, 79, 55, 55

The own checks on r8's global-routing database (``make check-floorplan``, and
``make check-stage check-fanout check-slvt`` with CHECK_DB set to
5_1_grt.odb) pass: utilization 54.05% of the L-shaped core after global
placement (target 53% within 1.5 points), every pin on its side, every scan
flop on a chain, lowest internal stage arrival 660.6 ps (72.7%, stage 14 to
15), worst register fanout 18, SLVT 4.83% of 45,964 cells.

.. image:: cts.png
   :width: 500

r8 after the tree (scripts/layout_picture.py on 4_cts.odb), with the pixel
path in blue, the solver in purple, the histogram slices in orange and the
clock cells in teal. The table's window lies south of the notch, where teal
clock buffers gather. r8 has no routed database, so no final or congestion
picture was drawn.

Detailed routing
----------------

Detailed routing ran at 12 threads. The first six iterations took 26, 40, 36,
35, 21 and 17 minutes, and the count fell faster than in r7 and below r6 from
the fifth iteration on (r6: 463, 252, 126, r8: 546, 144, 79). From the seventh iteration on the
router works only in the tiles that still hold violations, and these lie in one
window, so it ran on one or two threads. The seventh took 44 minutes for 79 to
55, and the eighth 33 minutes for 55 to 55, where r6 went from 31 to 10, 8, 8
and 0. The run was still in its ninth iteration when this was recorded.

The report after the sixth iteration places all 79 in x = 90 to 130 um,
y = 40 to 60 um, the table's window of r7, and 54 of the nets named in them are
the table's sector nets. Removing the 2.7 um M5 pitch lowered the count at
every iteration, but the table's window still sets the time to converge.

The table's sector registers, read muxes and the clock buffers of its 64
gated branches fill that window to 0.72 of its area after the tree (bins of
0.93 to 0.96), and the die averages 0.54. After placement the same window is at
0.55, so the tree's buffers and the hold buffers make most of the difference.

A density guide was tried on r8's placement in a scratch folder, from
3_2_place_iop.odb through the tree at eight threads. Global placement ran with
``create_blockage -region {90 40 130 60} -max_density 45`` in a
PRE_GLOBAL_PLACE_TCL hook, and the blockage was destroyed before resizing,
because detailed placement otherwise flags the taps inside it (DPL-0004,
DPL-0033). The global placer charged the blockage as 438 um2 of fixed area and
emptied the window (0.24 after placement, 0.26 after the tree), but the table
moved about 10 um south and packed as tightly there::

   densest 6 um bins after the tree        r8           guide trial
   x 108-114, y 48-54                      0.96         -
   x 96-102,  y 30-36                      -            0.91
   x 108-114, y 30-36                      -            0.89
   hold buffers after the tree             1,540        1,588
   setup WNS after repair, flow (ps)       +0.164       +0.067

A fixed window moves the table rather than spreading it, so the guide was not
adopted. The density comes from the table's own cells and its clock buffers
wherever it lands, and the next change to try is to spread those cells
(padding of the table's instances in global and detailed placement), judged
by the same density map after the tree and by the router's first iterations.

Clock buffers
-------------

The tree builder's log of r8 shows that it characterized one buffer and built
every tree from it::

   [INFO CTS-0052] The following clock buffers will be used for CTS:
                       BUFx24_ASAP7_75t_L
   [INFO CTS-0097] Characterization used 1 buffer(s) types.

The 64 gated branches of the table hold 12 to 36 flops each and still got 224
BUFx24, which is part of the table's density. The clock-tree stage was run
again on r8's placement in a scratch folder at eight threads with
``CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L``
and compared with r8's own stage. Clock power and buffer area come from a
scratch openroad session on each 4_cts.odb (TT, the flow's default activity,
clock wires on M5, placement parasitics), the arrivals from ``make
check-clock-branches`` and the TT clock report (scripts/clock_report.tcl):

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - r8 (BUFx24)
     - x4, x8, x12
   * - Clock buffers (count, area)
     - 1,320, 452 um2
     - 1,573, 268 um2
   * - Clock network power, default activity, TT
     - 13.2 mW
     - 8.7 mW
   * - Hold buffers
     - 1,540
     - 1,311
   * - Setup repair, final WNS column of the flow's table
     - 0.164
     - 0.315
   * - clk_pix registers at TT, min / median / max (ps)
     - 215.6 / 246.6 / 299.1
     - 206.5 / 231.7 / 281.7
   * - Spread of clk_pix branch medians, check loader (ps)
     - 66.4
     - 54.0
   * - Worst clock slew at a sink, TT (ps, limit 60)
     - 35.2
     - 40.4
   * - Table window density, densest 6 um bin
     - 0.72, 0.96
     - 0.64, 0.81

One macro's join came out 48.6 ps ahead of the median register (r8: 37.4 ps at
worst). The buffer list is in flow/config.mk for the next run. It was judged
after the tree only, and r8 itself was built without it.
