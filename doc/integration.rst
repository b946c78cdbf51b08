Pinhel-GCE integration
======================

The gamut compression engine is delivered as one flat hardened block, ``gce``,
in the ASAP7 kit. It takes one 36-bit pixel in each cycle of ``clk_pix``
(909 ps) and is configured over a 16-bit register ring on ``clk_ring`` (10 ns),
which is asynchronous to ``clk_pix``. Its function is given in the Pinhel-GCE
specification, and its ports, registers and ring protocol in the Pinhel-GCE
interface. This document gives what the SoC needs in order to place, supply,
clock, reset, time and test the block.

This is release 1.1. Against release 1.0 it clocks each histogram macro only
in the cycles that read or write it, through a clock gate on each of the
macro's ``rclk`` and ``wclk``, and it builds the ``clk_pix`` tree without the
chain of delay buffers that release 1.0 had at its root. Release 1.1 replaces
release 1.0 unchanged in its pins and outline only. Its supply straps, function
and pixel latency are also unchanged, but its clock latency, timing models and
power are not. The block's mean ``clk_pix`` arrival is 29 to 52 ps earlier than
in release 1.0 (run r16 against run r13), and the SoC must balance its clock
tree to the new figures (see Clocks). The power on the sign-off workload falls
from 46.89 mW (run r13) to 25.97 mW (run r16, see Power and drop).

Release 1.2 adds bit 13 of ``STATUS``, ``frame_skipped`` (interface,
Registers), and changes nothing else at the block's pins: the register map
gains that bit, and a read of ``STATUS`` returns it. It is made as an ECO on
release 1.1's routed layout, so outline, pins, supply straps and the placement
of every release 1.1 cell stay as they are, and 33 cells are added. Release
1.2 is signed off by run r18 (commit ee32158, ``make signoff`` from a clean
clone: SIGNOFF PASS for ``gce`` with 28 checks passed and for ``gce_eco`` with
29, every own check passed on both). An SoC floorplan and grid made for
release 1.1 take release 1.2 unchanged; its timing is taken from release 1.2's
models. In run r18 the ``clk_pix`` register skew, the mean clock arrivals and
the macro clock pins moved by at most 0.6 ps against release 1.1, and the
model arcs moved as in the table below (runs/r18/compare_releases.txt,
scripts/views/compare_releases.py, both modes at each corner; every shift mode
arc moved as its func mode arc, within 0.002 ps).

.. table:: Largest change of the model arcs, release 1.1 (run r16, rebuilt in r18) to 1.2 (run r18), func mode (ps)

   ===========================  ====================  ======  ======  ======  ====================
   Ports                        Arc                   SS      TT      FF      Largest at
   ===========================  ====================  ======  ======  ======  ====================
   ``clk_pix``                  clock tree            +0.2    +0.2    +0.2
   ``clk_ring``                 clock tree            +0.7    +0.7    +0.7
   ``pix_in_*``                 setup                 +1.4    +0.8    +0.4    ``pix_in_de``
   ``pix_in_*``                 hold                  -1.1    -0.6    -0.3    ``pix_in_de``
   ``pix_out_*``                clock to output       +0.3    +0.2    +0.2    ``pix_out_eol``
   ``ring_in_*``                setup                 +12.4   +8.2    +6.1    ``ring_in_valid``
   ``ring_in_*``                hold                  +3.6    +2.6    +2.0    ``ring_in_data[5]``
   ``ring_out_*``               clock to output       +5.2    +3.6    +2.7    ``ring_out_data[0]``
   ``rst_pix_n``                setup                 -2.5    -1.4    -1.1
   ``scan_in[*]``, ``clk_pix``  hold                  +1.3    +0.9    +0.6    ``scan_in[7]``
   ``scan_out[*]``              clock to output       -2.7    -1.7    -1.1    ``scan_out[6]``
   ===========================  ====================  ======  ======  ======  ====================

The ``ring_in_valid`` setup grows because that port now also feeds bit 13's
read path. The block keeps 5.5 ns of the 10 ns period for the ring inputs
(the SoC has the other 4.5 ns, see Ports and timing budgets), and release 1.1
had 4,924.8 ps of setup slack at SS on them. The other changes come from the
nets that the ECO routed again near its cells.

The figures in the sections below are release 1.1's. Release 1.2's main
sign-off figures in run r18, with release 1.1's in parentheses, are setup
+25.3 ps at SS (+25.2), hold +13.7 ps at TT
(+15.7) and +6.1 ps at FF (+8.0, now on the new scan hop from
``hist.frame_skipped`` into ``hist.line[7]``), 25.98 mW on the workload
(25.97), ``clk_pix`` register skew 32.8 ps (33.0), mean ``clk_pix`` arrival
221.9 / 162.3 / 128.4 ps at SS / TT / FF (221.5 / 162.0 / 128.2), port register
skew 15.1 ps (16.1) and 45,175 placed cells (45,142). runs/r18/record.rst
gives the rest of release 1.2's figures.

The figures below come from run r16, the release run of 1.1, and are read
from its final database, its sign-off reports and the project's own reports on
it. Each figure names its run. Figures of run r13, the release run of 1.0
(commit 0429ef0), are given only where the SoC must compare the two releases. Run
r16 is signed off. Its verdict is SIGNOFF PASS from ``make signoff`` in a clean
clone, with 28 checks passed and lock, frozen, antenna, rebuilt, levels and
faults not applicable, and the project's own checks in ``make signoff`` passed.
Figures that rest on the typical-only model of the SRAM macro are marked as
estimates.

Run r16 was built by ``make signoff`` from a clean clone at commit a444a27.
The clone was moved to commit ec0b373 about two minutes after its sign-off had
started, before the record check and the project's own checks ran. The changes
between the two touch only documents, runs/, runs/signoff.csv, two of the
project's own checks and two report scripts, and add a second sign-off
configuration, so no flow input changed. The project's own reports and the
views of run r16 were made at ec0b373, and the views' manifest names that
commit. Its record is runs/r16/record.rst.

The flow at a444a27 repairs slew at global routing 35% under the limit. In run
r16 max slew passes in both modes at every corner, with its worst pin at
258.9 ps at SS, 242.1 ps at TT and 244.7 ps at FF against 320 ps (sign-off).

