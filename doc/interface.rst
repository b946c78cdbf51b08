Pinhel-GCE interface
====================

The engine is configured and observed through a 16-bit register ring on
``clk_ring`` and moves pixels on ``clk_pix``. The two clocks are asynchronous.
This document gives what is seen at the ports of ``gce`` and in its registers,
so that the block can be verified from it alone. The function applied to the
pixels is given in the Pinhel-GCE specification, which also fixes the pixel
latency ``LATENCY`` (18 register stages) and the number of hue sectors
``SECTORS`` (16).

Ports
-----

Both clocks run at all times, including during reset. Input and output delays
are those of the block's timing constraints at the slow corner. The budget is
the time left inside the block for the path between the pin and the first or
last register.

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 10 14 43

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge of die
     - Use and timing
   * - ``clk_pix``
     - in
     - 1
     -
     - south, centre
     - pixel clock, 909 ps (1.1 GHz)
   * - ``clk_ring``
     - in
     - 1
     -
     - south, centre
     - ring clock, 10 ns (100 MHz), asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - in
     - 1
     - none
     - south
     - pixel reset, active low, asynchronous, synchronized inside
   * - ``rst_ring_n``
     - in
     - 1
     - none
     - south
     - ring reset, active low, asynchronous, synchronized inside
   * - ``pix_in_rgb``
     - in
     - 36
     - ``clk_pix``
     - west
     - R [35:24], G [23:12], B [11:0], unsigned. Input delay 364 ps, 545 ps
       left to the input port registers
   * - ``pix_in_de``, ``pix_in_sof``, ``pix_in_eol``
     - in
     - 1
     - ``clk_pix``
     - west
     - data enable, start of frame, end of line. Same timing as
       ``pix_in_rgb``
   * - ``pix_out_rgb``
     - out
     - 36
     - ``clk_pix``
     - east, below the notch
     - same format as ``pix_in_rgb``. Output delay 409 ps, about 400 ps
       left after the output port registers
   * - ``pix_out_de``, ``pix_out_sof``, ``pix_out_eol``
     - out
     - 1
     - ``clk_pix``
     - east, below the notch
     - same timing as ``pix_out_rgb``
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``clk_ring``
     - south
     - ring flits from the previous node. Input delay 4.5 ns
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``clk_ring``
     - south
     - ring flits to the next node, driven by registers. Output delay 4.5 ns
   * - ``scan_en``
     - in
     - 1
     - none
     - south
     - scan shift enable, also the test enable of every clock gate. Held low
       in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - see use
     - south
     - scan chains 0 to 14 on ``clk_pix``, chain 15 on ``clk_ring``. Shifted
       at 100 MHz with 4.5 ns input and output delay. ``scan_out`` is 0
       until the chains are stitched

Every input is sampled on the rising edge of its clock. Every output changes
only after a rising edge of its clock.

Pixel interface
---------------

A pixel is transferred on every ``clk_pix`` cycle in which ``pix_in_de`` is
high. There is no backpressure, so the source may present a pixel on every
cycle. ``pix_in_sof`` marks the first pixel of a frame and ``pix_in_eol`` the
last pixel of a line. Both are ignored while ``pix_in_de`` is low, and blanking
is any run of cycles with ``pix_in_de`` low. A frame holds at least two pixels.

A pixel presented in cycle *c* leaves in cycle *c* + ``LATENCY`` with its DE,
SOF and EOL delayed by the same count. Cycles with DE low pass through the
same delay, so the output timing is a copy of the input timing. While
``pix_out_de`` is low, ``pix_out_sof`` and ``pix_out_eol`` are low and
``pix_out_rgb`` holds the value of the last pixel that left with DE high, or
zero if no pixel has left since the pixel reset.

Register ring
-------------

Engines are chained by the ring, each forwarding what it receives on
``ring_in`` to ``ring_out``. A flit is transferred on every ``clk_ring`` cycle
with ``ring_in_valid`` high. There is no backpressure.

