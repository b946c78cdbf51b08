Pinhel-GCE integration
======================

The gamut compression engine is delivered as one flat hardened block, ``gce``,
in the ASAP7 kit. It takes one 36-bit pixel in each cycle of ``clk_pix``
(909 ps) and is configured over a 16-bit register ring on ``clk_ring`` (10 ns),
which is asynchronous to ``clk_pix``. Its function is given in the Pinhel-GCE
specification, and its ports, registers and ring protocol in the Pinhel-GCE
interface. This document gives what the SoC needs in order to place, supply,
clock, reset, time and test the block.

This is release 1.3, a new layout of the whole block. Its pins, outline, supply
straps, register map and pixel latency of 18 cycles are those of release 1.2,
so an SoC floorplan and grid made for release 1.2 take it unchanged. All cells
are placed and routed again, so its clock latency, timing models and power
differ from release 1.2's, and the SoC must time the block with release 1.3's
models. Against release 1.2 it changes the following:

* SOF and EOL enter the pipeline ANDed with DE, so ``pix_out_sof`` and
  ``pix_out_eol`` are never high while ``pix_out_de`` is low. In release 1.2 a
  SOF or EOL driven with ``pix_in_de`` low left the block 18 cycles later with
  ``pix_out_de`` low (Pinhel-GCE design review, DR-44).
* A load-only run that waits for the solver is no longer taken in the cycle in
  which a SOF pixel starts a counted frame. In release 1.2 it could be, and the
  next SOF was then skipped in the frame's clear run and still swapped
  (Pinhel-GCE specification, Frames, and Pinhel-GCE design review, DR-45).
* ``frame_skipped`` (``STATUS[13]``), which release 1.2 added as an ECO, is
  part of the RTL (Pinhel-GCE interface, Status).
* The registers of the pixel path and the parameter table are held in more
  copies, so that none drives more than 24 loads counted through buffers and
  inverters (Pinhel-GCE specification, Stages, and see Reports).
* Each histogram macro's write clock gate is an ICGx4DC, two drive steps below
  its read gate, where it was an ICGx5p33DC. The macro clock order is now
  judged as the early ``wclk`` against the late ``rclk``, and it holds at all
  four macros and three corners (see SRAM macros).

The block's mean ``clk_pix`` arrival is 3.4, 2.7 and 2.2 ps earlier than in
release 1.2 at SS, TT and FF (run r22 against run r18), and the SoC must
balance its tree to the new figures (see Clocks). The power on the sign-off
workload is 0.21 mW lower than release 1.2's (see Power and drop). The model
arcs moved as in the table below.

.. table:: Largest change of the model arcs, release 1.2 (run r18) to 1.3 (run r22), func mode (ps)

   ===========================  ====================  ======  ======  ======  ======================
   Ports                        Arc                   SS      TT      FF      Largest at SS
   ===========================  ====================  ======  ======  ======  ======================
   ``clk_pix``                  clock tree            -5.9    -4.2    -1.9
   ``clk_ring``                 clock tree            +6.0    +4.1    +3.5
   ``pix_in_*``                 setup                 -26.4   +15.2   +12.9   ``pix_in_de``
   ``pix_in_*``                 hold                  -26.4   -17.2   -14.4   ``pix_in_rgb[2]``
   ``pix_out_*``                clock to output       +39.9   -25.9   -19.4   ``pix_out_de``
   ``ring_in_*``                setup                 -94.3   -59.3   -43.7   ``ring_in_valid``
   ``ring_in_*``                hold                  +19.8   +13.0   +9.7    ``ring_in_data[14]``
   ``ring_out_*``               clock to output       +48.0   +33.4   +25.8   ``ring_out_data[14]``
   ``rst_pix_n``                setup                 -2.4    -0.1    +0.8
   ``rst_ring_n``               setup                 -20.9   -15.7   -12.8
   ``scan_in[*]``               hold                  -27.7   -18.1   -13.7   ``scan_in[13]``
   ``scan_out[*]``              clock to output       -50.6   -35.0   -28.7   ``scan_out[7]``
   ===========================  ====================  ======  ======  ======  ======================

