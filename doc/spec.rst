Pinhel-GCE specification
========================

The gamut compression engine (GCE) sits between the compositor and the dither
stage of one display pipe. It takes one 36-bit linear RGB pixel on every cycle
of ``clk_pix`` (1.1 GHz), converts it to an opponent space of luma I and two
chroma axes A and B, finds the pixel's hue sector and chroma, compresses chroma
above a per-sector knee, and mixes the result back into RGB. Every pixel is also
counted into a hue-by-chroma histogram held in SRAM. During vertical blank a
solver turns the histogram into the next frame's knees and slopes. A 16-bit
register ring on ``clk_ring`` (100 MHz, asynchronous to ``clk_pix``) configures
the block.

Ports, registers and the ring protocol are given in the interface description
(Pinhel-GCE interface). This document gives the function, the timing plan and
the physical plan.

Size
----

The block is parameterized by ``SECTORS``, the number of hue sectors, which the
requirements allow from 16 to 32. This implementation has ``SECTORS = 16``, so
the histogram holds 16 x 64 bins in four SRAM macros. Throughput does not
depend on ``SECTORS``.

The value was chosen by cell count, against the requirement of about 48,000
placed cells. At RTL commit 17a65e7, with the flow of that commit, 16 sectors
gave the placed cell count nearest that figure, whereas 24 sectors gave 54,435
placed cells. The counts below come from the flow's synthesis and global
placement of that RTL at each value of ``SECTORS``. Apart from the synthesis
at 24 sectors, which is that of runs r1 to r3, they were taken in trials that
have no run record.

=======  ======================  ============================
SECTORS  Cells after synthesis   Cells after global placement
=======  ======================  ============================
24       50,080                  54,435
20       48,550                  not placed
16       45,017                  50,073
=======  ======================  ============================

Placement added 9% and 11% at 24 and 16 sectors, which puts 20 sectors at
52,800 to 54,000 placed cells (estimate).

The RTL is frozen at ``SECTORS = 16`` and a latency of 18 cycles, together with
the outline in Floorplan. From the freeze on, a change to the RTL needs a
reason from a report, a review finding or a failing test, and its commit gives
that reason.

Notation
--------

All values are integers. ``rnd(v, k)`` is ``floor((v + 2^(k-1)) / 2^k)`` for
``k`` of at least 1, the round-half-up of ``v / 2^k``, which for negative ``v`` is
an arithmetic right shift of ``v + 2^(k-1)``. ``clamp(v, lo, hi)`` limits ``v`` to
the closed range. ``>>`` on a non-negative value is a logical right shift. Every
product is rounded with ``rnd`` to its stated width before it is used, and no
other rounding takes place. Widths below are the exact ranges of the values, so
the RTL may use any width that holds them.

Pixel function
--------------

Input and output pixels carry R in bits 35:24, G in 23:12 and B in 11:0, each
unsigned 12 bits. Only pixels with DE high are processed. SOF and EOL are valid
only with DE.

Opponent conversion
~~~~~~~~~~~~~~~~~~~

The matrix has nine signed S1.12 coefficients ``m[row][col]`` (14 bits, range
-8192 to 8191, so -2.0 to just under 2.0). Row 0 gives I, row 1 gives A and row 2
gives B, and columns 0, 1 and 2 take R, G and B. Each product is rounded on its
own, as required by the rounding rule::

    p[row][col] = rnd(x[col] * m[row][col], 12)          -8190 .. 8190
    I = p[0][0] + p[0][1] + p[0][2]                      -24570 .. 24570
    A = p[1][0] + p[1][1] + p[1][2]
    B = p[2][0] + p[2][1] + p[2][2]

The reset matrix is I = (R + 2G + B) / 4, A = (R - G) / 2 and
B = (R + G - 2B) / 4, which keeps chroma below 4096 for every input.

Chroma
~~~~~~

::

    ax = |A|, bx = |B|                                   0 .. 24570
    swap = bx > ax
    mx = swap ? bx : ax
    mn = swap ? ax : bx
    c  = min(rnd(30 * mx + 15 * mn, 5), 4095)            0 .. 4095

``c`` is the alpha-max-beta-min estimate of the chroma magnitude with
alpha = 15/16 and beta = 15/32, which is within 6.3% of the true magnitude. It is
held at 12 bits, so that a knee and boundary of 4095 pass every pixel unchanged.
The products by 30 and 15 are shift-add constants and are exact.

The colour differences used by the output mix are computed at the same point::

    d[col] = x[col] - I                                  -24570 .. 28665

Reciprocal
~~~~~~~~~~

``recip(v)`` takes an unsigned value ``v`` of up to 16 bits and returns a
normalized reciprocal ``(r, e)`` with ``1/v`` close to ``r * 2^(-16-e)``. A value
of 0 is treated as 1::

    e = floor(log2(max(v, 1)))                           0 .. 15
    n = max(v, 1) << (15 - e)                            32768 .. 65535
    k = n[14:9], t = n[8:0]
    r = T[k] - rnd(D[k] * t, 9)                          32768 .. 65536

The table holds 64 entries ``T[k] = floor(2^22 / (64 + k) + 1/2)`` (T[0] = 65536),
with ``T[64] = 32768`` and
``D[k] = T[k] - T[k+1]`` (at most 1008). The RTL stores T and D for k = 0 to 63;
both are produced by the table generator of the reference model, and the
generated tables in the RTL say so.

Two copies run side by side: one for ``mx`` (giving ``r_m, e_m``) and one for ``c``
(giving ``r_c, e_c``).

Hue
~~~

The ratio of the smaller chroma axis to the larger is formed from the
normalized reciprocal, with the smaller axis shifted by the larger one's
exponent, so no denormalization is needed::

    nm    = mn << (15 - e_m)                             0 .. 65535
    ratio = min(rnd(nm * r_m, 19), 4095)                 0 .. 4095

``ratio`` is unsigned with 12 fraction bits and is held below 1.0, which keeps
``mx = mn`` pixels inside the arctangent table.

The arctangent table gives the angle within one octant in units of 1/16 of the
10-bit angle step (2 pi / 1024)::

    j = ratio[11:6], u = ratio[5:0]
    theta = U[j] + rnd(E[j] * u, 6)                      0 .. 2048
    q8 = rnd(theta, 4)                                   0 .. 128

``U[j] = floor(atan(j / 64) * 8192 / pi + 1/2)`` for j = 0 to 64 (U[64] = 2048),
and ``E[j] = U[j+1] - U[j]`` (at most 41). ``q8`` is the angle
inside the octant. The octant fold gives the 10-bit hue angle, with A on the
x axis and B on the y axis, and zero counted as positive::

    q   = swap ? 256 - q8 : q8                           0 .. 256
    phi = A >= 0 and B >= 0 : q
          A <  0 and B >= 0 : 512 - q
          A <  0 and B <  0 : 512 + q
          A >= 0 and B <  0 : 1024 - q
    phi = phi mod 1024                                   0 .. 1023

The sector and the fraction inside it follow exactly from the angle::

    h = phi * SECTORS                                    0 .. 1023 * SECTORS
    s = h >> 10                                          0 .. SECTORS - 1
    f = h mod 1024                                       0 .. 1023
    s1 = (s + 1) mod SECTORS

Knee, slope and boundary
~~~~~~~~~~~~~~~~~~~~~~~~

Each sector has a knee ``K`` and a boundary ``G`` (unsigned 12 bits, chroma units)
and a slope ``S`` (unsigned Q1.11, 2048 is 1.0). All three are interpolated
between sectors ``s`` and ``s1`` of the active bank::

    P_i = P[s] + rnd((P[s1] - P[s]) * f, 10)             0 .. 4095, for P in K, S, G