Packets
~~~~~~~

A packet is a header flit followed by one data flit on the next cycle. At least
one idle cycle (valid low) separates two packets.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Flit
     - Bits
     - Content
   * - header
     - [15]
     - 1 for a write, 0 for a read
   * - header
     - [14:10]
     - hop count
   * - header
     - [9:0]
     - register address
   * - data
     - [15:0]
     - write data, or the read data after the addressed node

A valid flit that follows a cycle with a valid header is a data flit. Any other
valid flit is a header. A header without a data flit on the next cycle is
dropped, so a packet cut by a reset does not shift the framing of later
packets. Such a lone header and a data flit whose header was lost are still
forwarded.

Forwarding
~~~~~~~~~~

Every node copies every valid flit from ``ring_in`` to ``ring_out`` exactly one
``clk_ring`` cycle later, and ``ring_out_valid`` is the input valid delayed by
one cycle. ``ring_out_data`` is 0 in cycles with ``ring_out_valid`` low. Each
forwarded header leaves with its hop count decremented by one modulo 32,
including the header of the packet that the node serves, and with bits [15]
and [9:0] unchanged.

A header that arrives with a hop count of 0 addresses this node:

* a write applies the data flit to the register at the address on the edge
  that samples the data flit, and the data flit is forwarded unchanged;
* a read forwards the register's value in place of the data flit. The value is
  the one held before that edge, so a read sees every earlier write.

A packet whose header carries hop count *h* is served by the (*h* + 1)-th node
downstream of the sender. The hop field thus addresses at most 32 engines, which
is the longest ring. A packet returns to the sender with hop count
(*h* - *N*) mod 32 after a ring of *N* engines. Unmapped addresses read as 0 and
ignore writes.

Registers
---------

This is the register map of releases 1.2 and 1.3. All registers are 16 bits
wide. Bits not listed read as 0 and ignore writes. Reset values are those after
a ring reset. The configuration registers are staging registers: software
writes them and then commits them, and the pixel domain uses a copy that
changes only at a committed frame boundary. Their reset values are those of the
active configuration after a pixel reset.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0xCE10
     - 0xCE00 plus ``SECTORS``
   * - 0x001
     - ``CONTROL``
     - RW, staged
     - 0x0000
     - [0] ``bypass`` (every pixel passes unchanged), [1] ``stats_enable``
       (frames are counted into the histogram), [2] ``solver_enable`` (the
       solver runs on every counted frame), [3] ``hist_hold`` (counting stops
       after the next solve, and the solve does not clear the bins)
   * - 0x002
     - ``CHROMA_SHIFT``
     - RW, staged
     - 0x0006
     - [2:0] right shift from chroma to histogram bin
   * - 0x003
     - ``IIR_SHIFT``
     - RW, staged
     - 0x0000
     - [2:0] shift of the solver's smoothing filter
   * - 0x004
     - ``PERCENTILE``
     - RW, staged
     - 0x00FA
     - [7:0] percentile of the solve, units of 1/256
   * - 0x005
     - ``KNEE_FRACTION``
     - RW, staged
     - 0x00C0
     - [7:0] knee as a fraction of the boundary, units of 1/256
   * - 0x006
     - ``LINE_COUNT``
     - RW, staged
     - 0x0870
     - [11:0] active lines (EOL with DE) after which a counted frame is solved
   * - 0x008 + 3 *row* + *col*
     - ``COEF_0`` to ``COEF_8``
     - RW, staged
     - see below
     - [13:0] matrix coefficient ``m[row][col]``, signed S1.12. Reads return
       bit 13 in bits [15:14], and writes ignore bits [15:14]
   * - 0x020
     - ``COMMIT``
     - WO, reads status
     - 0x0000
     - a write with bit [0] set commits the staging registers. A write with
       bit [0] clear has no effect and sets no status bit, also while a commit
       is pending. Reads return [0] commit pending
   * - 0x021
     - ``STATUS``
     - RO, W1C
     - 0x0000
     - see the status table
   * - 0x030
     - ``ACCESS_ADDR``
     - RW
     - 0x0000
     - [4:0] sector, [10:5] histogram bin, [12:11] table parameter (0 knee,
       1 slope, 2 boundary), [13] table bank (0 shadow, 1 active). The
       sector field has 5 bits for every ``SECTORS``
   * - 0x031
     - ``ACCESS_WDATA_LO``
     - RW
     - 0x0000
     - write data [15:0]. A table write uses bits [11:0]
   * - 0x032
     - ``ACCESS_WDATA_HI``
     - RW
     - 0x0000
     - write data [31:16], for the histogram only
   * - 0x033
     - ``ACCESS_GO``
     - WO, reads status
     - 0x0000
     - a write starts an access: [0] 1 for a write, 0 for a read, [2:1]
       target (0 parameter table, 1 histogram, 2 load command, 3 reserved).
       Bit [0] is ignored for targets 2 and 3. Reads return [0] access busy
   * - 0x034
     - ``ACCESS_RDATA_LO``
     - RO
     - 0x0000
     - read data [15:0] of the last completed access
   * - 0x035
     - ``ACCESS_RDATA_HI``
     - RO
     - 0x0000
     - read data [31:16] of the last completed access

