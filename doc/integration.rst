Pinhel-GCE integration
======================

The gamut compression engine is delivered as one flat hardened block, ``gce``,
in the ASAP7 kit. It takes one 36-bit pixel in each cycle of ``clk_pix``
(909 ps) and is configured over a 16-bit register ring on ``clk_ring`` (10 ns),
which is asynchronous to ``clk_pix``. Its function is given in the Pinhel-GCE
specification, and its ports, registers and ring protocol in the Pinhel-GCE
interface. This document gives what the SoC needs in order to place, supply,
clock, reset, time and test the block.

The figures below come from run r13, the routed block, and are read from its
final database, its sign-off reports and the project's own reports on it. Each
figure names its run. Run r13 is signed off. Its verdict is SIGNOFF PASS from
``make signoff`` in a clean clone, with 28 checks passed and lock, frozen,
antenna, rebuilt, levels and faults not applicable. Figures that rest on the
typical-only model of the SRAM macro are marked as estimates.

Run r13 is the run behind release 1.0 (tag v1.0). It was built by
``make signoff`` from a clean clone at commit 9e8c23f, and the clone was moved
to commit b8dd579 before sign-off ran. The changes since 9e8c23f touch only
documents, runs/ and runs/signoff.csv, so no flow input changed. Sign-off, the
project's own reports and the views of run r13 were made at b8dd579, and the
views' manifest names that commit. The release check, ``signoff run --release``
on run r13, is recorded in runs/r13/record.rst.

The flow at 9e8c23f repairs slew at global routing 35% under the limit. In run
r13 max slew passes in both modes at every corner, with its worst pin at
260.0 ps at SS, 214.2 ps at TT and 220.2 ps at FF against 320 ps (sign-off).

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
cell, wire or strap of the block lies in the notch (run r13, routed), and the
SoC can place its cells and route its wires there on all layers.

Layers and pins
---------------

Signals are routed on M2 to M7, and M1 is used inside the cells. In run r13 the
routed signal wire is 254 mm long, of which 0.3 mm is on M7. M8 and M9 carry
only the supply straps. The SoC must keep its cells and wires out of the L
shape on M1 to M7 and may route over the block on M8 and M9 between the
straps. No pin is placed on the north edge or on either edge of the notch.

Signal pins lie on the die edge. They are 0.4 um long and 0.024 um wide, on M4
on the west and east edges and on M5 on the south edge. Each scan port has a
``BUFx2_ASAP7_75t_L`` inside the core beside its pin.

.. list-table:: Pin placement, run r13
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

These are the M9 straps of run r13. Each is 2.0 um wide, the straps of one rail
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
M9 straps are those of run r13.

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
clock (5,997 ``clk_pix`` and 330 ``clk_ring`` registers in run r13). Each
register enters the mean midway between its early and its late arrival, which
carry the constraints' 5% derates, so the derates cancel to first order and the
mean lies close to the arrival without derate. The skew is the largest distance
of a port register from that mean. The port registers are 151 on ``clk_pix``
and 252 on ``clk_ring`` in the functional mode of run r13, and 179 on
``clk_pix`` in its shift mode, whose 10 ns period gives a limit of 500 ps. The
SoC balances the registers that talk to the block against the mean arrival, so
it treats each clock pin of the block as a sink with the insertion delay below.
The arcs of the timing models count from the block's clock pins and contain
the trees' insertion delay.

.. table:: Mean clock arrival and port register skew, run r13 (ps)

   ===========================  =====  =====  =====  ==================  ==============
   Clock                        SS     TT     FF     Skew at SS, TT, FF  Limit of skew
   ===========================  =====  =====  =====  ==================  ==============
   ``clk_pix``, functional      273.4  199.5  157.2  9.2, 10.8, 11.6     45.5
   ``clk_pix``, shift           273.4  199.5  157.2  24.2, 18.5, 17.1    500
   ``clk_ring``, both modes     157.6  115.5  91.5   16.3, 11.4, 8.9     500
   ===========================  =====  =====  =====  ==================  ==============