Every arc moves, because every cell is placed and routed again. The largest
change of each group is given with its sign, the port at SS beside it (the
comparison of the two releases' models, port by port, in both modes at each
corner, is kept with the run record of run r22). Each pixel input loads three
input registers (the copies of x), as in release 1.2, and ``pix_in_de`` and
``pix_in_sof`` also feed the AND in front of the stage-1 SOF and EOL registers.
No port or arc was added or lost, and every arc still meets its budget (see
Ports and timing budgets).

Release 1.1 introduced the clock gates that clock each histogram macro only in
the cycles that read or write it, and removed the delay buffers that release
1.0 had at the root of the ``clk_pix`` tree, which made the block's ``clk_pix``
latency 29 to 52 ps shorter. Release 1.2 added ``frame_skipped`` as an ECO on
release 1.1's routed layout, with 33 cells added and none moved. Pins, outline
and supply straps are the same in releases 1.1, 1.2 and 1.3, so an SoC moving
from release 1.1 sees the new status bit besides the changes above, and times
the block with release 1.3's models as well.

The figures below come from run r22, the release run of 1.3, which was built
from a clean clone with the flow inputs of commit 036b1d9. They are read from
its final database, its sign-off reports and the project's own reports on that
database, and each names its run. A figure that was measured only on release
1.1 says so and names run r16. Figures that rest on the typical-only model of
the SRAM macro are marked as estimates. The record of run r22 gives the rest of
its figures.

The flow repairs slew at global routing 35% under the limit. In run r22 max
slew passes in both modes at every corner, with its worst pin at 252.3 ps at
SS, 244.2 ps at TT and 249.4 ps at FF against 320 ps (sign-off).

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
cell, wire or strap of the block lies in the notch (run r22, routed), and the
SoC can place its cells and route its wires there on all layers.

Layers and pins
---------------

Signals are routed on M2 to M7, and M1 is used inside the cells. In run r22 the
routed signal wire is 229.4 mm long, of which 0.18 mm is on M7. M8 and M9 carry
only the supply straps. The SoC must keep its cells and wires out of the L
shape on M1 to M7 and may route over the block on M8 and M9 between the
straps. No pin is placed on the north edge or on either edge of the notch.

Signal pins lie on the die edge. They are 0.4 um long and 0.024 um wide, on M4
on the west and east edges and on M5 on the south edge. Each scan port has a
``BUFx2_ASAP7_75t_L`` inside the core beside its pin.

.. list-table:: Pin placement, run r22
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

These are the M9 straps of run r22. Each is 2.0 um wide, the straps of one rail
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
M9 straps are those of run r22.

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
clock (6,110 ``clk_pix`` and 334 ``clk_ring`` registers in run r22). Each
register enters the mean midway between its early and its late arrival, which
carry the constraints' 5% derates, so the derates cancel to first order and the
mean lies close to the arrival without derate. The skew is the largest distance
of a port register from that mean. The port registers are 151 on ``clk_pix``
and 253 on ``clk_ring`` in the functional mode of run r22, and 178 on
``clk_pix`` in its shift mode, whose 10 ns period gives a limit of 500 ps. The
SoC balances the registers that talk to the block against the mean arrival, so
it treats each clock pin of the block as a sink with the insertion delay below.
The arcs of the timing models count from the block's clock pins and contain
the trees' insertion delay.

.. table:: Mean clock arrival and port register skew, run r22 (ps)

   ===========================  =====  =====  =====  ==================  ==============
   Clock                        SS     TT     FF     Skew at SS, TT, FF  Limit of skew
   ===========================  =====  =====  =====  ==================  ==============
   ``clk_pix``, functional      218.4  159.6  126.2  6.9, 5.1, 3.9       45.5
   ``clk_pix``, shift           218.4  159.6  126.2  7.2, 6.0, 5.4       500
   ``clk_ring``, both modes     162.9  119.4  94.6   15.8, 11.6, 9.3     500
   ===========================  =====  =====  =====  ==================  ==============