Compression
~~~~~~~~~~~

::

    below = c <= K_i
    cc    = K_i + rnd((c - K_i) * S_i, 11)               when not below
    c'    = min(cc, G_i)                                 0 .. 4095

Below the knee ``c'`` is ``c``; it is not used there, since the gain is forced.

Gain and output
~~~~~~~~~~~~~~~

The gain is unsigned Q1.12, so 4096 is 1.0::

    g = 4096                                             when below or bypass
    g = min(rnd(c' * r_c, 4 + e_c), 8191)                otherwise
    o[col] = clamp(I + rnd(g * d[col], 12), 0, 4095)

With ``g = 4096`` the rounding is exact, so ``o = x`` for every pixel below the knee
and for every pixel in bypass. Pixels with DE low are not processed, and the
output data hold the value of the last pixel with DE high (zero after reset).

Histogram
~~~~~~~~~

Each pixel with DE high in a counted frame increments one bin. Its sector is
the nearest one, ``sn = (s + f[9]) mod SECTORS``, so a sector's statistics are
centred where its knee and slope apply in full. Its bin is
``b = min(c >> chroma_shift, 63)``. Counts are 32 bits and saturate at
2^32 - 1.

Solver
~~~~~~

For each sector the solver computes, from the frame's counts ``H[b]``::

    total  = H[1] + ... + H[63]                          up to 38 bits
    target = (total * percentile) >> 8
    b*     = the smallest b in 1 .. 63 with H[1] + ... + H[b] >= target
    new    = min(((b* + 1) << chroma_shift) - 1, 4095)

Bin 0 is counted but left out, because grey and black pixels have no hue. The
percentile is unsigned 8 bits in units of 1/256.

The smoothed chroma is kept in a state ``z`` with 8 fraction bits (20 bits in
all), so that a shift of up to 7 still converges from both sides::

    z = new << 8                                         first solve after reset
    z = z + (((new << 8) - z) >>> iir_shift)             otherwise, arithmetic shift
    st = rnd(z, 8)                                       0 .. 4095

Knee and slope follow from the sector's boundary ``G`` in the shadow bank and
the knee fraction (unsigned 8 bits, units of 1/256)::

    st <= G :  K = G, S = 2048
    st >  G :  K = rnd(G * knee_fraction, 8)
               S = floor(((G - K) * 4096 + (st - K)) / (2 * (st - K)))

The slope is the rounded-half-up quotient ``(G - K) * 2048 / (st - K)``, computed
by the sequential divider, and is below 2048.

Resets and crossings
--------------------

Every flip-flop has a synchronous reset or none. Each reset port enters its own
``gce_reset_sync``: a two-flop synchronizer (``gce_sync``), a root register, a
branch level and a leaf level. No register of the tree drives more than 24
loads, and the replicas are kept apart in synthesis. The leaves give the
active-high ``rst_pix`` and ``rst_ring`` copies, and the root is the early
indication that is sent to the other domain. A port change therefore reaches
the logic on the sixth edge of its clock, or the seventh when the first
synchronizer stage resolves late. A clock gate in front of registers with a
reset is open while its reset copy is high, so those registers take their reset
values on the same edge (see Clock gating).

Reset hold
~~~~~~~~~~

The commit and access handshakes are two-phase toggles, and a toggle that one
end clears while the other still holds it would read as a new request or
acknowledge. ``gce_regs`` therefore forms a ring-domain hold from the ring root
and from the synchronized pixel root, and ``gce_pix_config`` receives it
through its own synchronizer. The hold clears both ends of both handshakes and
the three status event toggles. A pixel reset also clears the commit and access
state of ``gce_pix_config`` at once, but its toggles only when the hold arrives,
when the ring end is already held. Every toggle is thus cleared while the ring
end is held, and the ring end follows the returning values without taking them
as events.

The pixel logic can leave a short reset before its hold arrives, and the ring
end accepts requests until the hold rises there. ``gce_pix_config`` therefore
ignores both request toggles from its reset until it has seen the hold, so a
request from that gap is dropped at both ends. The hold also cancels an access
that waits in the pixel end and has not reached the table or a histogram
macro, and it sends no acknowledge for it. An access that has reached its port
ends within 8 ``clk_pix`` cycles, inside the hold, so the pixel end is idle
when the hold clears and takes the next request at once.

The hold lasts at least four ``clk_ring`` cycles. It reaches the pixel-domain
registers within four ``clk_pix`` cycles including the crossing delay, which is
less than one ``clk_ring`` period, and the cleared toggles then need up to
three ``clk_ring`` edges to pass the ring synchronizers. A hold that starts
from a pixel reset is stretched to this length by a two-bit counter, because
the pixel reset can be shorter than four ``clk_ring`` cycles. A hold that
starts from a ring reset follows the ring root, so it ends one edge before the
ring leaves reset and a request in the first packet after a ring reset is
accepted.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

Inside its own domain each reset needs one edge with the leaves high, plus one
cycle for the first synchronizer stage, so two cycles. The other domain sets
the binding figure:

* The pixel root must be seen by the ring synchronizer, so it must span two
  ``clk_ring`` periods (20 ns, or 22.0 ``clk_pix`` periods rounded up to 23).
  One cycle more covers a late or early resolution of the first pixel
  synchronizer stage, so ``rst_pix_n`` must be low for at least 24 ``clk_pix``
  cycles (21.8 ns).
* The ring reset must keep the hold for the round trip above without the
  stretch, so ``rst_ring_n`` must be low for at least 4 ``clk_ring`` cycles
  (40 ns).

The histogram clear that follows a pixel reset runs after the reset and does
not lengthen it.

Clock relation of the commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The staging registers cross to the pixel domain without a synchronizer, as a
word qualified by the commit toggle. The pixel end loads its snapshot within
four ``clk_pix`` cycles of the toggle, and the ring end keeps the staging
registers locked from the toggle until the acknowledge returns, so the word is
stable when it is captured. A ring reset is the one event that changes staging
without that lock. It asserts the hold one edge after the ring root, and the
staging registers take their reset values two ``clk_ring`` edges later, while
the hold reaches the pixel end within three ``clk_pix`` cycles plus the
crossing delay. This relies on four ``clk_pix`` periods being shorter than one
``clk_ring`` period, which holds with a margin of about 2.7 at 909 ps against
10 ns. A snapshot captured just before the hold is therefore whole, and it is
dropped unless a SOF takes it first.

A commit flag that was taken before a ring reset completes from the snapshot.
The next capture needs the ring to leave reset and a new packet, at least six
``clk_ring`` cycles (60 ns) after the hold rises, whereas the flag leaves the
pipeline within ``LATENCY`` ``clk_pix`` cycles (16.4 ns), so the snapshot never
changes under a travelling flag.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Signal
     - Direction
     - Scheme
   * - ``rst_pix_n``, ``rst_ring_n``
     - port to own clock
     - reset, through ``gce_sync`` in ``gce_reset_sync``
   * - pixel root (``pix_reset``)
     - pixel to ring
     - synchronizer
   * - ``ring_hold``
     - ring to pixel
     - synchronizer
   * - ``commit_req``, ``access_req``
     - ring to pixel
     - synchronizer, toggle
   * - ``commit_ack``, ``access_ack``
     - pixel to ring
     - synchronizer, toggle
   * - ``late_sof_toggle``, ``frame_skipped_toggle``,
       ``swap_toggle``
     - pixel to ring
     - synchronizer, toggle
   * - ``status_solver_busy``, ``status_table_ready``,
       ``status_frame_counted``, ``status_hist_held``
     - pixel to ring
     - synchronizer, independent registered levels
   * - ``staging``
     - ring to pixel
     - qualified by ``commit_req``, enables the snapshot clock gate
   * - ``access_addr``, ``access_go``, ``access_wdata``
     - ring to pixel
     - qualified by ``access_req``, enables the access clock gate
   * - ``access_rdata``, ``access_refused``
     - pixel to ring
     - qualified by ``access_ack``, enables the read data clock gates

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of one
``clk_pix`` period, with hold not checked. Every source is a register, so no
synchronizer samples a glitch. A qualified word is stable from before its
toggle changes until the far end has loaded it, so the bound leaves it settled.
No scan chain ends on a first synchronizer stage, and each ends on a flop that
its own domain's reset sets, so ``scan_out`` is known once that reset has
reached the logic.

Clock gating
------------

Every clock gate is an instance of ``gce_clock_gate``, which wraps one ICGx1
cell. The cell's test enable is driven by ``scan_en``, so every gate is open in
shift mode. The wrapper ORs its reset input into the enable. That input is the
reset copy of the domain where the registers behind the gate have a reset, and
it is tied low where they have none and at the histogram macros.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Clocked through the gate
     - Enable
     - Open in reset
   * - data registers of pixel stage n
     - DE of stage n - 1 (``pix_in_de`` for stage 1)
     - yes
   * - coefficient copies
     - flagged SOF pixel sampled at stage 1
     - yes
   * - shadow and active fields of each table sector
     - solver or indirect write of the field, bank swap
     - yes
   * - histogram control, update slices, solver and divider
     - activity of the unit
     - yes
   * - staging and access registers of ``gce_regs``
     - register write while open, access start and acknowledge
     - yes
   * - snapshot, access and result registers of ``gce_pix_config``
     - commit capture, access start, result load
     - no (no reset)
   * - ``rclk`` of each histogram macro
     - ``read_issue`` of its update slice
     - no
   * - ``wclk`` of each histogram macro
     - ``write_issue`` of its update slice
     - no

Each histogram macro has a gate on ``rclk`` (``read_gate``) and another on
``wclk`` (``write_gate``), both in ``gce_hist_ram``. Their netlist names are
``hist.slice[m].bank.ram.read_gate.icg`` and
``hist.slice[m].bank.ram.write_gate.icg``, and the layout flow finds them by
these names. The enables are the registers that also drive ``ren_in`` and
``wen_in``, so a macro receives a clock edge only on the edges at which it is
read or written. ``read_issue`` and ``write_issue`` are flip-flops on the
ungated ``clk_pix`` with a synchronous reset, and no logic lies between them
and the gates, so each enable meets the gate's setup at its clock pin with
nearly a whole period. Pixel updates, indirect accesses and the solver's reads
and clears all reach a macro through these two registers.

The macro gates are not opened in reset, because the macro has no reset state
and an open gate would clock it in cycles with no access. Both enable registers
are cleared on the first edge at which the slice's reset copy is high, so a
macro receives no clock edge from the next edge until its first access.

Histogram update
----------------

The histogram takes its pixels from the pixel pipeline after stage 10, where the
nearest sector ``sn``, the chroma ``c`` and the DE, SOF, EOL and commit flag of
each pixel are registered for it. Macro ``m`` holds sectors ``4m`` to ``4m + 3``.
Bin ``b`` of sector ``sn`` is word ``(sn mod 4) * 32 + b / 2`` of macro
``sn / 4``, in the upper 32 bits for odd ``b`` and the lower 32 bits for even
``b``. Every write is masked to the half that it updates, except the clear,
which writes both halves. The write data pins of both halves are driven by one
net per bit.

Each macro has its own update slice. A counted pixel passes these registers,
counted from the cycle in which it is at the tap:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Register
   * - t
     - tap (pixel pipeline stage 10)
   * - t + 1
     - input register of the histogram, where the frame rules are applied
   * - t + 2
     - bin register: ``b``, word, half and the macro select
   * - t + 3
     - read address at the macro pins (read on the edge that ends the cycle)
   * - t + 4
     - read data at the macro outputs, compares with the writes in flight
   * - t + 5
     - read data register and forward selects
   * - t + 6
     - sum register at the macro write pins (written on the edge that ends the cycle)

The sum is ``min(x + 1, 2^32 - 1)``, where ``x`` is the stored count or a
forwarded one. A read issued on edge ``k`` misses the writes of the three
updates ahead of it, which land on edges ``k``, ``k + 1`` and ``k + 2``. Their
values are held in the sum register and in two delay registers behind it, and
the youngest one with the same word and half replaces the stored count. The
compares are made on the read data cycle, so only registered selects reach the
forward mux, and the loop from the sum register through the mux and the
incrementer back to the sum register fits one cycle. Consecutive hits to one bin
therefore count on consecutive cycles without a stall. A hit to the other half
of a word being written needs no forwarding, because the write is masked.

The macro must return the stored word in every bit when a word is read on the
edge that writes it, which the simulation model does. The scan of the solver
relies on the same property (see Solver sequence).

Each macro's ``rclk`` and ``wclk`` have a clock gate of their own, enabled by
``read_issue`` and ``write_issue`` of the slice, so the macro is clocked only
on edges at which it is read or written. The gates are open in shift mode and
are not opened by reset (see Clock gating). Because the two pins are gated
apart, a read on the edge that writes the same word returns the stored word
only if ``wclk`` reaches the macro no earlier than ``rclk``. The clock tree must
keep that order at every corner with the constraints' derates on the parts of
the two paths that they do not share, the early ``wclk`` against the late
``rclk``.

The histogram keeps its own copies of ``stats_enable``, ``hist_hold``,
``chroma_shift``, ``solver_enable``, ``iir_shift``, ``percentile``,
``knee_fraction`` and ``line_count``. They are loaded from the committed
configuration when the tap holds a SOF pixel with DE and the commit flag, so
the SOF pixel of that frame is handled with the new values.

Indirect access to a bin uses the same slices. It is started in a cycle in which
the solver and the update pipeline are idle, no counted frame is in progress or
waiting for its run, and no SOF pixel starts a counted frame. ``hist_done`` is
then high for one cycle, 6 cycles after the start, with the count in
``hist_rdata`` for a read. A write replaces the count of one bin and leaves the
other half of the word unchanged. The access that starts in the cycle before a
counted SOF pixel reaches its slice uses the macro ports two cycles ahead of that
pixel, so the two never meet. A new access starts only after ``hist_req`` has
been low for a cycle.

An access never starts in the cycle in which ``solve_start`` or ``clear_start``
is high. The solver is still idle in that cycle, but its run issues reads or
clears from the next cycle, so an access started then would collide with the
first reads of the sum step at the host port of the slices.

Solver sequence
---------------

A solve handles the sectors in order, 0 to ``SECTORS - 1``. Sector ``s`` is read
from macro ``s / 4``, one word per cycle, and each word gives two bins. The
steps and their lengths in ``clk_pix`` cycles are as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Step
     - Cycles
     - Work
   * - sum
     - 38
     - 32 word reads, 6 cycles of read latency. ``total`` is the sum of bins 1
       to 63 (38 bits).
   * - target
     - 10
     - ``total * percentile`` by shift and add, one multiplier bit per cycle
   * - scan
     - 38
     - 32 word reads. ``b*`` is the first bin, even before odd within a word,
       at which the running sum reaches the target. Every word is cleared as
       it is read.
   * - smooth
     - 4
     - ``new``, ``z``, ``st``, and the boundary ``G`` from the shadow bank
   * - knee
     - 10
     - ``G * knee_fraction`` by shift and add, only when ``st > G``
   * - divide
     - 14
     - slope by the restoring divider, only when ``st > G``
   * - write
     - 1
     - ``sol_we`` with knee and slope into the shadow bank

A sector takes 91 cycles, or 115 when ``st > G``, so the length of a solve
depends on the counts. Its worst case does not, and at ``SECTORS = 16`` it is
1,840 cycles from ``solve_start`` until the solver is idle. No clear
run follows a solve, because the scan clears the words. The divider
forms 12 quotient bits of ``(G - K) / (st - K)``, which is below 1, and adds one
at the last bit, so its result is ``floor(((G - K) * 4096 + (st - K)) / (2 * (st - K)))``
as in Solver. Each word is read and cleared on the same edge, so the scan relies
on the read-before-write property of the macro, and a solve leaves the whole
histogram cleared. With ``hist_hold`` set for the frame the scan writes nothing.

The smoothing state ``z`` of each sector is a 20-bit register that is not reset.
A flag that a pixel reset clears selects ``z = new << 8`` for every sector
until the first solve has finished.

A clear run writes zero to all 128 words of every macro at once and takes 128
cycles. A load-only run takes one cycle.

The shadow bank is complete when ``table_ready`` rises, which is on the edge at
which the solver turns idle. The swap is decided while a SOF pixel is in stage 8,
so the next frame is solved and swapped only if its SOF pixel passes stage 8 at
least 1,850 cycles after the pixel that carries the last counted EOL. The
figure is the 1,840 cycles of the solve, 2 cycles in stages 8 and 9, 1 at the
tap, 1 in the input register, 5 until the last update is written, and 1 to start
the solver. It is the shortest vertical blank, counted in pixel clock cycles from
the last counted EOL to the next SOF. At 1.1 GHz it is 1.68 us.

Frames
------

A frame is counted when its SOF pixel (SOF with DE) reaches the input register of
the histogram and all of the following hold:

* no counted frame is in progress and the previous one has been handed to the
  solver,
* the solver has been idle since the SOF pixel passed stage 8, so it was idle
  when the table decided the swap,
* no finished frame is being held (``hist_held`` low),
* the active ``stats_enable`` is set, with a commit taken at this SOF already
  applied.

A counted frame is in progress from the cycle in which its SOF pixel is in the
histogram's input register until its run, or the clear after a late SOF,
starts.

Every pixel with DE of a counted frame is counted, up to and including the pixel
that carries the ``line_count``-th EOL. A ``line_count`` of 0 stands for 4096.
Counting then stops, and the solver starts in the first cycle in which the
update pipeline is empty. A frame that has more lines than ``line_count`` is
counted up to that EOL, and its later lines pass uncounted while the solver
runs.

A SOF pixel that arrives before the ``line_count``-th EOL of a counted frame is
late. Counting stops, ``late_sof`` pulses for one cycle, and once the update
pipeline is empty the histogram is cleared without a solve, so the table is left
unchanged. The frame that the late SOF starts is not counted. The clear starts
in the first cycle in which the update pipeline is empty, 1 to 5 cycles after
the late SOF pixel is in the input register, so a SOF that comes less than 133
cycles after the late SOF is skipped, and one that comes 137 or more cycles
after it is counted.

A frame whose SOF arrives while the solver is busy is not counted, and
``frame_skipped`` pulses unless another rule refuses the frame (see Skipped
frames). The solver holds ``table_ready`` low while it runs, so the frame causes
no swap either, unless ``table_ready`` was already high while its SOF pixel was
in stage 8 (see Skipped frames).
After a solve, ``table_ready`` stays high until the pixel path reports the swap
at the next SOF (``table_swap``).

The solver takes ``solver_enable``, ``hist_hold``, ``chroma_shift``,
``iir_shift``, ``percentile`` and ``knee_fraction`` at the SOF that starts a
counted frame and keeps them until that run ends, so a commit taken at a later
SOF does not change a solve in progress. ``line_count`` is taken at the same
SOF.

When ``solver_enable`` is 0 for a counted frame, its run writes no table entry
and leaves ``table_ready`` unchanged. Without ``hist_hold`` the run is a clear run.

When ``hist_hold`` is set for a counted frame, its run skips the clear and sets
``hist_held``, whether or not the solver is enabled, so no further frame is
counted. With the solver enabled the run solves as usual and the scan writes
nothing. With the solver disabled ``hist_held`` is set on the edge that ends the
``solve_start`` cycle, and the solver stays idle. If the active ``hist_hold`` is
already clear when such a solve ends, ``hist_held`` is high for one cycle only
and the clear run follows at once, so the bins are not held.

The held bins can be read and written through the indirect access. When the
active ``hist_hold`` is found clear while ``hist_held`` is set and no access is
in flight, ``hist_held`` is cleared and a clear run follows. The frame during
which this happens is not counted. With no access in flight the release happens
in the cycle in which the releasing SOF pixel is in the input register, where
``hist_held`` is still high, so that SOF does not pulse ``frame_skipped``. The
clear run starts in the next cycle, so a SOF less than 132 cycles after the
releasing SOF is skipped and one 132 or more cycles after it is counted.

A load-only run (``load_start``) writes nothing and raises ``table_ready``, so
a shadow bank written through the indirect access is swapped in at the next SOF.
It is taken when the solver is idle and no counted frame is in progress, and
waits until then, so a run that is waiting is not taken in the cycle in which
the SOF pixel of a counted frame is in the input register. A load-only run that
had to wait runs in the second cycle after the one in which the run or the
frame that held it back ended, so after a frame counted with the solver
disabled and a waiting load command a SOF is skipped up to 139 cycles after the
last counted EOL.

A pixel reset starts a clear run at once. No frame is counted and no histogram
access is served until it ends, 128 cycles after the reset. Table reads and
load commands are served during the clear.

Every indirect histogram access to a sector below ``SECTORS`` is served, and it
waits as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - State when ``hist_req`` rises
     - Outcome
   * - solver idle, no counted frame in progress
     - served at once, ``hist_done`` after 6 cycles
   * - counted frame in progress
     - waits until the frame's run ends, or its clear after a late SOF
   * - solver running (solve or clear)
     - waits until the run ends
   * - finished frame held (``hist_held``)
     - served at once, and the bins are those of the held frame
   * - SOF pixel that starts a counted frame in the same cycle
     - waits until that frame's run ends

A write served while no frame is held is part of the counts of the next counted
frame. A write served while ``hist_held`` is high changes only the held bins, and
the clear run that follows the release wipes it.

.. list-table:: Status outputs of the histogram and solver
   :header-rows: 1
   :widths: 25 15 60

   * - Signal
     - Kind
     - Meaning
   * - ``frame_counted``
     - level
     - a counted frame is being counted
   * - ``late_sof``
     - pulse
     - a counted frame was discarded by a late SOF
   * - ``frame_skipped``
     - pulse
     - a frame was not counted because a solver run had not ended or was
       about to start
   * - ``solver_busy``
     - level
     - a solve, clear or load-only run is in progress
   * - ``table_ready``
     - level
     - the shadow bank is complete and waits for the swap
   * - ``hist_held``
     - level
     - the bins of a finished frame are held

Skipped frames
~~~~~~~~~~~~~~

A frame is skipped when every other frame rule would count it but the solver is
not free, because the counted frame before it still drains into the solver or a
run has not ended in time. ``frame_skipped`` pulses for one cycle when a SOF
pixel is in the input register of the histogram and all of the following hold:

* the active ``stats_enable`` is set, with a commit taken at this SOF already
  applied,
* ``hist_held`` is low,
* no counted frame is in progress, so the SOF is not late,
* a counted frame has ended or been discarded and is not yet handed to the
  solver, because the update pipeline still drains, or ``solver_busy`` was high
  in at least one of the four cycles from the one in which the SOF pixel is in
  stage 8 up to the one in which it is in the input register.

``frame_skipped`` is high in the cycle after the one in which the SOF pixel is
in the input register, as is ``late_sof``. A skipped frame is not counted. It
is swapped only when ``table_ready`` is already high while its SOF pixel is in
stage 8, which happens when a load-only run waited for a solve. With the reset
table and such a run, a SOF 1,466 or 1,467 cycles after the last counted EOL is
skipped and swapped, and at 1,468 it is counted and swapped. A SOF pixel that
meets the first three conditions therefore either starts a counted frame or
pulses ``frame_skipped``, never both. A late SOF, a SOF with ``stats_enable``
clear and a SOF while ``hist_held`` is high do not pulse it, whatever the
solver is doing.

Every kind of run counts, so the cases are these:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Case
     - Length in ``clk_pix`` cycles
     - A SOF pixel is skipped when it comes
   * - solve
     - 1,456 to 1,840
     - less than the solve's length plus 10 cycles after the pixel that
       carries the last counted EOL
   * - clear run of a frame counted with ``solver_enable`` and ``hist_hold``
       clear
     - 128
     - less than 138 cycles after the pixel that carries the last counted EOL
   * - load-only run
     - 1
     - with its SOF pixel in stage 8 in the run's cycle or in one of the three
       cycles before it
   * - clear run that a pixel reset starts
     - 128, from the edge at which the solver leaves reset
     - with its SOF pixel in stage 8 no later than the last cycle of the clear
   * - drain after the last counted EOL, before the solver starts
     - 6
     - 1 to 6 cycles after the pixel that carries the last counted EOL, while
       ``solver_busy`` is still low

The 10 cycles are those that Solver sequence adds to the solve for the shortest
vertical blank. The drain lasts from the cycle after the one in which the last
counted EOL is in the input register up to the ``solve_start`` cycle. In these
6 cycles the histogram's frame state is past counting and ``solver_busy`` is
still low. The clear run after a late SOF and the clear run after the release of
``hist_held`` are skipped over in the same way as the other clear runs.

For a solve, ``frame_skipped`` thus means a vertical blank shorter than that
solve needs. A solve takes 91 cycles for each sector with ``st <= G`` and 115
for each other sector (see Solver sequence), so the shortest vertical blank
depends on the counts and on the boundaries in the shadow bank. It is at most
1,850 cycles.
With the reset table every boundary is 4095, which no ``st`` exceeds, so a solve
takes 1,456 cycles and a SOF at least 1,466 cycles after the last counted EOL is
counted.

With ``hist_hold`` set for the frame, a SOF pixel that reaches the input
register after ``hist_held`` has risen is refused for ``hist_held`` alone.
``hist_held`` rises on the edge that ends the solve, so such a solve skips a SOF
pixel that comes less than its length plus 7 cycles after the last counted EOL.
With the solver disabled it rises at the end of the drain, and only the drain
skips a frame.

A pixel reset returns ``stats_enable`` to 0, so a frame is skipped over the
clear that follows the reset only if its SOF takes a commit that sets
``stats_enable``.

Pixel pipeline
--------------

The pixel path (``gce_pixel_path``) has 18 register stages, so the pixel latency
is 18 cycles of ``clk_pix``. Stage 1 is the input port registers at the west pins
and stage 18 the output port registers at the east pins. A pixel that is sampled
into stage 1 on a clock edge appears at the output ports 17 edges later, with its
DE, SOF and EOL beside it. The input registers have no logic on the port side,
because an input has 545 ps after its external delay of 364 ps. Outputs leave
straight from their registers, so the last mixing logic ends on the output port
registers.

Stage budget
~~~~~~~~~~~~

At the slow corner the period of 909 ps, less 27 ps of uncertainty, about 45 ps
of OCV, about 20 ps of skew and the setup of an LVT scan flop, leaves a worst
arrival of about 800 ps at the capturing register after placement. The estimate
below has been pessimistic against global placement. The 15-stage cut of
commit 17a65e7 was estimated during design at up to 911 ps, and it ended
global placement in run r1 with a worst slack of -74.7 ps before any timing
repair. A stage is therefore cut for an estimate of 560 to 720 ps, which
leaves margin for wires and repair. Every internal stage, the
output register stage included, must also reach a worst arrival of at least
500 ps (55% of the period), so that no stage is idle. Flops are LVT, and the
arithmetic needs SLVT logic.

Most products are split over two stages. The first stage forms the partial
product rows, adds the rounding constant and any added term as further rows,
and reduces them with full adders to a sum and a carry vector, which are
registered. Where the result is shifted right, the first stage also adds the
bits of the two vectors below the shift and registers only their carry. The
second stage adds the upper bits of the two vectors with that carry as carry in,
and continues with the logic that follows. A signed multiplier or a subtracted
product enters the rows
as its complement plus one, so no row needs a negation. The forms below give
identical results for every input (shifts are arithmetic).

=================================================  ===============================================================
Specification                                      Form used
=================================================  ===============================================================
``rnd(x * m, 12)``                                 ``(x * m + 2048) >> 12``, carry-save in stage 2
``T[k] - rnd(D[k] * t, 9)``                        ``(512 * T[k] - D[k] * t + 255) >> 9``
``rnd(nm * r_m, 19)``                              ``(nm * r_m + 2^18) >> 19``, carry-save, carry out of 10 bits
``rnd(U[j] + rnd(E[j] * u, 6), 4)``                ``(64 * U[j] + E[j] * u + 544) >> 10``, ``E[j] * u`` carry-save
``P[s] + rnd((P[s1] - P[s]) * f, 10)``             ``(1024 * P[s] + (P[s1] - P[s]) * f + 512) >> 10``, carry-save
``c - K_i``                                        ``(1024 * (c - K[s]) - (K[s1] - K[s]) * f + 511) >> 10``, carry-save
``K_i + rnd((c - K_i) * S_i, 11)``                 ``(2048 * K_i + (c - K_i) * S_i + 1024) >> 11``, carry-save
``rnd(c' * r_c, 4 + e_c)``                         ``(c' * r_c + 2^(3 + e_c)) >> (4 + e_c)``, carry-save
``clamp(I + rnd(g * d, 12), 0, 4095)``             ``clamp((g * d + 4096 * I + 2048) >> 12, 0, 4095)``, carry-save
=================================================  ===============================================================

``below`` is taken as ``c - K_i <= 0``. ``c'`` is formed before its product, so
one product serves both outcomes of the clamp. A pixel below the knee or in
bypass takes its input value at the output port registers in place of the mix,
which is the value that ``g = 4096`` gives.

Stages
~~~~~~

The estimate is the worst arrival at the stage's registers at the slow corner
(SS, 0.63 V, 100 C) from a synthesis of the pixel path alone with the flow's
synthesis settings of the time (Yosys with the slang front end, no ABC in the
coarse steps, no adder map, the Kogge-Stone carry lookahead, then ABC with the
speed script, LVT flops and LVT and SLVT logic). It is read by OpenSTA with
ideal clocks, before placement, wires and sizing, and it is replaced by the
placed figure of the stage report. The figures below are estimates made during
design, at 16 sectors at commit 50940c6 for every stage but 1, 3 and 12, whose
figures were last taken at 24 sectors at commits aa10f27 and 6af5185. No
recorded run made them. The 19-stage cut of commit aa10f27 that this one
replaced arrived at 344 to 813 ps in the same estimate at 24 sectors. The
figures moved by up to 90 ps between syntheses of equivalent RTL during design
(commit 6af5185), because ABC recovers area on any path that its own delay
model places inside the period.

=====  ==========================================================  ==========================================  ========
Stage  Logic ending at the stage's registers                       Registers (bits)                            Estimate
=====  ==========================================================  ==========================================  ========
1      none (input port registers), SOF and EOL ANDed with DE      x (36, three copies), DE, SOF, EOL, flag    369 [#]_
2      nine products ``x * m + 2048`` in carry-save form, carry    sum and carry (9 x 2 x 15), carry (9)       661
       out of their low 12 bits
3      final adds, rounded products                                p (9 x 14)                                  546
4      I, A and B, ``|A|`` and ``|B|`` from sums and negated       I (16), ``|A|``, ``|B|`` (15, two copies    719
       sums, exponents                                             each), signs, exponents (4, eight
                                                                   copies each)
5      swap, c, mantissas of ``|A|`` and ``|B|`` and their table   swap, c (12), nm (16), T, D, t of mx (17,   712
       reads, the read of mx selected by swap, mn shifted by the   10, 9)
       exponent of mx
6      ``r_m``, mantissa of c and its table read                   ``r_m`` (17), nm (16), T, D, t of c,        723
                                                                   ``e_c`` (4)
7      ``nm * r_m + 2^18`` in carry-save form, carry out of its    sum and carry (2 x 22), carry, ``r_c``      732
       low 10 bits, ``r_c``                                        (17)
8      final add and limit of the ratio, arctangent table,         ``U[j]`` (11), sum and carry (2 x 12)       714
       ``E[j] * u`` in carry-save form
9      sum of ``64 * U[j]``, both vectors and 544, q8, quadrant    q8 (8), quadrant (2), direction (1),        647
       and direction of the octant fold, s from compares of q8,    one-hot s (four copies of ``SECTORS``)
       one-hot s
10     AND-OR read of sectors s and s1, hi - lo, f and ``sn``      lo (12) and hi - lo (13) of K, S and G, f   578
       from q8                                                     (eight copies), histogram tap
11     interpolation of K, S and G, and ``c - K_i``, in carry-     sum and carry (4 x 2 x 13), carries (4)     549
       save form, carry out of their low 10 bits
12     final adds, below, force (below or bypass)                  ``K_i``, ``S_i``, ``G_i``, ``c - K_i`` (12  550
                                                                   each), force
13     ``2048 K_i + (c - K_i) S_i + 1024`` in carry-save form,     sum and carry (2 x 14), carry, ``G_i``      523
       carry out of its low 11 bits
14     final add, cc, clamp to ``G_i``                             c' (12)                                     675
15     ``c' * r_c`` and the rounding bit in carry-save form,       sum and carry (2 x 26), carry, one-hot      521
       carry out of its low 4 bits, one-hot ``e_c``                ``e_c`` (12)
16     final add, shift by ``e_c``, limit to 8191, d               g (13, a copy for each channel), d (16      679
                                                                   for each channel)
17     ``g * d + 4096 * I + 2048`` in carry-save form, carry out   sum and carry (3 x 2 x 18), carries (3),    550
       of its low 12 bits                                          force (three copies)
18     final add, clamp, force select                              output pixel (36)                           697
=====  ==========================================================  ==========================================  ========

.. [#] From the input port with its external delay of 364 ps.

The sector is found without forming ``phi``. The octant fold makes ``phi`` equal to
``256 * k + q8`` (up) or ``256 * k - q8`` (down) for a quadrant base ``k`` of 0 to
4, and a quadrant spans ``SECTORS / 4`` whole sectors. Each term ``n(...)`` below
counts the values of ``m`` from 1 to ``SECTORS / 8`` for which a compare of ``q8``
with a constant holds::

    up:    s  = k * SECTORS / 4 + n(q8 >= ceil(1024 * m / SECTORS))
           sn = k * SECTORS / 4 + n(q8 >= ceil((1024 * m - 512) / SECTORS))
           f  = (q8 * SECTORS) mod 1024
    down:  s  = k * SECTORS / 4 - n(q8 > floor(1024 * (m - 1) / SECTORS))
           sn = k * SECTORS / 4 - n(q8 > floor((1024 * m - 512) / SECTORS))
           f  = (-q8 * SECTORS) mod 1024

Both ``s`` and ``sn`` are then taken modulo ``SECTORS``. Going up, the count is
``floor(q8 * SECTORS / 1024)``, the multiples of 1024 that ``q8 * SECTORS``
reaches. Going down, it is ``ceil(q8 * SECTORS / 1024)``, the multiples that
``q8 * SECTORS`` exceeds with 0 included, so the compares are strict and an angle
just below a quadrant boundary falls into the sector below it (``A >= 0``,
``B < 0``, no swap and ``q8 = 1`` give ``phi = 1023``, ``s = 15`` and ``f = 1008``
at 16 sectors). Only that octant uses ``k = 4``, where ``q8 = 0`` gives
``SECTORS``, which wraps to sector 0. A tie in ``sn`` rounds up in both
directions, as ``s + f[9]`` does.

The stages above 700 ps in this estimate are the sums of stage 4, the chroma
and reciprocal stages 5 to 7 and the arctangent table of stage 8. Stages 11, 13,
15 and 17 arrive at 521 to 550 ps.

Stage 5 reads the reciprocal table for both mantissas, and swap selects the
read of mx, so the compare runs beside the reads rather than ahead of them
(593 ps in this estimate at commit 50940c6). The ratio product of stage 7
keeps the carry out of its low 10 bits only, because a carry out of all 19
bits below the rounding point would follow the whole tree (538 ps in the same
estimate). Stage 8 adds the upper bits of the two vectors with that carry
ahead of its table read. The worst arrivals of
stages 5 and 7 are the chroma sum and the reciprocal of c.

Values that a later stage needs travel in plain pipeline registers: x from
stage 1 to 17, I from 4 to 16, c from 5 to 10, the octant bits from 6 to 8,
``e_c`` from 6 to 14, ``r_c`` from 7 to 14 and the force flag from 12 to 17.
The registers below are held in copies so that no copy drives more than 24
loads, and synthesis keeps the copies apart. Loads are counted as the input
pins that take a register's value, through the buffers that synthesis and
repair put on large nets and the inverter that synthesis may put on a QN
output, with scan inputs left out. A copy serves a fixed group of rows of a
carry-save product, or a fixed group of result bits of a shifter, so that its
loads do not depend on how synthesis maps the rest.

=========================================  =====  ======  ==============
Register                                   Loads  Copies  Loads per copy
=========================================  =====  ======  ==============
x (each bit)                               51     3       19
``|A|``, ``|B|``                           30     2       16
exponents of ``|A|`` and ``|B|``           112    8       19
one-hot s (each bit)                       74     4       19
f (each bit)                               87     8       13
g (each bit)                               59     3       20
force                                      39     3       13
=========================================  =====  ======  ==============

The figures are the largest of any bit, from the flow's synthesis of this RTL
in run r21, which maps cells for area. Every other pixel-path register is
single, among them nm (23 loads), ``r_m`` (18), ``K[s1] - K[s]`` (16), c'
(20), ``r_c`` in stage 14 (14) and d (15). Each matrix row has its own x copy,
and row 1's copy also starts the delay line. Copy 0 of ``|A|`` and ``|B|``
feeds the compare and the shifters, and copy 1 the sums of ``30 x`` the major
axis and ``15 x`` the minor one. The shifters of the two mantissas of stage 5
each take seven copies of their own exponent, for result bits 0 to 6, 7 to 9,
10, 11, 12, 13, and 14 and 15, because an upper bit selects among more shifts
than a lower one. The shift of min by the other axis's exponent takes copy 7
for its bits 0 to 6 and copy 0 for the rest, which have few loads. Each
channel of stage 17 takes its own copy of g. In stage 11 each interpolation
takes two copies of f, one for the low seven bits of its delta and one for the
rest. Each bit of the one-hot ``s`` selects 36 bits of ``K``, ``S`` and ``G``
for the read of sector ``s`` and 36 for the read of ``s1``, and each copy
serves 18 of them. Each coefficient's sign bit has a second copy, which adds
the sign row's upper bits and its one at ``2^13``.

Control and clocking
~~~~~~~~~~~~~~~~~~~~

DE, SOF and EOL travel in a shift register of 18 stages that is never clock
gated and is cleared by reset. The data registers of stage n are clocked through
a clock gate whose enable is the DE bit of stage n - 1 (the DE input for
stage 1). With DE low every data register holds, so the output data keep the
last pixel with DE high. The output data registers and the histogram tap are
cleared by reset, and the other data registers have no reset.

SOF and EOL enter stage 1 ANDed with DE, so a SOF or EOL sampled with DE low
is dropped and never reaches the histogram or the output ports. The commit flag
travels beside SOF in the same shift register. It is set in stage 1 when a
pixel with DE and SOF is sampled while ``commit_ready`` is high. These ANDs are
the only logic on the input side of a stage-1 register. A unit whose logic ends
at stage n loads its copy of the committed configuration on the edge that
writes the flagged SOF pixel into stage n - 1, so that a whole frame sees one
configuration.

======================  ===============  =============================================
Signal                  Stage            Timing
======================  ===============  =============================================
coefficient copies      used by 2        loaded on the edge that samples the flagged
                                         SOF into stage 1
bypass copy             used by 12       loaded on the edge that writes the flagged
                                         SOF into stage 11
``commit_taken``        flag at 1        high for one cycle while the flagged SOF is
                                         in stage 1
``commit_done``         flag at 18       high for one cycle with the flagged SOF at
                                         ``pix_out_sof``
histogram tap           registers of 10  DE, SOF, EOL, flag, nearest sector ``sn``
                                         and chroma c of the pixel in stage 10
``table_swap``          after 9          high for one cycle after the edge that wrote
                                         SOF into stage 9 and loaded the active bank
======================  ===============  =============================================

Parameter table timing
~~~~~~~~~~~~~~~~~~~~~~

The table read of stage 10 uses the active bank, so the bank swap happens on the
edge that writes the SOF pixel into stage 9, when ``table_ready`` is high in the
cycle before that edge. The swap is thus decided while the SOF pixel is in
stage 8, three cycles before the histogram's input register takes it from the
tap. The swap loads every active register from its shadow register through the
active bank's clock gates.

A solver write (``sol_we``) stores ``sol_knee`` and ``sol_slope`` into the shadow
bank of ``sol_sector`` on the clock edge at the end of the cycle in which it is
high. ``sol_boundary`` is registered and gives the shadow boundary of the
``sol_sector`` of the previous cycle. An indirect access (``tab_req``) is served on
the edge at the end of its cycle, and ``tab_done`` and ``tab_rdata`` are valid in
the next cycle. A write lands only in the shadow bank. A write to the active bank,
to parameter 3 or to a sector number of ``SECTORS`` or more is ignored, and a read
of parameter 3 or of such a sector returns 0. A solver write and an indirect
write never come in the same cycle, because the requester allows an indirect
write only while the solver is disabled and idle.

Every table clock gate is open while reset is asserted. On the first edge of
reset the shadow bank takes knee = boundary = 4095 and slope = 2048 through its
write data. The active bank copies the shadow bank on every edge of reset, so it
holds the same values from the second edge. The pixel reset must therefore stay
asserted for at least two cycles of ``clk_pix``.

Floorplan
---------

The outline is a 1.6:1 rectangle with its north-east corner (one third of the
width by two fifths of the height) notched out for the compositor's overlay
FIFO macros, so the L-shaped area is 13/15 of the bounding box. The core lies
1.08 um inside the die on every edge. Utilization is the area of the cells and
macros over the L-shaped core.

The outline is sized for a utilization of 53%, measured on the synthesized
netlist of run r4 (commit 3036460 at 16 sectors) with every flop counted as a
scan flop, before the flow adds any cell. The cells take 5,650 um2, the swap of
the 6,270 flops to scan flops adds 457 um2 and the four macros take 1,124 um2,
together 7,231 um2. Taps, tie cells, buffers, the clock trees and hold repair
are not counted. At 53% this needs 13,643 um2 of L-shaped core, which gives:

==========================  ==================
Die (bounding box)          161.892 x 101.25 um
Notch                       53.946 x 40.5 um
Die area, bounding box      16,391.6 um2
Die area, L shape           14,206.8 um2
L-shaped core               13,643 um2
==========================  ==================

The outline is frozen with the RTL, and its figures are goals of the sign-off
configuration. Utilization at later stages is given for information only. The
frozen RTL of run r6 gives 53.9% by the same count. The floorplan check
computes the ratio on the globally placed database, after the scan swap and
stitching, over every instance but the fillers (taps included), and holds it
within 1.5 points of 53%. It measured 54.0% in run r6, 54.2% in run r7, and
54.05% in runs r8 to r10 and in runs r12 and r13. Release 1.3's first copies
brought it to 55.31% in run r20, over that band. With cells mapped for area and
the copies that this mapping needs, it is 53.67% in runs r21 and r22 (53.4% on
the synthesized netlist by the count above). The clock trees, repair and hold
buffers bring the routed run r6 to 60.6% by the same count. Sign-off reports
52.3% for the routed run r6, 49.2% for r10, 49.4% for r12 and 49.7% for r13,
because it divides by the rectangular core (15,828 um2), notch included.

Pins
~~~~

Pixel inputs are on the west edge and pixel outputs on the east edge below the
notch, each spread in bit order over the band of the pixel path in the south
three fifths. The ring, both resets and both clocks are at the south centre,
and ``scan_en`` and the scan ports lie on the south edge in chain order. No pin is placed on the north edge or on
either notch edge. Pins are on M4 (west and east) and M5 (south).

Macros
~~~~~~

The macros stand against the north edge west of the notch. Every signal pin of
``fakeregfile_128x64`` is on its west edge on M4, so the macros are placed in
facing pairs (MY on the west, R0 on the east) around a channel that holds the
pair's two update slices. The arrangement is computed from the macro count:
pairs in one row while they fit west of the notch, a second row below the
first otherwise, and an odd macro at the west end of a row with its pins facing
east. At 16 sectors the four macros form two pairs in one row with 24 um
channels. Each macro keeps a 1.08 um hard halo and a 2.6 um soft strip beside
its pin edge, sized for five hold buffers on each input (144 inputs x 5
BUFx2 x 0.073 um2 over 33.6 um of edge at 60% density).

Placement
~~~~~~~~~

The pixel path runs from west to east through the south three fifths of the
die, and its output stages sit in the south-east corner under the notch. The
solver sits below the macros. Two groups of cells are held in place during
global placement and released before repair: the ring node, the staging
registers and the ring reset tree at the south centre next to their pins, and
the active coefficient copies 16 um inside the west edge at the height of the
channel they multiply.

Clock trees and scan
~~~~~~~~~~~~~~~~~~~~

Both clocks enter at the south centre. The ``clk_pix`` tree has two parts: a
leaf level that the flow builds among the registers, and an upper tree that the
flow's tree builder builds down to the leaf level.

Every ``clk_pix`` register is driven by a leaf driver placed at the centre of
its registers. A register behind a clock gate hangs on that gate or on one of
its clones, and an ungated register on a leaf buffer. The leaves are formed
right after global placement, before the scan chains are stitched. Each gate's
registers are split across their wider extent into groups of nearly equal
size, until each group's load, counted in register clock pins with every
2.5 um of half perimeter as one more pin, is at most 24. Leaves of equal load
have nearly equal delay, whether a few registers lie far apart (the table's
bit-sliced fields) or many lie close together (a pipeline stage). A clone has
the gate's enable, test enable and clock, so the registers behind it see
exactly the gate's function.

The tree builder then sees only leaf drivers on the root net, all at the same
depth, and the leaf nets are excluded from its work. Gated and ungated
registers are therefore balanced without the chain of delay buffers that run
r13 needed at the root of its register tree (five BUFx8, 125 ps at SS), and
the builder's latency balancing inserts nothing on ``clk_pix``. It builds with
the clock wires estimated on M5, LVT buffers of x4, x8 and x12 drive, and
clusters of at most 8 leaf drivers within 25 um. Buffers of x24 are left out
because the builder otherwise uses nothing else.

After the tree is built, each leaf driver is resized within its kind (ICGx1 to
ICGx5 for a gate, BUFx2 to BUFx5 for a leaf buffer) to the size that brings the
mean arrival of its registers closest to the median register arrival, among
the sizes that keep the slew at its registers within 65 ps at SS. A gate's
clock pin has the same capacitance at every size, so the resizing leaves the
tree above unchanged.

Each histogram macro's read and write gates stand side by side just outside
the macro's halo at its clock pins and hang as equal loads on a clock net of
their own, driven by a BUFx12. The read gate is an ICGx6p67DC and the write
gate an ICGx4DC. Both have the same clock pin load, and into 30 fF the weaker
write gate is 14.2, 9.0 and 6.0 ps slower at SS, TT and FF (Liberty tables at
30 ps input slew). With the early derate on the write gate and the late one on
the read gate, ``wclk`` then follows ``rclk`` by 9.4, 5.7 and 3.6 ps, so a read
on the edge of a write to its word sees the stored word whatever the placement.
One drive step down (ICGx5p33DC) gives +0.6, +0.3 and -0.2 ps by the same
count. The join is
chosen from the paths at the macro. Its inputs come straight from registers and
need 50 ps of hold (55 ps with the derate of a typical-only view), while its
inputs and its read data into the update slice have more than 500 ps of setup
slack. The macros are therefore clocked about 30 ps ahead of the median
register arrival. Near the macro row only the first levels of the tree are
that early, 60 to 90 um away, so the BUFx12 stands at the driver of the chosen
tree net and the wire to the macro row loads the buffer rather than the net.
The net is the one within 100 um that brings ``rclk`` closest to the target,
and the macros are joined before the leaf drivers are resized. In run r15, where
the gates hung on level-3 nets directly, the added wire slowed those subtrees
and the registers spread over 62 ps after the tree.

The trunks of clk_pix and clk_ring and their delay nets are routed with double
spacing, and every other clock net at the default rule, because the table's
gated clock nets span the table, whose registers are placed by bit beside the
read multiplexers. At double spacing they left the detailed router unable to
finish the table's window in runs r7 to r9. Before the macros are joined, a
register that the builder hangs on an upper net of a ``clk_ring`` tree more
than 20 um from that net's driver is moved to the nearest leaf net, because its
clock would otherwise arrive early and slow (in run r11 two such registers, 62
and 71 um from their drivers, saw a clock slew of 112 ps at TT). The
constraints are then read again, so that the port budgets count from the built
tree, and setup and hold are repaired.

There are 16 scan chains. Chain 15 holds the clk_ring flops and chains 0 to 14
hold the clk_pix flops, about 407 each. The clk_pix flops are grouped by the
leaf net that they sit on, the leaves are taken from west to east, and the
sequence is cut into the 15 chains, so each chain walks a leaf whole before it
moves to the next. With about ten registers a leaf, a chain changes leaf every
ten flops or so, and those hops carry most of the scan hold buffers (364 of
416 in run r22). Each chain ends on a flop that its own domain's reset sets,
never on a first synchronizer stage, so that ``scan_out`` is known after reset. Each scan port has a buffer beside
its pin, put in when the chains are stitched, and the hold of each ``scan_in``
path is repaired with the functional paths. The scan flop (SDFH) has only an
inverted output, so the data invert at every flop. ``scan_en`` is buffered at
its pin and distributed by a buffer tree that repair builds after placement.
The functional constraints hold ``scan_en`` at 0 by case analysis, and repair
skips such a net, so the case is lifted for the repairs at global routing,
which then repair the tree's slew on routed estimates, and set again before
the constraints are written. Without that, four clock-gate SE pins reached
323 to 333 ps at SS in run r11, against the limit of 320 ps.

Power grid
~~~~~~~~~~

M1 and M2 carry the followpins. M5 and M6 straps run at a 5.4 um pitch. The
followpins reach M5 through single-cut via stacks, so a closer M5 pitch lowers
the drop in the rails, but each stack blocks M3 and M4 tracks, and at 2.7 um
the densest logic did not route clean (run r7). M7 straps at
10.8 um lift the current to a mesh of 2.0 um M8 and M9 straps at a 7.2 um pitch,
which covers more than half of M9, with the block's supply pins on M9. Each
macro has its own M5 to M7 straps at 1.08 to 2.7 um with vias up to M8, since
the macro row draws about 4.3 W/mm2 from its 3 mW a macro (estimate, 12 mW
over the 83.5 x 33.6 um that the four macros and their channels take).
Signals route on M2 to M7 (``MIN_ROUTING_LAYER`` and ``MAX_ROUTING_LAYER`` of
the flow settings), and M1 is used inside the cells.

The static drop must stay at or under 3% of each rail. The block has no bumps
of its own, and the current enters its M9 straps wherever the SoC's grid above
connects to them, so the drop depends on an assumption about the SoC's bumps.
Feeding every M9 strap over its whole length would assume a supply at every
point of the pins and hide the drop along the thin M9 straps. The analysis
therefore models the SoC's bumps as 16 um pads on a 50 um pitch for each rail,
in rows 50 um apart that hold both rails, with VDD and VSS alternating every 25
um along a row. One row lies over the middle of the macro row, because the
macros draw the densest current, and bumps that fall in the notch are left out.
Each M9 strap of a rail under a pad is fed at three points along the pad, since
a single point a bump overstates the drop on M9. The feed points are derived
from the placed database and listed in the sign-off configuration, so they must
be derived again whenever the M9 straps move. The SoC must connect each rail to
the block's straps at least at these bumps, and the drop in its own grid above
them adds to the block's. The sign-off analysis adds the 3 mW a macro to the
power that the macro's Liberty gives at the workload's activity, which came to
9.05 mW a macro in runs r6, r10, r12 and r13 (estimate).

Timing budget
-------------

At the slow corner a stage has 909 ps, less 27 ps of setup uncertainty, about
45 ps of data and clock derate (5%), about 20 ps of skew, and about 110 ps of
clock-to-output and setup of an LVT scan flop, which leaves about 700 ps of
logic and wire. Every internal stage must also arrive at 500 ps (55% of the
period) or more, so no stage is idle. An input has 545 ps after its external
364 ps, and an output has about 400 ps after the clock-to-output of its port
register before its external 409 ps, so both port registers sit next to their
pins with only buffering between. The macro's read takes 218 ps plus its 10%
derate for a typical-only model, with 50 ps of setup and hold on its inputs,
so its read data are registered before any logic. Timing at the macros rests
on that typical-only model, and its figures are estimates.