The trees below were measured by the project's clock report (``make
check-clocks``) on the routed run r13 with extracted parasitics, as late
arrivals of the rising edge with the constraints' 5% derate. At SS the macros'
clock pins are clocked between 10.8 ps ahead of and 40.4 ps behind the median
register, the latest being those of ``hist.slice[2]``, and their arrivals are
estimates because they rest on the macro's typical-only
pin load. ``make check-clock-branches`` gives the insertion delay of each
``clk_pix`` branch, ungated and behind each clock gate.

.. table:: Clock insertion delay and skew at the sinks, run r13 (ps)

   ==========================================  ======  =====  ======  =====  =====
   Sinks                                       Corner  Min    Median  Max    Skew
   ==========================================  ======  =====  ======  =====  =====
   ``clk_pix``, 5,997 registers                SS      265.8  291.6   337.9  72.1
   ``clk_pix``, 5,997 registers                TT      192.2  212.9   246.0  53.8
   ``clk_pix``, 5,997 registers                FF      149.6  167.2   193.5  43.9
   ``clk_pix``, 8 macro pins (estimate)        SS      280.8  291.9   332.0  51.2
   ``clk_pix``, 8 macro pins (estimate)        TT      206.0  212.0   245.0  39.0
   ``clk_pix``, 8 macro pins (estimate)        FF      163.2  165.6   195.7  32.5
   ``clk_ring``, 330 registers                 SS      151.1  173.8   181.4  30.3
   ``clk_ring``, 330 registers                 TT      111.1  126.7   132.7  21.6
   ``clk_ring``, 330 registers                 FF      88.0   99.9    105.0  17.0
   ==========================================  ======  =====  ======  =====  =====

The worst clock slew at a sink is 45.6 ps at TT (run r13, sign-off, limit
60 ps). At SS the project's clock report gives a worst sink slew of 54.4 ps on
``clk_pix`` in run r13 (``solver.run_percentile[0]``). On ``clk_ring`` its
worst sink slew at SS is 30.6 ps in run r13. The worst pin of the ``clk_pix``
tree at SS, the input of a buffer behind the clock gate of stage 3 of the
pixel path (``clkbuf_4_13_0_pixel_path.g_stage_gate[3].gated_clock/A``), sees
72.0 ps in run r13. Sign-off
holds the sinks to 60 ps at TT only, and the clock report holds every pin of
both trees to the timer's slew limit at each corner.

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
output. The slacks are sign-off's on run r13, with extracted parasitics and 5%
derates.

.. list-table:: Port budgets, with the worst slacks of run r13
   :header-rows: 1
   :widths: 18 11 15 11 27 18

   * - Ports
     - Clock
     - External delay
     - Left in the block
     - Registers at the port
     - Worst slack, run r13
   * - ``pix_in_*``
     - ``clk_pix``
     - input 364 ps, min 0
     - 545 ps
     - stage 1 of the pixel path. ``pix_in_de`` also enables the clock gates
       of stage 1 and of the coefficient copies
     - setup +91.8 ps at SS (``pix_in_de`` to the coefficient clock gate),
       hold +10.5 ps at FF
   * - ``pix_out_*``
     - ``clk_pix``
     - output 409 ps, min 0
     - about 400 ps
     - the output port registers, with no logic after them
     - setup +327.4 ps at SS, hold +37.1 ps at FF
   * - ``ring_in_*``
     - ``clk_ring``
     - input 4.5 ns, min 0
     - 5.5 ns
     - the ring node and the ring-domain registers
     - setup +4,968.5 ps at SS, hold +15.3 ps at FF
   * - ``ring_out_*``
     - ``clk_ring``
     - output 4.5 ns, min 0
     - 5.5 ns
     - the ring node's output registers
     - setup +5,340.2 ps at SS, hold +40.1 ps at FF
   * - ``rst_pix_n``, ``rst_ring_n``
     - none
     - bounded to one ``clk_pix`` period inside the block, hold not checked
     -
     - the first stage of each reset synchronizer
     - +860.4 ps and +849.6 ps at SS against 909 ps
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
     - setup +5,287.6 ps at ``scan_in`` and +5,243.3 ps at ``scan_out`` at
       SS, hold +6.8 ps at ``scan_in`` at FF