The change of the ``clk_pix`` mean against release 1.2 is given at the start of
this document. The ``clk_ring`` mean is 6.0, 4.4 and 3.5 ps later at SS, TT and
FF than in release 1.1 (run r16), a small share of the 5.5 ns that the block
keeps for the ring ports.

The trees below were measured by the project's clock report (``make
check-clocks``) on the routed run r22 with extracted parasitics, as late
arrivals of the rising edge with the constraints' 5% derate. Every ``clk_pix``
register hangs on a leaf driver placed among its registers, which is its clock
gate or a clone of it, or a leaf buffer for an ungated register, and the tree
above the leaf drivers has no delay buffers (Pinhel-GCE specification, Clock
trees and scan). At SS the macros' clock pins are clocked between 21.3 and
48.0 ps ahead of the median register, by design (see SRAM macros), and their
arrivals are estimates because they rest on the macro's typical-only pin load.
``make check-clock-branches`` gives the insertion delay of each ``clk_pix``
branch, ungated and behind each clock gate.

.. table:: Clock insertion delay and skew at the sinks, run r22 (ps)

   ==========================================  ======  =====  ======  =====  =====
   Sinks                                       Corner  Min    Median  Max    Skew
   ==========================================  ======  =====  ======  =====  =====
   ``clk_pix``, 6,110 registers                SS      220.4  236.7   248.4  28.1
   ``clk_pix``, 6,110 registers                TT      160.3  172.3   181.2  20.9
   ``clk_pix``, 6,110 registers                FF      126.1  135.9   144.2  18.1
   ``clk_pix``, 8 macro pins (estimate)        SS      188.7  203.2   215.3  26.7
   ``clk_pix``, 8 macro pins (estimate)        TT      139.5  153.1   160.6  21.1
   ``clk_pix``, 8 macro pins (estimate)        FF      112.1  123.2   130.5  18.4
   ``clk_ring``, 334 registers                 SS      157.2  175.1   180.5  23.3
   ``clk_ring``, 334 registers                 TT      115.1  127.9   132.5  17.5
   ``clk_ring``, 334 registers                 FF      90.9   100.9   106.1  15.2
   ==========================================  ======  =====  ======  =====  =====

The worst clock slew at a sink is 49.0 ps at TT (run r22, sign-off, limit
60 ps), at ``pixel_path.u_table.g_sector[9].knee[3]``. At SS the project's
clock report gives a worst sink slew of 73.2 ps on ``clk_pix`` (the same
register) and 27.4 ps on ``clk_ring`` (``ring_reset_tree.rst[16]``) in run
r22. The worst pin of the ``clk_pix`` tree at SS is the clock input of a
macro's read gate (``hist.slice[0].bank.ram.read_gate.icg/CLK``) at 84.6 ps,
on the net from the macro's BUFx12. Sign-off holds the sinks to 60 ps at TT
only, and the clock report holds every pin of both trees to the timer's slew
limit at each corner.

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
output. The slacks are sign-off's on run r22, with extracted parasitics and 5%
derates.