Outline
-------

The die is a 1.6:1 rectangle of 161.892 x 101.25 um with its north-east corner
(53.946 x 40.5 um) notched out for the compositor's overlay FIFO macros. The L
shape covers 14,206.8 um2, and the outline is frozen with the RTL.

=========================  ========  ========
Corner, counter-clockwise  x (um)    y (um)
=========================  ========  ========
south-west                 0         0
south-east                 161.892   0
east edge at the notch     161.892   60.75
inner corner of the notch  107.946   60.75
north edge at the notch    107.946   101.25
north-west                 0         101.25
=========================  ========  ========

The block must be placed with its origin on the SoC's site and row grid,
since its width is a whole number of 0.054 um placement sites and its height a
whole number of 0.27 um rows. Its rows start 1.08 um inside the die on each edge. No
cell, wire or strap of the block lies in the notch (run r16, routed), and the
SoC can place its cells and route its wires there on all layers.

Layers and pins
---------------

Signals are routed on M2 to M7, and M1 is used inside the cells. In run r16 the
routed signal wire is 241 mm long, of which 0.24 mm is on M7. M8 and M9 carry
only the supply straps. The SoC must keep its cells and wires out of the L
shape on M1 to M7 and may route over the block on M8 and M9 between the
straps. No pin is placed on the north edge or on either edge of the notch.

Signal pins lie on the die edge. They are 0.4 um long and 0.024 um wide, on M4
on the west and east edges and on M5 on the south edge. Each scan port has a
``BUFx2_ASAP7_75t_L`` inside the core beside its pin.

.. list-table:: Pin placement, run r16
   :header-rows: 1
   :widths: 38 14 8 40

   * - Ports
     - Edge
     - Layer
     - Position
   * - ``pix_in_rgb[0]`` to ``[35]``, ``pix_in_de``, ``pix_in_sof``,
       ``pix_in_eol``
     - west
     - M4
     - in this order from y = 56.748 um down to y = 3.996 um, about
       1.39 um apart (35 steps of 1.392 um and three of 1.344 um, since each
       pin is set on the 0.048 um track grid)
   * - ``pix_out_rgb[0]`` to ``[35]``, ``pix_out_de``, ``pix_out_sof``,
       ``pix_out_eol``
     - east, below the notch
     - M4
     - at the same heights as the inputs
   * - ``ring_in_data[0]`` to ``[15]``, ``ring_in_valid``, ``rst_ring_n``,
       ``clk_ring``, ``clk_pix``, ``rst_pix_n``, ``scan_en``,
       ``ring_out_valid``, ``ring_out_data[0]`` to ``[15]``, ``scan_in[15]``,
       ``scan_out[15]``
     - south, centre
     - M5
     - in this order from x = 72.06 um to x = 91.26 um, 0.48 um apart, with
       ``clk_ring`` at 80.70 um and ``clk_pix`` at 81.18 um
   * - ``scan_in[0]`` to ``[14]``, ``scan_out[0]`` to ``[14]``
     - south
     - M5
     - one pair under the flops of each chain, from x = 4.908 um to
       x = 156.972 um

Supply
------

The grid has followpins on M1 and M2, M5 and M6 straps at a 5.4 um pitch, M7
straps at 10.8 um, and a mesh of 2.0 um M8 and M9 straps at a 7.2 um pitch for
each rail (Pinhel-GCE specification, Power grid). The M8 and M9 straps are the
VDD and VSS pins of the abstract. The M9 straps run north to south. M9 is the
top routing metal of the block, and above it the kit's technology LEF has only
the V9 cut layer and the Pad layer, so the SoC connects its grid to the M9
straps through V9, from its own Pad-layer wiring or bumps.

===========  ======  ======================  ===================
Rail         Straps  x of the centres (um)   y extent (um)
===========  ======  ======================  ===================
VSS          14      2.08 to 95.68           1.071 to 100.179
VDD          14      5.68 to 99.28           1.071 to 100.179
VDD          7       106.48 to 149.68        1.071 to 59.75
VSS          6       110.08 to 146.08        1.071 to 59.75
===========  ======  ======================  ===================

These are the M9 straps of run r16. Each is 2.0 um wide, the straps of one rail
are 7.2 um apart, and VSS and VDD alternate every 3.6 um with 1.6 um between
them. No VSS strap lies between x = 95.68 um and 110.08 um. The 13 M8 straps of
each rail run west to east, 2.0 um wide on a 7.2 um pitch that starts again at
the macro row.

The block has no bumps of its own, so its static drop depends on where the SoC
feeds these straps. The IR analysis models the SoC's bumps as 16 um pads on a
50 um pitch for each rail, in rows 50 um apart that hold both rails with VDD and
VSS alternating every 25 um. The upper row lies over the middle of the macro
row. Each M9 strap of a rail whose centre lies under a pad is fed at three
points along the pad. The points stand in the ``[power]`` table of the block's
sign-off configuration, generated from the placed database of run r8, whose
M9 straps are those of run r16.

====  ===============================  ===================
Rail  Bump centres (x, y in um)        M9 straps fed (x, um)
====  ===============================  ===================
VDD   (12.5, 33.328), (12.5, 83.328)   5.68, 12.88, 20.08
VDD   (62.5, 33.328), (62.5, 83.328)   56.08, 63.28, 70.48
VDD   (112.5, 33.328)                  106.48, 113.68
VSS   (37.5, 33.328), (37.5, 83.328)   30.88, 38.08, 45.28
VSS   (87.5, 33.328), (87.5, 83.328)   81.28, 88.48
VSS   (137.5, 33.328)                  131.68, 138.88
====  ===============================  ===================

The points lie at y = 27.995, 33.328 and 38.661 um in the lower row and at
77.995, 83.328 and 88.661 um in the upper row, 42 on VDD and 36 on VSS. The
upper bumps at x = 112.5 um and 137.5 um fall in the notch and are left out.
The SoC must connect VDD and VSS to the straps at least at these points. The
limit of 3% of each rail is shared between the block and the SoC, because
their drops add. The block's drop counts from the feed points down, and the
drop in the SoC's grid and bumps above them must stay within the share that
the block leaves (see Power and drop).