The coefficient reset values give the opponent matrix of the specification:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Row
     - Output
     - *col* 0 (R)
     - *col* 1 (G)
     - *col* 2 (B)
   * - 0
     - I
     - 0x0400 (0.25)
     - 0x0800 (0.5)
     - 0x0400 (0.25)
   * - 1
     - A
     - 0x0800 (0.5)
     - 0xF800 (-0.5)
     - 0x0000
   * - 2
     - B
     - 0x0400 (0.25)
     - 0x0400 (0.25)
     - 0xF800 (-0.5)

Status
~~~~~~

Level bits follow the state of the block. Sticky bits are set by an event and
cleared by writing 1 to them, and a write of 0 leaves them unchanged. An event
in the same cycle as the clearing write leaves the bit set. Level bits that
come from the pixel domain are up to four ``clk_ring`` cycles old. Sticky bits
set from the pixel domain (``late_sof``, ``table_swapped``, ``frame_skipped``)
are set within four ``clk_ring`` cycles plus two ``clk_pix`` cycles of their
event.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 60

   * - Bit
     - Name
     - Type
     - Meaning
   * - 0
     - ``commit_pending``
     - level
     - a commit has been accepted and not yet acknowledged
   * - 1
     - ``access_busy``
     - level
     - an access has been started and not yet completed
   * - 2
     - ``reset_hold``
     - level
     - a reset of either domain holds the commit and access handshakes
   * - 3
     - ``solver_busy``
     - level
     - the solver is running
   * - 4
     - ``table_ready``
     - level
     - the shadow bank is complete and waits for the next swap
   * - 5
     - ``frame_counted``
     - level
     - the current frame is being counted into the histogram
   * - 6
     - ``hist_held``
     - level
     - the bins of a frame solved with ``hist_hold`` set are held, and no
       frame is counted until ``hist_hold`` is committed clear
   * - 8
     - ``write_ignored``
     - sticky
     - a write to a staging register or ``COMMIT`` while a commit was
       pending, or to ``ACCESS_ADDR``, ``ACCESS_WDATA_LO``,
       ``ACCESS_WDATA_HI`` or ``ACCESS_GO`` while an access was busy, was
       ignored. A write to ``ACCESS_RDATA_LO`` or ``ACCESS_RDATA_HI`` sets
       nothing
   * - 9
     - ``reset_refused``
     - sticky
     - a commit or access was refused, or a pending one dropped, because a
       reset held the handshakes
   * - 10
     - ``access_refused``
     - sticky
     - an access was refused in the pixel domain (see indirect access)
   * - 11
     - ``late_sof``
     - sticky
     - a SOF arrived before ``LINE_COUNT`` lines of a counted frame, which
       was then discarded
   * - 12
     - ``table_swapped``
     - sticky
     - the active bank was loaded from the shadow bank
   * - 13
     - ``frame_skipped``
     - sticky
     - a SOF that would otherwise have started a counted frame came while a
       solver run (solve, clear or load-only) had not ended, or before the
       frame ahead of it had reached the solver, so the frame was not counted
       (Pinhel-GCE specification, Skipped frames). Added in release 1.2