.. list-table:: Port budgets, with the worst slacks of run r22
   :header-rows: 1
   :widths: 18 11 15 11 27 18

   * - Ports
     - Clock
     - External delay
     - Left in the block
     - Registers at the port
     - Worst slack, run r22
   * - ``pix_in_*``
     - ``clk_pix``
     - input 364 ps, min 0
     - 545 ps
     - stage 1 of the pixel path. ``pix_in_de`` also enters the SOF and EOL
       registers of stage 1 and enables the clock gates of stage 1 and of the
       coefficient copies
     - setup +157.0 ps at SS (``pix_in_de`` to a clone of the clock gate of
       the coefficient copies), hold +17.4 ps at FF (``pix_in_rgb[5]`` to a
       stage-1 register)
   * - ``pix_out_*``
     - ``clk_pix``
     - output 409 ps, min 0
     - about 400 ps
     - the output port registers, with no logic after them
     - setup +310.4 ps at SS, hold +37.4 ps at FF
   * - ``ring_in_*``
     - ``clk_ring``
     - input 4.5 ns, min 0
     - 5.5 ns
     - the ring node and the ring-domain registers
     - setup +4,979.1 ps at SS, hold +18.4 ps at FF
   * - ``ring_out_*``
     - ``clk_ring``
     - output 4.5 ns, min 0
     - 5.5 ns
     - the ring node's output registers
     - setup +5,316.4 ps at SS, hold +51.5 ps at FF
   * - ``rst_pix_n``, ``rst_ring_n``
     - none
     - bounded to one ``clk_pix`` period inside the block, hold not checked
     -
     - the first stage of each reset synchronizer
     - +867.6 ps and +853.2 ps at SS against 909 ps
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
     - setup +5,293.0 ps at ``scan_in`` and +5,270.2 ps at ``scan_out`` at
       SS, hold +15.4 ps at ``scan_in`` at FF

In the functional constraints the scan ports have zero delay at the mean
arrival with their setup cut, and their hold check is the same as in the shift
mode.

Pixel latency
-------------

The pixel latency is 18 ``clk_pix`` cycles and is fixed. A pixel presented with
``pix_in_de`` in cycle *c* leaves in cycle *c* + 18 with its DE, SOF and EOL,
and cycles with DE low pass through the same delay. SOF and EOL are taken only
with DE, so a SOF or EOL driven while ``pix_in_de`` is low is dropped. The
latency does not depend on the configuration, bypass, the histogram or the
solver, and the SoC's timing generator must delay the sync signals by the same
18 cycles, as for the earlier releases. The testbench's sustained workload
measured 18 cycles and 1.0 pixel a cycle in the sign-off of run r22.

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

.. table:: Scan chains, run r22

   ==================================  ============  =============  ====================
   Chains                              Clock         Flops a chain  Data at ``scan_out``
   ==================================  ============  =============  ====================
   0, 1, 3, 4, 6, 7, 9, 10, 12 and 13  ``clk_pix``   407            inverted
   2, 5, 8, 11 and 14                  ``clk_pix``   408            not inverted
   15                                  ``clk_ring``  334            not inverted
   ==================================  ============  =============  ====================

The chains are stitched after global placement, along the leaf nets of the
``clk_pix`` tree. In run r22 they hold 6,110 ``clk_pix`` flops on 591 leaf nets
and 334 ``clk_ring`` flops. Each chain ends on a flop that its own domain's
reset sets, so ``scan_out`` is known once that reset has reached the logic.
The stitcher finds such a flop by the timer's constant propagation, with the
domain's reset tree held active. The chain order is held only in the
netlist, through the SI connections.

The shift mode runs both clocks at 10 ns with ``scan_en`` held at 1, which
makes all scan flops take SI and opens all clock gates. Each port has 4.5 ns of
input and output delay for the tester. Chains 0 to 14 and the pixel ports are
timed on ``clk_pix`` and chain 15 and the ring ports on ``clk_ring``. The
crossings keep their bound of one ``clk_pix`` period with hold cut, so the
tester may run the two clocks without a fixed phase. Capture uses the
functional paths, which the functional mode times.

The flow repairs the hold of the ``scan_in`` paths together with the
functional paths. In the final database of run r22, 52 of the 1,550 hold
buffers lie on the paths from the ``scan_in`` ports, which end at 16
registers. The figure comes from ``check-hold-causes``, a target of ``make
signoff`` that sorts the flow's hold buffers by the paths they serve (at SS).