Clocks
------

============  =====================  ============================  ==============
Clock         Period                 Relation                      Uncertainty
============  =====================  ============================  ==============
``clk_pix``   909 ps (1.1 GHz)       asynchronous to ``clk_ring``  27 ps setup,
                                                                   8 ps hold
``clk_ring``  10 ns (100 MHz)        asynchronous to ``clk_pix``   27 ps setup,
                                                                   8 ps hold
============  =====================  ============================  ==============

Both clocks must run at all times, including during reset (Pinhel-GCE
interface, Ports), and both run at 10 ns in the shift mode. The SoC needs no
phase relation between them, because every crossing is synchronized or qualified
inside the block (Pinhel-GCE specification, Resets and crossings). The commit
relies on four ``clk_pix`` periods being shorter than one ``clk_ring`` period,
so ``clk_pix`` must stay above 400 MHz while ``clk_ring`` runs at 100 MHz.

The port budgets count from the mean clock arrival over all registers of each
clock (5,997 ``clk_pix`` and 330 ``clk_ring`` registers in run r16). Each
register enters the mean midway between its early and its late arrival, which
carry the constraints' 5% derates, so the derates cancel to first order and the
mean lies close to the arrival without derate. The skew is the largest distance
of a port register from that mean. The port registers are 151 on ``clk_pix``
and 252 on ``clk_ring`` in the functional mode of run r16, and 179 on
``clk_pix`` in its shift mode, whose 10 ns period gives a limit of 500 ps. The
SoC balances the registers that talk to the block against the mean arrival, so
it treats each clock pin of the block as a sink with the insertion delay below.
The arcs of the timing models count from the block's clock pins and contain
the trees' insertion delay.

.. table:: Mean clock arrival and port register skew, run r16 (ps)

   ===========================  =====  =====  =====  ==================  ==============
   Clock                        SS     TT     FF     Skew at SS, TT, FF  Limit of skew
   ===========================  =====  =====  =====  ==================  ==============
   ``clk_pix``, functional      221.5  162.0  128.2  8.7, 6.2, 5.5       45.5
   ``clk_pix``, shift           221.5  162.0  128.2  9.2, 7.4, 6.3       500
   ``clk_ring``, both modes     156.9  115.0  91.1   16.1, 11.4, 9.0     500
   ===========================  =====  =====  =====  ==================  ==============

Release 1.1 has no delay buffers at the root of its ``clk_pix`` tree, so the
block's ``clk_pix`` latency is shorter than in release 1.0 at every corner
(Pinhel-GCE design review, DR-36). The port budgets of each release count from
its own mean arrival, and every check of the block passes in both, so the
change shows only at the SoC. An SoC whose tree still balances the block's
``clk_pix`` pin to release 1.0 would see ``pix_out_*`` change about 52 ps
earlier at SS, which its hold margin must absorb, and would have that much less
time for ``pix_in_*``. The SoC must therefore balance the pin to the mean
arrival of release 1.1. ``clk_ring`` moves by less than 1 ps.

.. table:: Mean clock arrival of releases 1.0 (run r13) and 1.1 (run r16) (ps)

   ============  ======  ===========  ===========  ======
   Clock         Corner  Release 1.0  Release 1.1  Change
   ============  ======  ===========  ===========  ======
   ``clk_pix``   SS      273.4        221.5        -51.8
   ``clk_pix``   TT      199.5        162.0        -37.4
   ``clk_pix``   FF      157.2        128.2        -29.0
   ``clk_ring``  SS      157.6        156.9        -0.7
   ``clk_ring``  TT      115.5        115.0        -0.5
   ``clk_ring``  FF      91.5         91.1         -0.4
   ============  ======  ===========  ===========  ======

The change is computed from the unrounded means. The timing models carry it in
their port arcs, since the arcs count from the block's clock pins.
runs/r16/views_against_r13.txt sets every port arc of the models of the two
releases side by side in both modes at each corner
(scripts/views/compare_releases.py). Both releases have the same ports and
arcs, and every arc changes by the same amount in both modes, within 0.01 ps.
The table gives the largest change in each group of ports, at the first load of
each table. A setup arc that grows takes time from the SoC's paths into the
block, and a clock to output arc that shrinks brings the block's outputs
earlier at the SoC's registers. On average over their 39 ports at SS the pixel
input setup grows by 38.6 ps and the pixel clock to output shrinks by about
40 ps. The ring arcs move with the placement rather than with the clock, well
within the 5.5 ns that the block keeps for them.

.. table:: Largest change of the model arcs, release 1.0 (run r13) to 1.1 (run r16) (ps)

   ===========================  ====================  ======  ======  ======  ====================
   Ports                        Arc                   SS      TT      FF      Largest at
   ===========================  ====================  ======  ======  ======  ====================
   ``clk_pix``                  clock tree, latest    -96.2   -64.3   -48.6
   ``clk_pix``                  clock tree, earliest  -78.3   -50.3   -35.1
   ``clk_ring``                 clock tree            -2.3    -2.0    -1.7
   ``pix_in_*``                 setup                 +67.0   +48.6   +38.8   ``pix_in_rgb[33]``
   ``pix_in_*``                 hold                  -64.3   -47.3   -38.8   ``pix_in_rgb[33]``
   ``pix_out_*``                clock to output       -70.6   -50.5   -38.6   ``pix_out_rgb[24]``
   ``ring_in_*``                setup                 +48.6   +32.2   +25.7   ``ring_in_valid``
   ``ring_in_*``                hold                  -21.6   -14.3   -9.9    ``ring_in_data[14]``
   ``ring_out_*``               clock to output       +8.9    +6.1    +4.4    ``ring_out_data[3]``
   ``rst_pix_n``                setup                 +49.3   +36.5   +29.5
   ``rst_ring_n``               setup                 +2.7    +1.9    +1.5
   ``scan_in[0]`` to ``[14]``   setup, shift mode     +81.5   +58.3   +43.5   ``scan_in[9]`` at SS
   ``scan_in[0]`` to ``[14]``   hold                  -83.8   -54.5   -40.7   ``scan_in[9]`` at SS
   ``scan_in[15]``              setup, shift mode     +18.5   +13.2   +9.5
   ``scan_in[15]``              hold                  -17.9   -12.5   -9.4
   ``scan_out[0]`` to ``[14]``  clock to output       -140.2  -103.8  -82.5   ``scan_out[3]``
   ``scan_out[15]``             clock to output       +5.9    +4.1    +2.8
   ===========================  ====================  ======  ======  ======  ====================