In the functional constraints the scan ports have zero delay at the mean
arrival with their setup cut, and their hold check is the same as in the shift
mode.

Pixel latency
-------------

The pixel latency is 18 ``clk_pix`` cycles and is fixed. A pixel presented with
``pix_in_de`` in cycle *c* leaves in cycle *c* + 18 with its DE, SOF and EOL,
and cycles with DE low pass through the same delay. The latency does not
depend on the configuration, bypass, the histogram or the solver, and the SoC's
timing generator must delay the sync signals by the same 18 cycles. The
testbench's sustained workload measured 18 cycles and 1.0 pixel a cycle in the
sign-off of run r13.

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

.. table:: Scan chains, run r13

   ======================  ============  =============  ====================
   Chains                  Clock         Flops a chain  Data at ``scan_out``
   ======================  ============  =============  ====================
   0                       ``clk_pix``   399            inverted
   3, 4, 8, 11, 12 and 13  ``clk_pix``   401            inverted
   1, 2, 5, 7, 10 and 14   ``clk_pix``   400            not inverted
   6                       ``clk_pix``   394            not inverted
   9                       ``clk_pix``   398            not inverted
   15                      ``clk_ring``  330            not inverted
   ======================  ============  =============  ====================

The chains are stitched after global placement. In run r13 they hold 5,997
``clk_pix`` flops on 101 clock branches and 330 ``clk_ring`` flops. Each chain
ends on a flop with a synchronous reset, so ``scan_out`` is known after reset.
The chain order is held only in the netlist, through the SI connections.

The shift mode runs both clocks at 10 ns with ``scan_en`` held at 1, which
makes all scan flops take SI and opens all clock gates. Each port has 4.5 ns of
input and output delay for the tester. Chains 0 to 14 and the pixel ports are
timed on ``clk_pix`` and chain 15 and the ring ports on ``clk_ring``. The
crossings keep their bound of one ``clk_pix`` period with hold cut, so the
tester may run the two clocks without a fixed phase. Capture uses the
functional paths, which the functional mode times.

The flow repairs the hold of the ``scan_in`` paths together with the
functional paths. In the final database of run r13, 42 of the 1,728 hold
buffers lie on the paths from the ``scan_in`` ports, which end at 14
registers. The figure comes from ``check-hold-causes``, a target of ``make
signoff`` that sorts the flow's hold buffers by the paths they serve (at SS).

``scan_en`` is held by case analysis in both modes (0 in the functional mode
and 1 in the shift mode), so no sign-off check times its changes. It is buffered
at its pin, and in run r13 it reaches the SE pins of the 6,327 scan flops and
121 clock gates through a tree of buffers. ``report-scan-enable``, a target of
``make signoff``, times ``scan_en`` from its port in the shift constraints with
the case analysis released, an input delay of 0 on ``clk_pix``, and the
constraints' driving cell and derates. It gives these arrivals after a change
at the pin, the earliest with the early derate and the latest with the late
derate:

.. table:: Arrival of ``scan_en`` at the SE pins, run r13 (ps)

   ======  ============  ========  =======
   Corner  ``scan_en``   Earliest  Latest
   ======  ============  ========  =======
   SS      rising        38.6      1,251.0
   SS      falling       40.1      1,289.1
   TT      rising        28.3      962.3
   TT      falling       28.7      1,015.9
   FF      rising        23.0      813.6
   FF      falling       22.9      869.1
   ======  ============  ========  =======

In run r13 the earliest SE pin at each corner is that of the clock gate
``regs.coef_register[1].gate.icg`` and the latest that of the register
``hist.slice[0].bank.return_word[1]``. Against the clock arrivals at the
registers and clock gates, ``scan_en`` must therefore change no earlier than
0.35 ns after a clock edge at the block's pins and settle at its pin at least
1.4 ns before the next edge (SS, run r13).

SRAM macros
-----------