``scan_en`` is held by case analysis in both modes (0 in the functional mode
and 1 in the shift mode), so no sign-off check times its changes. It is buffered
at its pin, and in run r22 it reaches the SE pins of the 6,444 scan flops and
581 clock gates through a tree of buffers. The gates are the 100 ``clk_pix``
gates with their 452 clones, the 8 macro gates and the 21 ``clk_ring`` gates.
``report-scan-enable``, a target of
``make signoff``, times ``scan_en`` from its port in the shift constraints with
the case analysis released, an input delay of 0 on ``clk_pix``, and the
constraints' driving cell and derates. It gives these arrivals after a change
at the pin, the earliest with the early derate and the latest with the late
derate:

.. table:: Arrival of ``scan_en`` at the SE pins, run r22 (ps)

   ======  ============  ========  =======
   Corner  ``scan_en``   Earliest  Latest
   ======  ============  ========  =======
   SS      rising        42.8      1,437.6
   SS      falling       43.6      1,489.1
   TT      rising        31.1      1,106.2
   TT      falling       31.2      1,172.6
   FF      rising        25.3      937.6
   FF      falling       25.1      1,004.4
   ======  ============  ========  =======

In run r22 the earliest SE pin at each corner is that of the clock gate
``regs.chroma_shift_gate.icg`` and the latest that of the register
``hist.slice[0].bank.write_word[5]``. Against the clock arrivals at the
registers and clock gates, ``scan_en`` must therefore change no earlier than
0.35 ns after a clock edge at the block's pins and settle at its pin at least
1.6 ns before the next edge (SS, run r22), where the earlier releases needed
1.4 ns. In run r22 a change 0.35 ns after an edge reaches the first SE pin
144.4 ps after the latest register clock (248.4 ps), and a change 1.6 ns
before an edge settles at the last SE pin 110.9 ps before that edge reaches
the block's clock pin.

SRAM macros
-----------

The histogram is held in four ``fakeregfile_128x64`` macros of the kit, each
128 words of 64 bits with one read and one write port, a bit-wise write mask
and separate read and write clocks, both on ``clk_pix``. Each is 8.36 x 33.6 um
with all signal pins on one edge on M4. They stand against the north edge
west of the notch in two facing pairs (MY at x = 2.16 and 44.982 um, R0 at
x = 34.452 and 77.328 um, all at y = 66.528 um in run r22). The floorplan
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
(ICGx4DC) by ``write_issue`` of the macro's update slice, the flops that
also drive ``ren_in`` and ``wen_in``. Pixel updates, indirect accesses and the
solver's reads and clears all reach a macro through these two flops. Both
gates take ``scan_en`` as their test enable, so they are open in the shift
mode. Unlike the other clock gates of the block they are not opened by reset,
because the macro has no reset state and an open gate would clock it in cycles
with no access. The pixel reset clears both enables, so from the edge after
the reset reaches the update slice a macro receives no clock edge until its
first access. On the sign-off workload of run r22 every macro clock pulse falls
in a cycle with its enable high (``make check-macro-activity``), with 2,672 to
3,226 pulses a pin against 22,729 cycles.

The two gates of a macro stand side by side at its clock pins and are driven
by a BUFx12 that is joined to an early net of the ``clk_pix`` tree, so the
macros are clocked about 30 ps ahead of the median register for the hold of
their inputs, which come straight from registers. In run r22 they are clocked
21.3 to 48.0 ps ahead at SS (see Clocks). The write gate (ICGx4DC) is two
drive steps below the read gate (ICGx6p67DC) and has the same clock pin load,
so it delays ``wclk`` behind ``rclk`` by design (Pinhel-GCE specification,
Clock trees and scan). The clock report of run r22 gives these slews at the
macro pins, from 10 to 90% of the swing:

.. table:: Clock slew at the macro pins, run r22 (ps, estimate)

   ========  ============  ============  ============
   Pin       SS            TT            FF
   ========  ============  ============  ============
   ``rclk``  51.6 to 52.8  34.5 to 35.5  25.5 to 26.4
   ``wclk``  83.0 to 83.6  55.0 to 55.5  40.1 to 40.5
   ========  ============  ============  ============