The trees below were measured by the project's clock report (``make
check-clocks``) on the routed run r16 with extracted parasitics, as late
arrivals of the rising edge with the constraints' 5% derate. Every ``clk_pix``
register hangs on a leaf driver placed among its registers, which is its clock
gate or a clone of it, or a leaf buffer for an ungated register, and the tree
above the leaf drivers has no delay buffers (Pinhel-GCE specification, Clock
trees and scan). At SS the macros' clock pins are clocked between 34.6 and 49.3 ps ahead
of the median register, by design (see SRAM macros), and their arrivals are
estimates because they rest on the macro's typical-only pin load. ``make
check-clock-branches`` gives the insertion delay of each ``clk_pix`` branch,
ungated and behind each clock gate.

.. table:: Clock insertion delay and skew at the sinks, run r16 (ps)

   ==========================================  ======  =====  ======  =====  =====
   Sinks                                       Corner  Min    Median  Max    Skew
   ==========================================  ======  =====  ======  =====  =====
   ``clk_pix``, 5,997 registers                SS      220.3  239.8   255.2  34.9
   ``clk_pix``, 5,997 registers                TT      161.4  174.8   185.7  24.3
   ``clk_pix``, 5,997 registers                FF      127.9  138.1   146.3  18.3
   ``clk_pix``, 8 macro pins (estimate)        SS      190.5  199.2   205.2  14.6
   ``clk_pix``, 8 macro pins (estimate)        TT      141.0  148.2   153.7  12.7
   ``clk_pix``, 8 macro pins (estimate)        FF      113.4  119.8   125.2  11.9
   ``clk_ring``, 330 registers                 SS      150.5  173.4   178.6  28.2
   ``clk_ring``, 330 registers                 TT      110.5  126.4   130.5  19.9
   ``clk_ring``, 330 registers                 FF      87.4   99.6    103.1  15.7
   ==========================================  ======  =====  ======  =====  =====

The worst clock slew at a sink is 50.2 ps at TT (run r16, sign-off, limit
60 ps), at ``pixel_path.u_table.g_sector[1].knee[4]``. At SS the project's
clock report gives a worst sink slew of 75.3 ps on ``clk_pix`` at the same
register and 31.3 ps on ``clk_ring`` (``regs.access_req``) in run r16. The
worst pin of the ``clk_pix`` tree at SS is the clock pin of a macro's read
gate (``hist.slice[0].bank.ram.read_gate.icg/CLK``) at 77.0 ps, on the net of
the BUFx12 that drives the macro's two gates. Sign-off holds the sinks to
60 ps at TT only, and the clock report holds every pin of both trees to the
timer's slew limit at each corner.

Resets
------

``rst_pix_n`` and ``rst_ring_n`` are active low and asynchronous to both clocks.
Each enters a two-flop synchronizer of its clock, and they may be asserted and
released at any time, alone or together, as long as each stays low for at
least its minimum length (Pinhel-GCE interface, Resets).

At power-up both clocks must already run, because they run at all times,
including during reset. Both resets are held low for at least their minimum
lengths, counted in edges of the running clocks, and can then be released in
any order. The first pixel is taken when it is sampled at the 7th ``clk_pix``
edge after ``rst_pix_n`` rises, and the first ring header when it is sampled at
the 7th ``clk_ring`` edge after ``rst_ring_n`` rises. ``COMMIT`` and
``ACCESS_GO`` are refused while ``reset_hold`` is set. It clears no later than
9 ``clk_ring`` cycles after ``rst_pix_n`` rises, and after a ring reset by the
time the ring logic leaves reset. The pixel reset starts a clear of every histogram bin,
which ends by the 134th ``clk_pix`` edge after ``rst_pix_n`` rises. A
histogram access may be started once ``reset_hold`` reads clear, and it waits
until the clear has ended. Table reads are served during the clear, and the
table is written once ``solver_busy`` reads clear (Pinhel-GCE interface,
Indirect access and Requests that meet).

.. list-table:: Reset timing
   :header-rows: 1

   * -
     - ``rst_pix_n``
     - ``rst_ring_n``
   * - minimum low time
     - 24 ``clk_pix`` cycles (21.8 ns)
     - 4 ``clk_ring`` cycles (40 ns)
   * - logic held in reset from, at the latest
     - the 7th ``clk_pix`` edge after the fall
     - the 7th ``clk_ring`` edge after the fall
   * - logic out of reset from, at the latest
     - the 7th ``clk_pix`` edge after the rise
     - the 7th ``clk_ring`` edge after the rise
   * - first transfer accepted
     - a pixel sampled at the 7th ``clk_pix`` edge after the rise
     - a header sampled at the 7th ``clk_ring`` edge after the rise

A pixel reset alone clears the pixel pipeline, holds ``pix_out_de``,
``pix_out_sof`` and ``pix_out_eol`` low and ``pix_out_rgb`` at 0, loads the
identity table and starts a clear of the histogram, which ends by the 134th
``clk_pix`` edge after the rise. It also returns every active configuration
copy to the reset values of the register table. The staging registers keep
what software wrote, so software commits again to bring its configuration
back. The ring keeps forwarding.

A ring reset alone holds ``ring_out_valid`` low and ``ring_out_data`` at 0 and
discards the flits that arrive, and the engines downstream on the ring see no
traffic until it ends. It returns the ring node and every register, the
staging registers included, to its reset value. The pixel path keeps running
with its active configuration, which the staging registers then no longer
match, so software writes them again before its next commit. A commit or
indirect access that a reset meets is dropped or refused with a status bit
(Pinhel-GCE interface, Handshakes across a reset).

Ports and timing budgets
------------------------