The histogram is held in four ``fakeregfile_128x64`` macros of the kit, each
128 words of 64 bits with one read and one write port, a bit-wise write mask
and separate read and write clocks, both on ``clk_pix``. Each is 8.36 x 33.6 um
with all signal pins on one edge on M4. They stand against the north edge
west of the notch in two facing pairs (MY at x = 2.16 and 44.982 um, R0 at
x = 34.452 and 77.328 um, all at y = 66.528 um in run r13). The floorplan
script places ``hist.slice[0].bank.ram.macro`` and
``hist.slice[2].bank.ram.macro`` in MY on the west of each pair, with their
pins facing east, and ``hist.slice[1].bank.ram.macro`` and
``hist.slice[3].bank.ram.macro`` in R0 on the east, with their pins facing
west.

The kit gives this macro a LEF, a Liberty at the typical corner only and no
layout. The block's GDS therefore holds an empty cell for each macro, and the
constraints give the macro's delays twice the derate (10%). The SoC's DRC and
LVS must take the four cells as black boxes from their LEF, as the block's
sign-off did, because there is no layout to put in their place. A production
macro needs a new run (see below). The following rest on the typical-only
model and are estimates:

* timing at the macro pins at all corners. In run r13 the worst setup slack is
  +437.7 ps into a macro and +542.1 ps out of one at SS, and the worst hold
  slack is +5.6 ps into a macro (``wdata_in``) at FF,
* the clock arrival at the macro pins,
* the macros' power, 6.05 mW each in run r13, almost all of it the energy that
  the Liberty charges on each edge of ``rclk`` and ``wclk``,
* the 9.05 mW that sign-off's IR analysis charged each macro in run r13
  (estimate),
* the total power and the static drop, which include the macros' power.

A production macro that replaces the fake one must have these properties,
which the histogram update and the solver rely on:

* a read of a word on the edge that writes the same word returns the stored
  value in every bit, masked or not,
* a write mask at least as fine as each 32-bit half of the word,
* a read and a write in each cycle at 909 ps, with the read data valid at
  the block's read data registers within the cycle (the fake macro's Liberty,
  at the typical corner only, gives 218 ps from the clock, an estimate).

The flow's settings, the macro grid and the constraints name the fake macro,
and the macro arrangement, the hold-buffer strips beside the pins and the clock
joins of the macros are computed from its LEF. A production macro with its
LEF, Liberty at SS, TT and FF and layout therefore needs a new run of the flow
and of sign-off, after which the 10% macro derate leaves the constraints. In
test the macros are reached only through the indirect histogram access of the
ring.

Power and drop
--------------

The power was computed by sign-off on the final netlist of run r13 with its
extracted parasitics at TT (0.7 V), with all pins annotated from the
testbench's sustained workload. In run r13 the workload ran ``clk_pix`` at
910 ps against the constraints' 909 ps (sign-off's power check), because the
testbench's time precision of 1 ps rounds each half period of 454.5 ps to
455 ps. That workload keeps DE high for 9,216 of its 22,729 ``clk_pix``
cycles (40.5%), and the solver runs in each vertical blank.

.. table:: Power of run r13, workload at TT (mW)

   ===========================================================  =====
   Part                                                         Power
   ===========================================================  =====
   clock tree                                                   3.30
   registers                                                    3.52
   logic                                                        3.89
   four macros, their Liberty power (estimate)                  24.18
   four macros, 3 mW each added by the sign-off analysis        12.00
   total (estimate)                                             46.89
   of the total, leakage                                        0.61
   ===========================================================  =====

Sign-off adds the 3 mW of its configuration (``[power] macro_mw``) to each
macro's Liberty power, in the power above and in the static drop. Each macro
therefore counts 9.05 mW in the drop of run r13 (estimate). The specification
sets 3 mW a macro for the analysis, so the drop is computed with about three
times that power in the macros and errs on the safe side. The drop of run r13
was computed on the grid and at the feed points given above (42 on VDD and 36
on VSS), at TT (0.7 V).

.. table:: Static drop of run r13 at TT, 0.7 V (estimate)

   ====  ===============  ============================================  =====
   Rail  Worst drop       Where                                         Limit
   ====  ===============  ============================================  =====
   VDD   7.6 mV (1.09%)   clock buffer of ``hist.slice[1]`` at          3%
                          (32.83, 98.55) um
   VSS   12.0 mV (1.71%)  macro ``hist.slice[0]`` at (6.34, 83.09) um   3%
   ====  ===============  ============================================  =====