Commit
------

A new configuration is written to the staging registers and then committed by a
write of 1 to ``COMMIT``. The handshake runs as follows:

1. The write to ``COMMIT`` sets ``commit_pending`` and sends a commit toggle to
   the pixel domain. While ``commit_pending`` is set, the staging registers
   hold their values.
2. When the synchronized toggle arrives, the pixel domain captures every
   staging register into a snapshot and marks it ready.
3. The next SOF pixel sampled by the input port registers with a snapshot
   ready takes the commit. A commit flag then travels beside that SOF through
   the pipeline, and each unit loads its copy of the configuration from the
   snapshot as the flag passes. The whole frame that starts with this SOF, and
   every later frame, sees the new configuration, and no pixel sees a mix.
4. When the flag leaves the last stage, an acknowledge toggle returns to the
   ring domain and clears ``commit_pending``.

Counting the ``clk_pix`` edges after the ``clk_ring`` edge that applies the
``COMMIT`` write, a SOF sampled at the 6th edge or later takes the commit, and
one sampled at the 3rd edge or earlier does not. In between either SOF can take
it. ``commit_pending`` clears at most ``LATENCY`` + 3 ``clk_pix`` cycles plus 4
``clk_ring`` cycles after the taking SOF was sampled. A commit waits as long as
no SOF arrives.

Indirect access
---------------

The parameter table, the histogram bins and the load command are reached
through ``ACCESS_ADDR``, ``ACCESS_WDATA_LO``, ``ACCESS_WDATA_HI`` and a write
to ``ACCESS_GO``. The write to ``ACCESS_GO`` sets ``access_busy`` and sends an
access toggle to the pixel domain, which captures the access registers, carries
out the access, and returns an acknowledge toggle with the read data and a
refusal flag. The acknowledge loads ``ACCESS_RDATA_LO`` and ``ACCESS_RDATA_HI``,
sets ``access_refused`` when the access was refused, and clears
``access_busy``. While ``access_busy`` is set, the ``ACCESS_*`` registers hold
their values.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Target
     - Access
     - Refused, with read data 0, when
   * - 0, table read
     - returns the 12-bit knee, slope or boundary of the sector in the
       selected bank in ``ACCESS_RDATA_LO`` [11:0]
     - the parameter is 3 or the sector is ``SECTORS`` or more
   * - 0, table write
     - writes ``ACCESS_WDATA_LO`` [11:0] into the shadow bank
     - the bank is the active one, the parameter is 3, the sector is
       ``SECTORS`` or more, or the solver is enabled, busy or due to solve
   * - 1, histogram read
     - returns the 32-bit count of (sector, bin)
     - the sector is ``SECTORS`` or more
   * - 1, histogram write
     - writes the 32-bit count of (sector, bin)
     - the sector is ``SECTORS`` or more
   * - 2, load command
     - marks the shadow bank ready without a solve, so the next SOF swaps it
       into the active bank
     - the solver is enabled
   * - 3
     - none
     - always

Read data of a write and of a load command is 0. The solver counts as enabled
when its active ``solver_enable`` copy is set, so a commit that changes
``solver_enable`` acts on table writes and load commands from the cycle in
which the SOF pixel that takes it is in the histogram's input register. The
solver is due to solve from the end of every counted frame, whatever its
``solver_enable``, until its run starts, and from a late SOF until its clear
starts. A table write is refused in these drains as well, because the run uses
the ``solver_enable`` of the frame's SOF and would overwrite the bank.