The constraints give each port its external delay against the mean clock
arrival of its clock (see Clocks). The block was closed with a ``BUFx2_ASAP7_75t_L`` driving
each data input, a ``BUFx4_ASAP7_75t_L`` driving each clock and 3 fF on each
output. The slacks are sign-off's on run r16, with extracted parasitics and 5%
derates.

.. list-table:: Port budgets, with the worst slacks of run r16
   :header-rows: 1
   :widths: 18 11 15 11 27 18

   * - Ports
     - Clock
     - External delay
     - Left in the block
     - Registers at the port
     - Worst slack, run r16
   * - ``pix_in_*``
     - ``clk_pix``
     - input 364 ps, min 0
     - 545 ps
     - stage 1 of the pixel path. ``pix_in_de`` also enables the clock gates
       of stage 1 and of the coefficient copies
     - setup +125.1 ps at SS (``pix_in_de`` to a clone of the clock gate of
       stage 1), hold +17.2 ps at FF
   * - ``pix_out_*``
     - ``clk_pix``
     - output 409 ps, min 0
     - about 400 ps
     - the output port registers, with no logic after them
     - setup +312.3 ps at SS, hold +44.5 ps at FF
   * - ``ring_in_*``
     - ``clk_ring``
     - input 4.5 ns, min 0
     - 5.5 ns
     - the ring node and the ring-domain registers
     - setup +4,924.8 ps at SS, hold +17.1 ps at FF
   * - ``ring_out_*``
     - ``clk_ring``
     - output 4.5 ns, min 0
     - 5.5 ns
     - the ring node's output registers
     - setup +5,335.8 ps at SS, hold +41.9 ps at FF
   * - ``rst_pix_n``, ``rst_ring_n``
     - none
     - bounded to one ``clk_pix`` period inside the block, hold not checked
     -
     - the first stage of each reset synchronizer
     - +866.6 ps and +847.9 ps at SS against 909 ps
   * - ``scan_en``
     - none
     - held constant in both modes
     -
     - the SE pins of all scan flops and clock gates, through a buffer tree
     - not timed (see Scan)
   * - ``scan_in``, ``scan_out``
     - shift mode, ``clk_pix`` for chains 0 to 14 and ``clk_ring`` for
       chain 15
     - input and output 4.5 ns, min 0
     -
     - the port buffer, then the first or the last flop of each chain
     - setup +5,288.0 ps at ``scan_in`` and +5,262.3 ps at ``scan_out`` at
       SS, hold +9.8 ps at ``scan_in`` at FF

In the functional constraints the scan ports have zero delay at the mean
arrival with their setup cut, and their hold check is the same as in the shift
mode.

Pixel latency
-------------

The pixel latency is 18 ``clk_pix`` cycles and is fixed. A pixel presented with
``pix_in_de`` in cycle *c* leaves in cycle *c* + 18 with its DE, SOF and EOL,
and cycles with DE low pass through the same delay. The latency does not
depend on the configuration, bypass, the histogram or the solver, and the SoC's
timing generator must delay the sync signals by the same 18 cycles, as for
release 1.0. The testbench's sustained workload measured 18 cycles and 1.0
pixel a cycle in the sign-off of run r16.

The solver updates the table for the next frame only if the vertical blank,
counted from the last counted EOL to the next SOF, is at least 1,850
``clk_pix`` cycles (1.68 us). The solved table is then swapped in at the SOF
of the next frame, when its SOF pixel passes stage 8 of the pipeline, and the
whole frame uses it. After a shorter blank the solver is still busy at that
SOF, so the next frame is neither counted nor swapped and runs on the old
table. The solved table is then swapped in at the SOF that follows
(Pinhel-GCE specification, Solver sequence and Frames).

Scan
----

Every flop is a scan flop on one of 16 chains, and no chain changes clock. The
scan flop has only an inverted output, so a chain of odd length delivers its
data inverted at ``scan_out``.

.. table:: Scan chains, run r16

   ===========================  ============  =============  ====================
   Chains                       Clock         Flops a chain  Data at ``scan_out``
   ===========================  ============  =============  ====================
   0, 5 and 10                  ``clk_pix``   399            inverted
   1 to 4, 6 to 9 and 11 to 14  ``clk_pix``   400            not inverted
   15                           ``clk_ring``  330            not inverted
   ===========================  ============  =============  ====================

The chains are stitched after global placement, along the leaf nets of the
``clk_pix`` tree. In run r16 they hold 5,997 ``clk_pix`` flops on 623 leaf nets
and 330 ``clk_ring`` flops. Each chain ends on a flop with a synchronous reset,
so ``scan_out`` is known after reset. The chain order is held only in the
netlist, through the SI connections.

The shift mode runs both clocks at 10 ns with ``scan_en`` held at 1, which
makes all scan flops take SI and opens all clock gates. Each port has 4.5 ns of
input and output delay for the tester. Chains 0 to 14 and the pixel ports are
timed on ``clk_pix`` and chain 15 and the ring ports on ``clk_ring``. The
crossings keep their bound of one ``clk_pix`` period with hold cut, so the
tester may run the two clocks without a fixed phase. Capture uses the
functional paths, which the functional mode times.

The flow repairs the hold of the ``scan_in`` paths together with the
functional paths. In the final database of run r16, 54 of the 1,270 hold
buffers lie on the paths from the ``scan_in`` ports, which end at 16
registers. The figure comes from ``check-hold-causes``, a target of ``make
signoff`` that sorts the flow's hold buffers by the paths they serve (at SS).

``scan_en`` is held by case analysis in both modes (0 in the functional mode
and 1 in the shift mode), so no sign-off check times its changes. It is buffered
at its pin, and in run r16 it reaches the SE pins of the 6,327 scan flops and
612 clock gates through a tree of buffers. The gates are the 100 ``clk_pix``
gates with their 483 clones, the 8 macro gates and the 21 ``clk_ring`` gates,
where release 1.0 had 121. ``report-scan-enable``, a target of
``make signoff``, times ``scan_en`` from its port in the shift constraints with
the case analysis released, an input delay of 0 on ``clk_pix``, and the
constraints' driving cell and derates. It gives these arrivals after a change
at the pin, the earliest with the early derate and the latest with the late
derate:

.. table:: Arrival of ``scan_en`` at the SE pins, run r16 (ps)

   ======  ============  ========  =======
   Corner  ``scan_en``   Earliest  Latest
   ======  ============  ========  =======
   SS      rising        46.1      1,328.5
   SS      falling       44.7      1,360.3
   TT      rising        31.3      1,017.7
   TT      falling       30.6      1,073.5
   FF      rising        23.8      858.1
   FF      falling       23.4      918.8
   ======  ============  ========  =======

In run r16 the earliest SE pin at each corner is that of the register
``regs.access_addr[10]`` and the latest that of the clock gate
``hist.slice[1].bank.ram.read_gate.icg``. Against the clock arrivals at the
registers and clock gates, ``scan_en`` must therefore change no earlier than
0.35 ns after a clock edge at the block's pins and settle at its pin at least
1.4 ns before the next edge (SS, run r16). This is the window of release 1.0.
In run r16 a change 0.35 ns after an edge reaches the first SE pin 139.5 ps
after the latest register clock (255.2 ps), and a change 1.4 ns before an edge
settles at the last SE pin 39.7 ps before that edge reaches the block's clock
pin.

SRAM macros
-----------

The histogram is held in four ``fakeregfile_128x64`` macros of the kit, each
128 words of 64 bits with one read and one write port, a bit-wise write mask
and separate read and write clocks, both on ``clk_pix``. Each is 8.36 x 33.6 um
with all signal pins on one edge on M4. They stand against the north edge
west of the notch in two facing pairs (MY at x = 2.16 and 44.982 um, R0 at
x = 34.452 and 77.328 um, all at y = 66.528 um in run r16). The floorplan
script places ``hist.slice[0].bank.ram.macro`` and
``hist.slice[2].bank.ram.macro`` in MY on the west of each pair, with their
pins facing east, and ``hist.slice[1].bank.ram.macro`` and
``hist.slice[3].bank.ram.macro`` in R0 on the east, with their pins facing
west.

Each macro's ``rclk`` and ``wclk`` come from a clock gate of their own, so a
macro is clocked only on the edges at which it is read or written (Pinhel-GCE
specification, Clock gating). The read gate
``hist.slice[m].bank.ram.read_gate.icg`` (ICGx6p67DC) is enabled by
``read_issue`` and the write gate ``hist.slice[m].bank.ram.write_gate.icg``
(ICGx5p33DC) by ``write_issue`` of the macro's update slice, the flops that
also drive ``ren_in`` and ``wen_in``. Pixel updates, indirect accesses and the
solver's reads and clears all reach a macro through these two flops. Both
gates take ``scan_en`` as their test enable, so they are open in the shift
mode. Unlike the other clock gates of the block they are not opened by reset,
because the macro has no reset state and an open gate would clock it in cycles
with no access. The pixel reset clears both enables, so from the edge after
the reset reaches the update slice a macro receives no clock edge until its
first access. On the sign-off workload of run r16 every macro clock pulse falls
in a cycle with its enable high (``make check-macro-activity``), with 2,672 to
3,226 pulses a pin against 22,729 cycles.

The two gates of a macro stand side by side at its clock pins and are driven
by a BUFx12 that is joined to an early net of the ``clk_pix`` tree, so the
macros are clocked about 30 ps ahead of the median register for the hold of
their inputs, which come straight from registers. In run r16 they are clocked
34.6 to 49.3 ps ahead at SS (see Clocks). The write gate is the weaker cell and
delays ``wclk`` behind ``rclk`` by design. The clock report of run r16 gives
slews of 52.1 to 52.7 ps at ``rclk`` and 63.8 to 65.0 ps at ``wclk`` at SS, and
34.8 to 35.7 ps and 42.6 to 43.4 ps at TT against the 60 ps limit at clock
sinks, from 10 to 90% of the swing.

The solver reads and clears each word on one edge and relies on the macro
returning the stored word (Pinhel-GCE specification, Histogram update). With
``rclk`` and ``wclk`` gated apart, the read returns the stored word only if
``wclk`` reaches the macro no earlier than ``rclk``. Neither the macro's
Liberty nor a zero-delay simulation shows a fault here, so the order is held
by the clock report (``make check-clocks``), which fails where a macro's
``wclk`` arrives first. In run r16 ``wclk`` follows ``rclk`` at every macro and
corner.

.. table:: ``wclk`` less ``rclk`` at the macro pins, run r16 (ps, estimate)

   =================================  ======  ======  ======
   Macro                              SS      TT      FF
   =================================  ======  ======  ======
   ``hist.slice[0].bank.ram.macro``   +4.5    +2.8    +1.9
   ``hist.slice[1].bank.ram.macro``   +4.4    +2.8    +1.9
   ``hist.slice[2].bank.ram.macro``   +4.0    +2.4    +1.4
   ``hist.slice[3].bank.ram.macro``   +4.4    +2.8    +1.9
   =================================  ======  ======  ======

The kit gives this macro a LEF, a Liberty at the typical corner only and no
layout. The block's GDS therefore holds an empty cell for each macro, and the
constraints give the macro's delays twice the derate (10%). The SoC's DRC and
LVS must take the four cells as black boxes from their LEF, as the block's
sign-off did, because there is no layout to put in their place. A production
macro needs a new run (see below). The following rest on the typical-only
model and are estimates:

* timing at the macro pins at all corners. In run r16 the worst setup slack is
  +394.2 ps into a macro and +627.6 ps out of one at SS, and the worst hold
  slack is +17.9 ps into a macro (``ren_in``) at FF,
* the clock arrival and slew at the macro pins, and ``wclk`` less ``rclk``,
* the macros' power, 0.86 to 0.94 mW each on the workload in run r16 against
  6.05 mW in release 1.0 (run r13), almost all of it the energy that the
  Liberty charges on each edge of ``rclk`` and ``wclk``, which now pulse only
  with an access,
* the 3.86 to 3.94 mW that sign-off's IR analysis charged each macro in run
  r16 (estimate),
* the total power and the static drop, which include the macros' power.

A production macro that replaces the fake one must have these properties,
which the histogram update and the solver rely on:

* a read of a word on the edge that writes the same word returns the stored
  value in every bit, masked or not,