The clock report holds the macro pins, like the register sinks, to sign-off's
clock slew limit of 60 ps at TT, where ``wclk`` stays 4.5 ps under it.

The solver reads and clears each word on one edge and relies on the macro
returning the stored word (Pinhel-GCE specification, Histogram update). With
``rclk`` and ``wclk`` gated apart, the read returns the stored word only if
``wclk`` reaches the macro no earlier than ``rclk``. Neither the macro's
Liberty nor a zero-delay simulation shows a fault here, so the order is held by
the clock report (``make check-clocks``). The report judges the early ``wclk``
against the late ``rclk`` from the point where the two clock paths part, on the
net of the macro's BUFx12, with the constraints' 5% derates on the rest of each
path. Each delay counts from its branch pin on that net, and the longer
branch's extra wire counts on that branch's side. The margin is the early delay
to ``wclk`` less the late delay to ``rclk``, and the report fails where it is
negative. In run r22 it is positive at all four macros and three corners.

.. table:: Early ``wclk`` less late ``rclk`` from where the paths part, run r22 (ps, estimate)

   =================================  ======  ======  ======
   Macro                              SS      TT      FF
   =================================  ======  ======  ======
   ``hist.slice[0].bank.ram.macro``   +5.4    +2.9    +1.5
   ``hist.slice[1].bank.ram.macro``   +5.8    +3.4    +2.0
   ``hist.slice[2].bank.ram.macro``   +6.5    +3.9    +2.3
   ``hist.slice[3].bank.ram.macro``   +6.0    +3.5    +2.0
   =================================  ======  ======  ======

The late arrivals alone put ``wclk`` 12.1 to 12.8 ps after ``rclk`` at SS. On
release 1.2's layout (run r18, rebuilt) the same measure gives -1.6 to -1.4,
-1.5 to -1.3 and -1.5 to -1.2 ps at SS, TT and FF, so with the derates the
order did not hold there (Pinhel-GCE design
review, DR-47).

The kit gives this macro a LEF, a Liberty at the typical corner only and no
layout. The block's GDS therefore holds an empty cell for each macro, and the
constraints give the macro's delays twice the derate (10%). The SoC's DRC and
LVS must take the four cells as black boxes from their LEF, as the block's
sign-off did, because there is no layout to put in their place. A production
macro needs a new run (see below). The following rest on the typical-only
model and are estimates:

* timing at the macro pins at all corners. In run r22 the worst setup slack is
  +411.4 ps into a macro (``wmask_in``) and +623.6 ps out of one at SS, and
  the worst hold slack is +16.5 ps into a macro (``waddr_in``) at FF,
* the clock arrival and slew at the macro pins, and the margin of ``wclk``
  against ``rclk``,
* the macros' power, 0.86 to 0.94 mW each on the workload in run r22, almost
  all of it the energy that the Liberty charges on each edge of ``rclk`` and
  ``wclk``, which pulse only with an access,
* the 3.86 to 3.94 mW that sign-off's IR analysis charged each macro in run
  r22,
* the total power and the static drop, which include the macros' power.

A production macro that replaces the fake one must have these properties,
which the histogram update and the solver rely on:

* a read of a word on the edge that writes the same word returns the stored
  value in every bit, masked or not,
* a write mask at least as fine as each 32-bit half of the word,
* a read and a write in each cycle at 909 ps, with the read data valid at
  the block's read data registers within the cycle (the fake macro's Liberty,
  at the typical corner only, gives 218 ps from the clock, an estimate).

The integration of a production macro must also keep each macro's early
``wclk`` no earlier than its late ``rclk``, measured as above at SS, TT and FF
with the new macro's clock pin loads, and its run must show a positive margin
in the clock report.

The flow's settings, the macro grid and the constraints name the fake macro,
and the macro arrangement, the hold-buffer strips beside the pins and the clock
joins of the macros are computed from its LEF. A production macro with its
LEF, Liberty at SS, TT and FF and layout therefore needs a new run of the flow
and of sign-off, after which the 10% macro derate leaves the constraints. In
test the macros are reached only through the indirect histogram access of the
ring.