A table access and a load command complete within 10 ``clk_pix`` cycles of the
``clk_ring`` edge that applies the ``ACCESS_GO`` write, whether or not the
load-only run has to wait. A histogram access that does not wait completes
within 16 ``clk_pix`` cycles of that edge, and one that waits within 10
``clk_pix`` cycles of the end of the run that held it back. The load-only run
waits until the solver is idle and no counted frame is in progress, and
``table_ready`` rises when it has run. When nothing holds the run back,
``table_ready`` rises within 8 ``clk_pix`` cycles of that ``clk_ring`` edge.
Counting the ``clk_pix`` edges after it, a SOF sampled at the 1st edge or later
then swaps the written bank in. A SOF sampled at the last ``clk_pix`` edge
before the ``clk_ring`` edge can take the swap or leave it to the next SOF, and
an earlier one does not. A pixel reset drops a load-only run that still waits.
A histogram access waits until the solver and the histogram update pipeline are
idle and no counted frame is in progress. ``access_busy`` clears within 4
``clk_ring`` cycles of the completion.

A pixel reset starts a clear of every histogram bin, which counts as a solver
run, so ``solver_busy`` is set while it runs. The clear takes 128 ``clk_pix``
cycles from the edge at which the pixel logic leaves reset, so it ends by the
134th ``clk_pix`` edge after ``rst_pix_n`` rises. Table reads are served during
the clear, and a load command completes with its load-only run following the
clear.

Requests that meet
------------------

The commit and access handshakes are independent, so their order against each
other is free. Where requests meet on one register or resource, the outcome is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - staging write while ``commit_pending``
     - ignored, ``write_ignored`` set
   * - ``COMMIT`` write while ``commit_pending``
     - ignored, ``write_ignored`` set, the pending commit goes on
   * - write to ``ACCESS_ADDR``, ``ACCESS_WDATA_LO``, ``ACCESS_WDATA_HI`` or
       ``ACCESS_GO`` while ``access_busy``
     - ignored, ``write_ignored`` set, the busy access goes on
   * - table access and pixel traffic
     - the pixels read the active bank unchanged. A read of the active bank
       in the cycle of a swap returns the value before or after the swap
       (order free)
   * - table write and a pending swap (``table_ready``)
     - the write lands in the shadow bank. It joins the swap if it lands
       before the swapping SOF enters the table stage (order free)
   * - table write while the solver is enabled, busy or due to solve
     - refused, ``access_refused`` set, the table unchanged
   * - table write during the clear that follows a pixel reset
     - refused, ``access_refused`` set, the table unchanged. After a pixel
       reset the table is written once ``solver_busy`` reads clear
   * - load command while the solver is enabled
     - refused, ``access_refused`` set, ``table_ready`` unchanged
   * - load command while the solver is busy or a frame is counted
     - completes, and the load-only run follows when both have ended
   * - load-only run whose last edge is the swap edge, the one that writes
       the SOF pixel into stage 9 (``table_ready`` already high)
     - the swap takes the shadow bank, which the run leaves unchanged, and
       ``table_ready`` ends clear. When the run's last edge is the one after
       the swap edge, ``table_ready`` stays set, so the next SOF swaps the
       same bank in again
   * - histogram access and pixel traffic or the solver
     - waits until the solver and update pipeline are idle and no counted
       frame is in progress
   * - commit and indirect access
     - independent, order free
   * - event in the same cycle as its W1C clear
     - the bit stays set

Resets
------

Each reset port is synchronized by two flip-flops of its own clock and then
distributed through three register levels, so the logic takes the change on
the sixth edge after the port changes, or on the seventh when the first
synchronizer stage resolves late. Both resets may be asserted at any time,
alone or together, and each must be held low for at least its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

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

The earliest of these events is one edge sooner, since the first synchronizer
stage can resolve either way. Transfers presented between the fall and the
point where the logic is held are taken in and then cleared, and so are lost.

Pixel reset alone
~~~~~~~~~~~~~~~~~