* a write mask at least as fine as each 32-bit half of the word,
* a read and a write in each cycle at 909 ps, with the read data valid at
  the block's read data registers within the cycle (the fake macro's Liberty,
  at the typical corner only, gives 218 ps from the clock, an estimate).

The integration of a production macro must also keep each macro's ``wclk`` no
earlier than its ``rclk`` at every corner, with the new macro's clock pin loads,
and its run must show that order in the clock report.

The flow's settings, the macro grid and the constraints name the fake macro,
and the macro arrangement, the hold-buffer strips beside the pins and the clock
joins of the macros are computed from its LEF. A production macro with its
LEF, Liberty at SS, TT and FF and layout therefore needs a new run of the flow
and of sign-off, after which the 10% macro derate leaves the constraints. In
test the macros are reached only through the indirect histogram access of the
ring.

Power and drop
--------------

The power was computed by sign-off on the final netlist of run r16 with its
extracted parasitics at TT (0.7 V), with all pins annotated from the
testbench's sustained workload. In run r16 the workload ran ``clk_pix`` at
910 ps against the constraints' 909 ps (sign-off's power check), because the
testbench's time precision of 1 ps rounds each half period of 454.5 ps to
455 ps. That workload keeps DE high for 9,216 of its 22,729 ``clk_pix``
cycles (40.5%), and the solver runs in each vertical blank. The power over the
whole workload is the sign-off figure.

Over the workload's active lines the block draws more, because every pipeline
stage then takes a pixel in each cycle. Sign-off's power check was run a
second time on run r16 with the activity counted only from 11,606.14 to
14,386.19 ns of the workload (``signoff/gce_active.toml``). The window lies in
the second frame, which runs on the table solved from the first. It starts at
the ``clk_pix`` edge that loads the frame's first pixel into the output port
registers and ends after the last edge that loads one of its pixels into the
input port registers, so input and output DE overlap on each of its 3,055
cycles, while the histogram slices update and the ring is idle. The edges were
found in an RTL run of the testbench with a monitor on ``pix_in_de`` and
``pix_out_de``, at the workload's period of 910 ps.

.. table:: Power of run r16 at TT, whole workload and active lines (mW)

   =====================================================  ==============  ============
   Part                                                   Whole workload  Active lines
   =====================================================  ==============  ============
   clock gates, buffers and inverters                     2.97            3.80
   registers                                              3.53            7.40
   logic                                                  3.87            9.19
   four macros, their Liberty power (estimate)            3.60            6.47
   four macros, 3 mW each added by the sign-off analysis  12.00           12.00
   total (estimate)                                       25.97           38.86
   of the total, leakage                                  0.60            0.60
   =====================================================  ==============  ============

runs/r16/power_split.txt and runs/r16/power_active.txt give the two columns by
instance group, as scripts/power_split.py sums sign-off's instance power. Both
columns are estimates. The macros' power rests on the fake macro's Liberty,
which has the typical corner only, plus the 3 mW that sign-off adds, and the
activity comes from a simulation without cell delays, so glitch power is left
out. The gated macro clocks take most of the macros' Liberty power away, and
the block draws about 20 mW less than release 1.0 over either span. Release
1.0 was measured over the same window.

.. table:: Power of the two releases at TT on the workload (mW, estimate)

   =======  ===  ==============  ============
   Release  Run  Whole workload  Active lines
   =======  ===  ==============  ============
   1.0      r13  46.89           58.71
   1.1      r16  25.97           38.86
   =======  ===  ==============  ============

Sign-off adds the 3 mW of its configuration (``[power] macro_mw``) to each
macro's Liberty power, in the power above and in the static drop. Each macro
therefore counts 3.86 to 3.94 mW in the drop of run r16 (estimate). The
specification sets 3 mW a macro for the analysis, so the drop is computed with
about 30% more power in the macros and errs on the safe side. The drop of run
r16 was computed with the power of the whole workload, on the grid and at the
feed points given above (42 on VDD and 36 on VSS), at TT (0.7 V). It was not
computed for the active lines.

.. table:: Static drop of run r16 at TT, 0.7 V (estimate)

   ====  ===============  ============================================  =====
   Rail  Worst drop       Where                                         Limit
   ====  ===============  ============================================  =====
   VDD   3.8 mV (0.54%)   clock buffer ``clkbuf_leaf_51_clk_pix`` at    3%
                          (154.44, 29.43) um
   VSS   5.5 mV (0.78%)   macro ``hist.slice[0]`` at (6.34, 83.09) um   3%
   ====  ===============  ============================================  =====

The block's worst drop is its used share of the 3% limit, and the rest is
left for the SoC's grid and bumps above the feed points. Release 1.0 used
1.09% on VDD and 1.71% on VSS (run r13), so an SoC grid that meets the share of
release 1.0 also meets that of release 1.1.

.. table:: Share of the 3% drop limit, run r16 at TT (estimate)

   ====  =================  ================
   Rail  Used by the block  Left for the SoC
   ====  =================  ================
   VDD   0.54%              2.46%
   VSS   0.78%              2.22%
   ====  =================  ================

Hand-off views
--------------

``make views BUILD=<run folder> VIEWS_OUT=<folder>`` writes the views from the
final database of a run, and ``make signoff`` writes and checks them after the
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``gce.gds``
     - layout, with the four ``fakeregfile_128x64`` as empty cells
   * - ``gce.lef``
     - abstract with the signal pins, VDD and VSS pins on the M8 and M9
       straps, and obstructions on M1 to M7 over the L shape only
   * - ``gce.v``
     - netlist without physical cells
   * - ``gce.spef``
     - parasitics from the kit's one extraction model, for all corners
   * - ``gce_func.sdc``, ``gce_shift.sdc``
     - constraints of each mode without ``set_driving_cell``
   * - ``gce_func_SS.lib`` to ``gce_shift_FF.lib``
     - timing models of each mode at SS, TT and FF, without derates
   * - ``manifest.txt``
     - run folder, commit of the checkout, and the size, source and sha256 of
       each view, with the names of the empty macro instances