Power and drop
--------------

The power was computed by sign-off on the final netlist of run r22 with its
extracted parasitics at TT (0.7 V), with all pins annotated from the
testbench's sustained workload. In run r22 the workload ran ``clk_pix`` at
910 ps against the constraints' 909 ps (sign-off's power check), because the
testbench's time precision of 1 ps rounds each half period of 454.5 ps to
455 ps. That workload keeps DE high for 9,216 of its 22,729 ``clk_pix``
cycles (40.5%), and the solver runs in each vertical blank. The power over the
whole workload is the sign-off figure.

.. table:: Power of run r22 at TT on the whole workload (mW)

   =====================================================  =====
   Part                                                   Power
   =====================================================  =====
   clock gates, buffers and inverters                     2.90
   registers                                              3.65
   logic                                                  3.62
   four macros, their Liberty power (estimate)            3.60
   four macros, 3 mW each added by the sign-off analysis  12.00
   total (estimate)                                       25.77
   of the total, leakage                                  0.59
   =====================================================  =====

The parts are sign-off's instance power summed by instance group
(scripts/power_split.py). The total is an estimate. The macros' power rests on
the fake macro's Liberty, which has the typical corner only, plus the 3 mW
that sign-off adds, and the activity comes from a simulation without cell
delays, so glitch power is left out.

Over the workload's active lines the block draws more, because every pipeline
stage then takes a pixel in each cycle. This was measured on release 1.1 only
and not again for release 1.3. Sign-off's power check was run a second time on
run r16 with the activity counted only from 11,606.14 to 14,386.19 ns of the
workload (``signoff/gce_active.toml``). The window lies in the second frame,
which runs on the table solved from the first. It starts at the ``clk_pix``
edge that loads the frame's first pixel into the output port registers and
ends after the last edge that loads one of its pixels into the input port
registers, so input and output DE overlap on each of its 3,055 cycles, while
the histogram slices update and the ring is idle. Over that window run r16
drew 38.86 mW (estimate), 12.89 mW more than its 25.97 mW over the whole
workload.

Sign-off adds the 3 mW of its configuration (``[power] macro_mw``) to each
macro's Liberty power, in the power above and in the static drop. Each macro
therefore counts 3.86 to 3.94 mW in the drop of run r22 (estimate). The
specification sets 3 mW a macro for the analysis, so the drop is computed with
about 30% more power in the macros and errs on the safe side. The drop of run
r22 was computed with the power of the whole workload, on the grid and at the
feed points given above (42 on VDD and 36 on VSS), at TT (0.7 V). It was not
computed for the active lines.

.. table:: Static drop of run r22 at TT, 0.7 V (estimate)

   ====  ================  ==============================================  =====
   Rail  Worst drop        Where                                           Limit
   ====  ================  ==============================================  =====
   VDD   4.68 mV (0.669%)  clock tree buffer ``clkbuf_leaf_15_clk_pix``    3%
                           at (32.94, 79.65) um
   VSS   5.44 mV (0.777%)  macro ``hist.slice[0]`` at (6.34, 83.09) um     3%
   ====  ================  ==============================================  =====

The block's worst drop is its used share of the 3% limit, and the rest is
left for the SoC's grid and bumps above the feed points. Release 1.2 used
0.54% on VDD and 0.78% on VSS (run r18), so an SoC grid made for release 1.2
must be checked against the VDD share below, which is smaller by about 0.13%
of VDD.

.. table:: Share of the 3% drop limit, run r22 at TT (estimate)

   ====  =================  ================
   Rail  Used by the block  Left for the SoC
   ====  =================  ================
   VDD   0.669%             2.331%
   VSS   0.777%             2.223%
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
its pins, straps and obstructions match the database. The pins and supply
straps of run r22 are those of releases 1.1 and 1.2, so an SoC floorplan made
with either takes release 1.3 unchanged. Its timing models and SDC files
differ (see the start of this document and Clocks).