While the pixel logic is held in reset, no pixel is accepted, ``pix_out_de``,
``pix_out_sof`` and ``pix_out_eol`` are low and ``pix_out_rgb`` is 0, and
``solver_busy`` reads 1 while ``table_ready``, ``frame_counted`` and
``hist_held`` read 0. A pixel reset clears DE, SOF, EOL and the commit flag in
the pipeline, loads both table banks with the identity (knee and boundary 4095,
slope 2048), returns every active configuration copy to the reset values of the
register table, resets the solver and the histogram control, and starts a clear
of every histogram bin. The ring keeps forwarding, and every register keeps its
value, so after a pixel reset the staging registers may differ from the active
configuration until the next commit.

Ring reset alone
~~~~~~~~~~~~~~~~

While the ring logic is held in reset, ``ring_out_valid`` is low,
``ring_out_data`` is 0, and every flit that arrives is discarded. A ring reset
returns the ring node and every register to its reset value. The pixel path
keeps its active configuration, the table, the histogram and the solver state,
and keeps running.

Handshakes across a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset is also synchronized into the other domain. Both ends of the commit
and access handshakes are held in reset while either reset is asserted, and for
at least 4 ``clk_ring`` cycles each time, so that no toggle left over from
before the reset is taken as a new request or acknowledge. ``reset_hold``
shows this state in the ring domain.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - ``COMMIT`` or ``ACCESS_GO`` written while ``reset_hold`` is set
     - refused, ``reset_refused`` set, nothing is sent
   * - ``COMMIT`` or ``ACCESS_GO`` in a packet whose header is sampled up to
       the 6th ``clk_ring`` edge after ``rst_ring_n`` rises
     - dropped with its packet up to the 5th edge, with no status bit set, and
       dropped or accepted at the 6th (order free). From the 7th edge the
       request is accepted
   * - pixel reset while a commit is pending
     - the commit is dropped, ``commit_pending`` clears, ``reset_refused`` is
       set. The active configuration takes its reset values
   * - pixel reset while an access is busy
     - the access is dropped, ``access_busy`` clears, ``reset_refused`` is
       set, and ``ACCESS_RDATA_*`` keep their values
   * - ring reset while a commit is captured but not yet taken
     - dropped. The active configuration is unchanged
   * - ring reset while the commit flag travels
     - completes from the snapshot, so the frame keeps one configuration
   * - ring reset in any other step of a commit
     - a commit taken by a SOF before the hold reaches the pixel domain
       completes, and any other is dropped (order free). Every frame sees one
       configuration
   * - ring reset while an access is busy
     - an access that has reached the table or a histogram macro completes
       within 8 ``clk_pix`` cycles, before ``reset_hold`` clears, and its read
       data are discarded. Any other is dropped, including a histogram access
       that waits for the solver or a counted frame, and such a write never
       lands. Either way the ring registers return to their reset values, and
       a write that has reached the table or a macro may or may not have
       landed (order free)
   * - ``COMMIT`` or ``ACCESS_GO`` written after a pixel reset and before
       ``reset_hold`` rises
     - dropped as if it had been pending at the reset. The pixel domain
       ignores requests from its reset until the hold reaches it
   * - both resets together
     - both domains return to their reset state, with no commit or access
       left over

A pixel reset sets ``reset_hold`` no later than 5 ``clk_ring`` cycles after
``rst_pix_n`` falls, and ``reset_hold`` clears no later than 9 ``clk_ring``
cycles after ``rst_pix_n`` rises. After a ring reset, ``reset_hold`` is clear
by the time the ring logic leaves reset. When the two resets overlap,
``reset_hold`` is set while either holds it and clears by the later of these
two points. Pixel-domain events (``late_sof``, ``table_swapped``,
``frame_skipped``) that occur while ``reset_hold`` is set are not recorded. An
event in the four ``clk_ring`` cycles before ``reset_hold`` rises, or in the
four ``clk_pix`` cycles after it clears, may or may not be recorded (order
free).