The block's worst drop is its used share of the 3% limit, and the rest is
left for the SoC's grid and bumps above the feed points.

.. table:: Share of the 3% drop limit, run r13 at TT (estimate)

   ====  =================  ================
   Rail  Used by the block  Left for the SoC
   ====  =================  ================
   VDD   1.09%              1.91%
   VSS   1.71%              1.29%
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
its pins, straps and obstructions match the database.

The constraints leave out ``set_driving_cell`` because the SoC drives the ports
itself and the model writer would otherwise count the clock port's driver into
every arc. The timer writes them with the reference register of each port
budget named, and they need none of the project's Tcl procedures. In the SDC
files of run r13 every ``clk_pix`` port delay names
``pix_config.hist_wdata[22]$_DFF_P_/CLK`` as its ``-reference_pin``. Every
``clk_ring`` port delay in them names ``regs.control[0]$_SDFF_PP0_/CLK``.
Each is the register of its clock nearest the mean arrival at SS, TT and FF
together. The SDC files therefore serve a
flat analysis of ``gce.v`` with ``gce.spef``, where these pins exist, while
the Liberty models carry the port timing as tables of their own. Each timing
model is written in a separate timer session at one corner. The timer sets the
constraints' derates aside while it writes a model, so the SoC must apply its
own on-chip variation to the model arcs, the setup and hold checks included.
In run r13 the constraints' 5% derates moved the compared arcs by 10 to 20 ps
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

It passed for these ports on the views of run r13 in both modes at all three
corners. The other ports of each group are not compared.

Reports
-------

``make signoff`` writes the project's own reports on a run into the run's
build folder. The stage report gives the worst arrival of every internal
register-to-register stage of the pixel path at SS with extracted parasitics.
The lowest is 656.4 ps in run r13 (72.2% of the period, stage 10 to 11),
against at least 55%. The fanout report gives the register outputs of the
pixel path and the parameter table with the most loads, the span of their
loads and their worst setup slack. The most is 18 loads in run r13, against at
most 24.

The reports of the release run r13 are kept in the repository under runs/r13.
stage_report.txt is its whole stage report and fanout_report.txt its whole
fanout report. worst_paths.txt holds the worst setup path and the worst hold
path of each mode from its sign-off timing reports. clock_report_slow.txt,
clock_report_typical.txt and clock_report_fast.txt are its clock reports, and
scan_enable_slow.txt, scan_enable_typical.txt and scan_enable_fast.txt its
``scan_en`` arrivals, at SS, TT and FF. Reports of run r10 stay under runs/r10.

Open items
----------

* Sign-off's IR analysis charges each macro its Liberty power plus 3 mW, which
  came to 9.05 mW a macro in run r13 (estimate), where the specification sets
  3 mW a macro. It stands in signoff/pending as ``macro_power``. The higher
  figure errs on the safe side, since it can only raise the drop.
* One SPEF is delivered for SS, TT and FF, because the kit's extraction rules
  hold one model. A corner-specific extraction is not available.
* A placer that treats the block as a rectangle of the abstract's SIZE will
  block the notch. The SoC's cells there need a placer that reads the
  obstructions.
* The GDS of run r13 carries the database's placement blockages as boxes on
  layer 31/0, which the kit's layer map does not name. One of them covers the
  whole notch and four lie beside the macros' pin edges. A merge that keeps
  all layers brings the box over the notch into the SoC's layout.
* The SRAM macros are the kit's fake macro. Each figure that rests on its
  typical-only model is an estimate, and a production macro needs a new run of
  the flow and of sign-off.
* Power at the full pixel rate has not been measured. The workload keeps DE
  high for 40.5% of the cycles, whereas a 4K120 stream keeps it high for about
  90%. Its 3840 x 2160 active pixels at 120 Hz are 995.3 Mpix/s, which is 90.5%
  of the 1.1 GHz pixel clock.
* No sign-off check times ``scan_en``. Its window above rests on the
  arrivals of ``report-scan-enable``, which holds them to no limit. No scan
  description other than the netlist is handed off, and the block has no
  memory test logic.