The constraints leave out ``set_driving_cell`` because the SoC drives the ports
itself and the model writer would otherwise count the clock port's driver into
every arc. The timer writes them with the reference register of each port
budget named, and they need none of the project's Tcl procedures. In the SDC
files of run r22 every ``clk_pix`` port delay names
``pixel_path.g_reciprocal_delay[10].reciprocal[13]$_DFF_P_/CLK`` as its
``-reference_pin``, and every ``clk_ring`` port delay names
``regs.coef_register[2].value[6]$_SDFF_PP0_/CLK``. Each is the register of its
clock nearest the mean arrival at SS, TT and FF together. The SDC files
therefore serve a flat analysis of ``gce.v`` with ``gce.spef``, where these pins
exist, while the Liberty models carry the port timing as tables of their own.
Each timing model is written in a separate timer session at one corner. The
timer sets the constraints' derates aside while it writes a model, so the SoC
must apply its own on-chip variation to the model arcs, the setup and hold
checks included. In run r22 the constraints' 5% derates moved the compared arcs
by 12 to 20 ps at SS.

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

It passed for these ports on the views of run r22 in both modes at all three
corners. The other ports of each group are not compared.

Reports
-------

``make signoff`` writes the project's own reports on a run into the run's
build folder. The stage report gives the worst arrival of every internal
register-to-register stage of the pixel path at SS with extracted parasitics.
The lowest is 529.0 ps in run r22 (58.2% of the period, stage 11 to 12),
against at least 55%. The fanout report gives the register outputs of the
pixel path and the parameter table with the most loads, counted through the
buffers, hold buffers and inverters on their nets with scan inputs left out,
the span of their loads and their worst setup slack. The most is 23 loads in
run r22, against at most 24.

Each release run keeps these reports beside its run record: the whole stage and
fanout reports, the worst setup and hold paths of each mode from sign-off's
timing reports, the clock reports at SS, TT and FF (with the macros' ``rclk``
and ``wclk``, their gates and their order), the ``scan_en`` arrivals at SS, TT
and FF, and the clock branch, hold buffer, macro activity and power reports.

Open items
----------

* Sign-off's IR analysis charges each macro its Liberty power plus 3 mW, which
  came to 3.86 to 3.94 mW a macro in run r22 (estimate), where the
  specification sets 3 mW a macro. It stands in tb/pending as ``macro_power``.
  The higher figure errs on the safe side, since it can only raise the drop.
* One SPEF is delivered for SS, TT and FF, because the kit's extraction rules
  hold one model. A corner-specific extraction is not available.
* A placer that treats the block as a rectangle of the abstract's SIZE will
  block the notch. The SoC's cells there need a placer that reads the
  obstructions.
* The GDS of run r22 carries the database's placement blockages as boxes on
  layer 31/0, which the kit's layer map does not name. One of them covers the
  whole notch and four lie beside the macros' pin edges. A merge that keeps
  all layers brings the box over the notch into the SoC's layout.
* The SRAM macros are the kit's fake macro. Each figure that rests on its
  typical-only model is an estimate, and a production macro needs a new run of
  the flow and of sign-off.
* Power at the full pixel rate is known only over the workload's active
  lines of release 1.1 (run r16, see Power and drop), 3,055 cycles with DE
  high in each. The whole workload keeps DE high for 40.5% of the cycles,
  whereas a 4K120 stream keeps it high for about 90%. Its 3840 x 2160 active
  pixels at 120 Hz are 995.3 Mpix/s, which is 90.5% of the 1.1 GHz pixel
  clock. No stream of that kind has been simulated for power.
* No sign-off check times ``scan_en``. Its window above rests on the
  arrivals of ``report-scan-enable``, which holds them to no limit. No scan
  description other than the netlist is handed off, and the block has no
  memory test logic.