The kit has no layout for ``fakeregfile_128x64``, so the SoC's DRC and LVS
take the four empty cells as black boxes from their LEF, as the block's
sign-off did (see SRAM macros). The kit's extraction rules hold one model, so
one SPEF is delivered for SS, TT and FF, and the parasitics do not change with
the corner. The abstract's notch carries no obstruction and no pin, but its
SIZE is the bounding box, because the kit's technology LEF has no overlap layer
to state the L shape. ``make views`` reads the abstract back and fails unless
its pins, straps and obstructions match the database. The abstract of run r16
has the same pins, straps and obstructions as that of release 1.0 (run r13),
and only its comment line differs, so an SoC floorplan made with release 1.0
takes release 1.1 unchanged. Its timing models and SDC files differ (see
Clocks).

The constraints leave out ``set_driving_cell`` because the SoC drives the ports
itself and the model writer would otherwise count the clock port's driver into
every arc. The timer writes them with the reference register of each port
budget named, and they need none of the project's Tcl procedures. In the SDC
files of run r16 every ``clk_pix`` port delay names
``pixel_path.u_table.g_sector[1].knee_in_use[4]$_DFF_P_/CLK`` as its
``-reference_pin``. Every ``clk_ring`` port delay in them names
``regs.iir_shift[0]$_SDFF_PP0_/CLK``.
Each is the register of its clock nearest the mean arrival at SS, TT and FF
together. The SDC files therefore serve a
flat analysis of ``gce.v`` with ``gce.spef``, where these pins exist, while
the Liberty models carry the port timing as tables of their own. Each timing
model is written in a separate timer session at one corner. The timer sets the
constraints' derates aside while it writes a model, so the SoC must apply its
own on-chip variation to the model arcs, the setup and hold checks included.
In run r16 the constraints' 5% derates moved the compared arcs by 11 to 20 ps
at SS.

The models and the SDC files are made with the kit's sequential libraries read
without the condition ``ENA + !ENA SE`` on the clock gate's falling CLK to GCLK
arc, because with it the timer passes no rising edge through a gate whose SE is
held at 1, and the registers behind the clock gates go untimed in the shift
mode. A flat analysis of ``gce.v`` in the shift mode needs the same change.

``make check-views`` times the block again without derates in each mode at each
corner and holds the model's setup, hold and clock-to-output arcs of the pixel,
ring and scan ports to it, within 0.05 ps for a check and 0.5 ps plus 1% for an
output. It compares one port of each kind, with both edges:

.. list-table:: Ports compared by ``make check-views``
   :header-rows: 1
   :widths: 12 48 40

   * - Mode
     - Setup and hold
     - Clock to output
   * - functional
     - ``pix_in_rgb[0]`` and ``pix_in_de`` on ``clk_pix``,
       ``ring_in_data[0]`` on ``clk_ring``
     - ``pix_out_rgb[35]`` on ``clk_pix``, ``ring_out_data[0]`` on
       ``clk_ring``
   * - shift
     - ``scan_in[0]`` and ``pix_in_rgb[0]`` on ``clk_pix``,
       ``scan_in[15]`` on ``clk_ring``
     - ``scan_out[0]`` and ``pix_out_rgb[35]`` on ``clk_pix``,
       ``scan_out[15]`` on ``clk_ring``

It passed for these ports on the views of run r16 in both modes at all three
corners. The other ports of each group are not compared.

Reports
-------

``make signoff`` writes the project's own reports on a run into the run's
build folder. The stage report gives the worst arrival of every internal
register-to-register stage of the pixel path at SS with extracted parasitics.
The lowest is 634.6 ps in run r16 (69.8% of the period, stage 12 to 13),
against at least 55%. The fanout report gives the register outputs of the
pixel path and the parameter table with the most loads, the span of their
loads and their worst setup slack. The most is 18 loads in run r16, against at
most 24.

The reports of the release run r16 are kept in the repository under runs/r16.
stage_report.txt is its whole stage report and fanout_report.txt its whole
fanout report. worst_paths.txt holds the worst setup path and the worst hold
path of each mode from its sign-off timing reports. clock_report_slow.txt,
clock_report_typical.txt and clock_report_fast.txt are its clock reports, with
the macros' ``rclk`` and ``wclk`` and their gates, and scan_enable_slow.txt,
scan_enable_typical.txt and scan_enable_fast.txt its ``scan_en`` arrivals, at
SS, TT and FF. clock_branches.txt, hold_buffers.txt and macro_activity.txt are
its clock branch, hold buffer and macro activity reports.
views_against_r13.txt sets its timing models beside those of release 1.0, and
power_split.txt and power_active.txt give its power by instance group over the
whole workload and over the active lines. The reports of release 1.0 stay
under runs/r13, and those of run r10 under runs/r10.

Open items
----------

* Sign-off's IR analysis charges each macro its Liberty power plus 3 mW, which
  came to 3.86 to 3.94 mW a macro in run r16 (estimate), where the
  specification sets 3 mW a macro. It stands in tb/pending as ``macro_power``.
  The higher figure errs on the safe side, since it can only raise the drop.
* One SPEF is delivered for SS, TT and FF, because the kit's extraction rules
  hold one model. A corner-specific extraction is not available.
* A placer that treats the block as a rectangle of the abstract's SIZE will
  block the notch. The SoC's cells there need a placer that reads the
  obstructions.
* The GDS of run r16 carries the database's placement blockages as boxes on
  layer 31/0, which the kit's layer map does not name. One of them covers the
  whole notch and four lie beside the macros' pin edges. A merge that keeps
  all layers brings the box over the notch into the SoC's layout.
* The SRAM macros are the kit's fake macro. Each figure that rests on its
  typical-only model is an estimate, and a production macro needs a new run of
  the flow and of sign-off.
* Power at the full pixel rate is known only over the workload's active
  lines (see Power and drop), 3,055 cycles with DE high in each. The whole
  workload keeps DE high for 40.5% of the cycles, whereas a 4K120 stream keeps
  it high for about 90%. Its 3840 x 2160 active pixels at 120 Hz are
  995.3 Mpix/s, which is 90.5% of the 1.1 GHz pixel clock. No stream of that
  kind has been simulated for power.
* No sign-off check times ``scan_en``. Its window above rests on the
  arrivals of ``report-scan-enable``, which holds them to no limit. No scan
  description other than the netlist is handed off, and the block has no
  memory test logic.
