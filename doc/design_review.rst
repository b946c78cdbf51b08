Design review
=============

The table holds the faults found in the design and its specification by
working concrete cases through them against the requirements. Only faults that
could be shown with a failing case are listed. DR-01 to DR-20 were found before
design work started. DR-21 to DR-32 were found when the later architecture
changes (16 sectors, the 18-stage cut, the commit snapshot, the hold bit and
the load-only command) were checked the same way, from the requirements, the
specification and the interface alone. DR-33 to DR-38 were found when the plan
of release 1.1 (each histogram macro clocked only when it is read or written,
and a ``clk_pix`` tree without the delay chain at its root) was checked against
the released design. DR-39 to DR-43 were found when the plan of release 1.2
(the ``frame_skipped`` status bit, made as an ECO on release 1.1's routed
database) was read against the requirements and release 1.1. DR-44 to DR-47
were found in release 1.2 after its sign-off, by working cases through its RTL
and its own checks against the requirements, and are mended in release 1.3.
Each finding
below has the failing case, its severity, the change that was made, the
testbench run, model test or flow run that covers it, and the state of that
check. Bench runs are named by their plusargs (``test=ring``) and model tests
by their function in the model's test file. The state of a bench run or model
test is its result on the current RTL, and a flow check's state is its result
on the run named.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 29 18 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-01
     - A header with hop count 0 left the addressed node unchanged, so the next
       engine on the ring applied the same write and replaced the read data.
     - high
     - Every node decrements the hop count of every header it forwards,
       including the one it serves.
     - bench ``test=ring`` (two nodes, write and read of each)
     - passes
   * - DR-02
     - Headers were told from data by counting flits. A ring reset in mid-packet
       dropped a data flit and misframed every later packet.
     - high
     - Header and data flits on consecutive valid cycles, an idle cycle between
       packets, the first flit after idle is a header, a lone header is dropped.
     - bench ``test=ring`` (ring reset in each flit of a packet)
     - passes
   * - DR-03
     - Gated table and staging registers have synchronous resets, so with their
       clocks gated off they kept their power-up values after reset.
     - high
     - Every clock gate in front of registers with a reset is open while its
       domain's reset is asserted.
     - bench ``test=resets`` (identity table after each reset), gate-level runs
       from random starts
     - passes, gate-level on the r13 netlists
   * - DR-04
     - A reset of one domain returned its toggle to 0, so a commit was replayed
       or lost and the staging registers locked up.
     - high
     - Each reset is synchronized into the other domain, both ends of each
       handshake are held in reset while either reset is asserted, and requests
       meanwhile are refused with a status bit.
     - bench ``test=resets`` (a pixel reset at 16 points, four ``clk_pix``
       cycles apart, through a commit, and pixel and ring resets at six points
       each through a table write), ``test=commit`` (a ring reset at 12 points,
       one ring cycle apart, through a commit)
     - passes. A reset in every cycle of a transfer is not run, so that part is open.
   * - DR-05
     - Stages 4 and 12 of the first stage cut needed about 1,050 ps against
       about 700 ps of logic budget.
     - high
     - Cuts placed by estimated delay, with a per-stage estimate in the
       specification before the RTL.
     - placed timing at the slow corner, stage report
     - passes on the routed r13, setup +20.5 ps at SS, lowest stage 656.4 ps
   * - DR-06
     - The output register stage had no logic, and two stages arrived at
       270 to 390 ps, under the 55% rule.
     - high
     - The last mixing logic ends on the output port registers, and hi - lo
       moves into the table-read stage.
     - stage report
     - passes on r6, r7, r10, r12 and r13
   * - DR-07
     - A commit arriving while the SOF pixel was in the pipeline loaded late
       stages in one frame and early stages in the next.
     - medium
     - The decision is taken once, when the SOF pixel is sampled at stage 1,
       and a commit flag travels beside SOF to each consumer.
     - bench ``test=commit`` (commits at every offset around SOF)
     - passes
   * - DR-08
     - A read of one half of a word on the edge that writes its other half
       used the macro's read-during-write data.
     - medium
     - The macro model and the specification state that such a read returns
       the stored value in every bit, and the integration notes require it of
       the production macro.
     - bench ``test=histogram`` (adjacent-bin hits)
     - passes
   * - DR-09
     - Sector statistics covered fractions 0 to 1 while the knee applied in
       full only at fraction 0, so an object at mid-sector was hard clipped.
     - medium
     - Pixels are counted in their nearest sector.
     - model ``test_midsector_object_counted_in_nearest_sector``, bench ``test=pixels``
     - passes
   * - DR-10
     - The matrix rounded the sum of three products once, so (0.5, 0.5, 0) on
       R = G = 1 gave 1 instead of 2.
     - medium
     - Every product is rounded half up before the sum, in the RTL and the model.
     - model ``test_matrix_rounds_every_product``, bench ``test=pixels``
     - passes
   * - DR-11
     - A frame longer than the programmed line count let the solver and the
       update slices share the macro ports. A shorter frame never ran the solver.
     - medium
     - Counting stops when the solver starts. A SOF before the programmed count
       discards the frame (clear only) and sets a sticky status bit.
     - bench ``test=solver`` (frames one line long and one line short)
     - passes
   * - DR-12
     - Grey and black pixels filled one sector's bin 0 and held its percentile
       at 0. With max = min the ratio rounded to just above 1.0.
     - medium
     - The solve leaves bin 0 out, and the ratio is held below 1.0.
     - model ``test_letterbox_does_not_pin_percentile_to_zero`` and ``test_max_equal_to_min_stays_below_one``,
       bench ``test=pixels`` (letterbox and max = min pixels against the
       model) and ``test=solver`` (each solve against the bench's own, which
       leaves bin 0 out)
     - passes. The letterbox solve is checked by the model test alone.
   * - DR-13
     - SLVT scan flops and clock buffers alone would take about 15% of the
       cells.
     - medium
     - LVT flops and clock buffers, SLVT for logic only.
     - synthesis settings, SLVT share script
     - passes on r13, 5.07%
   * - DR-14
     - At 20, 28 or 32 sectors the macro count is odd or does not fit in one row
       west of the notch.
     - medium
     - The floorplan script computes the arrangement from the macro count.
       At 16 sectors the four macros form two facing pairs in one row.
     - floorplan check at 16 sectors (macro pairs, orientation, halos)
     - passes on r13. The arrangements for 20, 28 and 32 sectors are not run.
   * - DR-15
     - Macros at 3 mW each give about 5 W/mm2 over the macro row, and scaled
       figures put the drop at 4 to 9% there. Both are derived estimates. Six
       macros of 3 mW (18 mW) over a row 33.6 um deep and 109 um long, west
       of the notch of the outline of about 164 x 102 um estimated before
       synthesis, give 4.9 W/mm2. The 4 to 9% was scaled from that power
       density, and its scaling was not kept.
     - medium
     - Wider M8 and M9 straps with via arrays over the macro row, feed points
       there, drop analysed on the first placed floorplan.
     - IR analysis of the first placement, sign-off ``ir``
     - passes on r13, 1.09% VDD and 1.71% VSS (estimate)
   * - DR-16
     - A ring reset during a commit returned the staging registers to their
       defaults while the commit flag was still loading later consumers, so the
       pixel path ran with a mixed configuration.
     - high
     - The pixel domain captures the whole configuration into a snapshot when
       the commit arrives, and every consumer loads from the snapshot. A ring
       reset before the SOF drops the captured commit, and a travelling flag
       always completes.
     - bench ``test=commit`` (ring reset while a commit is captured and while
       its flag travels)
     - passes
   * - DR-17
     - Indirect histogram reads collided with the solver on the macro's only
       read port, and the bins were cleared before software could read them.
     - medium
     - Histogram accesses wait until the solver and the update pipeline are
       idle. A committed hold bit skips the clear and stops counting until
       software has read the bins.
     - bench ``test=solver`` (access during a solve, hold)
     - passes
   * - DR-18
     - The smoothing filter's shift truncated small rising differences to
       zero, so the state stopped short of a rising input and compression could
       stay off.
     - medium
     - The state keeps 8 fraction bits, as many as the largest shift, and is
       rounded to chroma units only for knee and slope.
     - model ``test_iir_converges_from_both_sides``, bench ``test=solver``
     - passes
   * - DR-19
     - A commit at a late SOF changed the chroma shift in the middle of a solve,
       so half the sectors were solved with the new bin scale.
     - medium
     - The solver latches its settings at the SOF that starts a counted frame
       and uses them until that solve ends.
     - bench ``test=solver`` (a commit taken at a SOF during a solve changes
       ``chroma_shift``, ``iir_shift``, ``percentile`` and ``knee_fraction``,
       and the solve must follow the settings of its own frame)
     - passes
   * - DR-20
     - Knees and slopes written through the ring into the shadow bank with the
       solver disabled never became active, since the swap waits for a solve.
     - medium
     - A load-only solver command writes nothing and reports finished, so the
       next SOF swaps in the written bank.
     - bench ``test=pixels`` (tables loaded through the ring)
     - passes
   * - DR-21
     - A histogram access that waited for a counted frame outlived the reset
       hold. The next access then waited for it, or took its acknowledge and
       returned its count as a table value.
     - high
     - The hold cancels an access that has not reached the table or a macro,
       without an acknowledge. One that has finishes inside the hold.
     - bench ``test=resets`` (ring reset and pixel reset while a histogram
       access waits for a counted frame, then a table read that must finish
       within its bound and return the table value, and the cut histogram
       write must not land)
     - passes
   * - DR-22
     - A commit written after a short pixel reset but before the hold rose was
       applied at the next SOF, while the ring reported it dropped.
     - medium
     - After a pixel reset the pixel end ignores requests until it has seen the
       hold.
     - bench ``test=resets`` (commit and load command in each of the first
       14 ring cycles after a minimum pixel reset, the first two at every
       ``clk_pix`` phase of the reset, with two-pixel frames running. Each is
       applied or reported in ``reset_refused``, never both)
     - passes
   * - DR-23
     - A load command was refused during a clear-only run but acknowledged at
       once during a counted frame, and the documents disagreed on both.
     - medium
     - A load command is refused only with the solver enabled. It completes at
       once, and the load-only run waits until the solver is idle and no
       frame is counted.
     - bench ``test=pixels`` (load command while a frame is counted and during
       the clear-only run after it, each done within its bound and not
       refused, ``table_ready`` low while the frame is counted, and the next
       SOF swaps the bank in)
     - passes
   * - DR-24
     - With no vertical blank, a commit that cleared ``solver_enable`` after a
       counted frame ended let a table write land that the pending solve then
       overwrote.
     - low
     - A table write is refused from the end of a counted frame until its run
       starts.
     - bench ``test=solver`` (table writes applied 3 to 14 ``clk_pix`` edges
       after the last counted EOL, with a commit that clears
       ``solver_enable`` at the SOF right behind it. Each is refused, and the
       knee written by the solve stays)
     - passes
   * - DR-25
     - Software could not tell held bins from bins not yet counted, and the
       interface gave the reset delay as five edges against six in the
       specification.
     - low
     - ``hist_held`` is bit 6 of ``STATUS``, and the interface gives the sixth
       edge, or the seventh when the first synchronizer stage resolves late.
     - bench ``test=solver`` (``STATUS`` while the bins are held and after the
       release), bench ``test=resets``, ``test=pixels`` and
       ``test=histogram`` at every pixel reset (outputs unchanged to the 5th
       ``clk_pix`` edge after the fall and zero from the 7th, pixels presented
       at the 1st to 5th edge after the rise lost and from the 7th taken)
     - passes
   * - DR-26
     - A counted frame with ``solver_enable`` at 0 and ``hist_hold`` set. One
       rule in the specification cleared the bins and the other held them, so
       software could read all-zero held bins.
     - medium
     - With ``hist_hold`` set the run skips the clear and sets ``hist_held``
       whether or not the solver is enabled. The RTL already did so, and the
       specification now states it once.
     - bench ``test=histogram`` (hold with the solver disabled,
       ``hist_held`` set and the held bins read back against the model)
     - passes
   * - DR-27
     - The sector rule of the pixel pipeline counted multiples of 1024
       reached by ``q8 * SECTORS`` in both directions. Going down that is a
       floor where a ceiling is needed, so ``q8 = 1`` with ``A >= 0``,
       ``B < 0`` and no swap gave sector 16 (0) instead of 15, and the tie at
       ``phi = 480`` gave ``sn = 7`` instead of 8.
     - medium
     - The specification gives the compares that the RTL makes: strict
       compares going down, and the wrap of ``k = 4`` to sector 0. The RTL was
       already right for every ``phi`` at 16 to 32 sectors.
     - bench ``test=pixels`` (every pixel against the model, and pixels at
       each sector edge and each nearest-sector tie and one angle step either
       side, under a table that alternates between sectors, with their held
       bins read back)
     - passes
   * - DR-28
     - Each bit of the one-hot sector select drives 72 loads of the table
       read. Three copies gave 24 loads each, and the scan input of the next
       flop made 25.
     - low
     - Four copies kept apart in synthesis, 18 loads each. In run r13 the
       other replicated registers of the pixel path have at most 17 loads per
       copy, 18 with scan.
     - fanout report of the scan-stitched netlist (at most 24 loads)
     - passes on r13, worst 18 loads
   * - DR-29
     - The specification counted a histogram write made while bins are held
       as part of the next frame, but the clear run after the release wipes
       it.
     - low
     - Only a write made while no frame is held is counted with the next
       counted frame. A write to held bins lasts until the release.
     - bench ``test=solver`` (write while held and read back, then release
       and read)
     - passes
   * - DR-30
     - The specification said that the length of a solve does not depend on
       the counts, but a sector takes 91 or 115 cycles depending on
       ``st > G``.
     - low
     - Only the worst case, 1,840 cycles at 16 sectors, is given as
       independent of the counts.
     - bench ``test=solver`` (every sector on the long path and the next SOF
       1,850 cycles after the last counted EOL. That frame is counted and
       swaps in the solved bank)
     - passes
   * - DR-31
     - The specification let a histogram access start in the cycle of
       ``solve_start``, where the solver is still idle. Its read would meet
       the first reads of the sum step at the host port of the slices.
     - low
     - No access starts while a counted frame waits for its run, so never in
       the cycle of ``solve_start`` or ``clear_start``. The RTL already
       waited for that, and the specification now states it.
     - bench ``test=solver`` (histogram reads applied 4 to 20 ``clk_pix``
       edges after the last counted EOL and after a late SOF. Each waits for
       the solve or clear and returns the cleared count, and the sector read
       is solved as the model solves it)
     - passes
   * - DR-32
     - The 18-stage cut met the 55% rule only in its pre-placement estimate.
       Stage 11 was estimated at 492 ps against 500 ps, and stages 13 and 15
       had 5 to 10 ps left, against a synthesis spread of about 90 ps. These
       are design estimates of commit 6af5185, not figures of a run.
     - high
     - The rule is judged on the placed design by the stage report, not on
       the estimate. After the clock tree of run r6 every internal stage
       arrives at 631.7 ps (69.5%) or more.
     - ``make check-stage`` on runs r5, r6, r10, r12 and r13
     - passes on r5, r6, r7, r10, r12 and r13
   * - DR-33
     - The solver's scan reads and clears each word on one edge and needs the
       macro to return the stored word. With ``rclk`` and ``wclk`` behind
       separate gates, each joined to the tree at its own arrival, ``wclk``
       can reach the macro tens of ps ahead of ``rclk``, and the read then
       returns the cleared word. Neither the macro's Liberty nor a zero-delay
       simulation shows this.
     - high
     - Both gates of a macro are placed side by side on one tree net with
       equal loads. The clock report gives ``wclk`` minus ``rclk`` at each
       macro and fails where ``wclk`` arrives first.
     - clock report (``make check-clocks``) at SS, TT and FF
     - passes on r16: ``wclk`` follows ``rclk`` by 4.0 to 4.5 ps at SS, 2.4 to
       2.8 ps at TT and 1.4 to 1.9 ps at FF at every macro
   * - DR-34
     - An ICGx1 driving a macro clock pin of 25 fF, or a group of 12 to 36
       flops, gives about 195 ps of slew at TT against the 60 ps limit at
       clock sinks. ``ICG*`` cells are on the flow's don't-use list, so no
       repair upsizes the gate.
     - high
     - A tree buffer follows each gate's output, or the flow places a stronger
       gate where the wrapper is instantiated. The wrapper itself keeps ICGx1.
     - clock report (``make check-clocks``), clock slew of sign-off
     - passes on r16: the macro gates are ICGx6p67DC and ICGx5p33DC and every leaf
       gate is sized after the tree; clock slew at the sinks 50.2 ps at TT
   * - DR-35
     - A macro gate's enable stuck at 1, or the read and write enables ORed
       into both gates, changes no output. Sign-off counts such a mutant as
       proved equivalent, and the power moves by only about 2.6 mW.
     - high
     - An own check counts each macro's clock pulses on the sign-off workload
       against the cycles with ``ren_in`` or ``wen_in`` high and fails on any
       extra pulse. A gate held open is its bad input and must fail it.
     - ``make check-macro-activity`` in ``make signoff``
     - passes on r16: 0 of 8 macro clock pins pulse more than their enable is
       high, and the check fails on its bad input
   * - DR-36
     - Without the delay chain at the root of ``clk_pix`` the block's mean
       clock arrival moves by up to 125 ps at SS. The port budgets count from
       that mean, so every block check passes, but an SoC balanced to the
       latency of release 1.0 sees ``pix_out_*`` early (hold) and has less
       time for ``pix_in_*``.
     - medium
     - The integration notes and the timing views give the new latency at
       each corner as a change from release 1.0. Release 1.1 replaces 1.0
       unchanged in pins and outline only.
     - integration notes, comparison of the timing views with release 1.0
     - stated for r16: mean ``clk_pix`` arrival 221.5, 162.0 and 128.2 ps at SS,
       TT and FF against 273.4, 199.5 and 157.2 ps in release 1.0
   * - DR-37
     - Clock gates cloned at the tree step share each gate's flops among the
       clones in placement order, after the chains were stitched by clock
       branch. Many more shift paths then cross branches, and the scan hold
       buffers grow.
     - medium
     - Gates are cloned before the chains are stitched, and the scan share of
       the hold buffers stays at or under that of run r13.
     - hold-buffer report by cause (``make check-hold-causes``)
     - open: the gates are cloned before the stitch, but r16's scan share is 311
       of 1,270 hold buffers against r13's 123 of 1,728, because the chains
       change leaf every ten flops or so (tb/pending)
   * - DR-38
     - A power target of 30 mW at TT on the workload would still pass with one
       macro clock pin left ungated.
     - medium
     - The target is 27 mW. Run r13's 46.9 mW less the ungated macro clock
       edges leaves about 23.7 mW, and gated edges at 2.69 pJ for the
       workload's accesses add about 3 mW, so the estimate is near 26 mW.
       One ungated pin adds about 3 mW more. These figures rest on the
       macro's typical-only Liberty and are estimates.
     - sign-off power at TT on the workload
     - passes on r16: 25.97 mW (estimate)

   * - DR-39
     - A SOF four idle cycles after the last counted EOL finds
       ``solver_busy`` and ``solver_was_busy`` both 0 while the frame's counts
       still drain into the solver's start, so a rule on the solver alone
       leaves the refused frame unreported.
     - high
     - The bit is set on every SOF that statistics, ``hist_held`` and the
       late-SOF rule would let through but that is refused, the drain states
       of the frame counter included (specification, Skipped frames).
     - bench ``test=frame_skipped``, its drain-window case
     - passes on the RTL and on both netlists of run r22, the release run of
       1.3, as it did on the patched RTL and both netlists of run r18 (1.2)
   * - DR-40
     - The 1,850-cycle figure is the worst-case solve. With the reset table a
       solve ends near 1,466 cycles, so a test that places the SOF by the
       worst case never sees the edge of the actual run.
     - medium
     - The bench measures the run's end in its own count of idle cycles and
       places the SOF one cycle before and one after it.
     - bench ``test=frame_skipped``, its solve, clear-run and load-only cases
     - passes on the RTL and on both netlists of run r22, the release run of
       1.3, as it did on the patched RTL and both netlists of run r18 (1.2)
   * - DR-41
     - Release 1.1's routed database is filled, so a new cell or an upsized
       base cell lands on fill or a neighbour, and legalizing shifts base
       cells.
     - high
     - The ECO takes all fill out first, locks every base cell, legalizes the
       new cells alone, repairs with new cells only and puts fill back last.
     - signoff's ``frozen`` on ``gce_eco`` (ports, pins, pin order, outline,
       placement)
     - passes on run r18, the release run of 1.2 (and on run r17, trials f
       and g): 33 cells added, none removed, resized or moved
   * - DR-42
     - The own checks read the base build's final files, signoff's base
       activity and the unpatched design file, so on the ECO they would judge
       release 1.1 again.
     - high
     - ``make signoff`` runs each own check on each level with that level's
       database, netlist, SPEF, activity and design file.
     - ``make signoff`` (``signoff-level`` for ``gce`` and ``gce_eco``)
     - every own check passed on both levels in run r18's ``make signoff``,
       each with its level's files
   * - DR-43
     - Clear runs and load-only runs also make the solver busy, so a bit
       defined by the solve alone would miss frames refused during them.
     - medium
     - The bit is defined by any solver run that has not ended, and each kind
       of run has its case in the bench.
     - bench ``test=frame_skipped``, its solve, clear-run and load-only cases
     - passes on the RTL and on both netlists of run r22, the release run of
       1.3, as it did on the patched RTL and both netlists of run r18 (1.2)
   * - DR-44
     - A SOF driven with DE low, then an EOL with DE low, left the block 18 and
       19 cycles later as ``pix_out_sof`` and ``pix_out_eol`` with
       ``pix_out_de`` low. The stage-1 sync registers took SOF and EOL without
       DE, and only the histogram and the swap ANDed them with DE.
     - medium
     - SOF and EOL enter stage 1 ANDed with DE (specification, Control and
       clocking).
     - bench ``test=sof_without_de``
     - fails on release 1.2's RTL at cycles 144 and 145, passes on the RTL
       and on both netlists of run r22
   * - DR-45
     - A load command waiting for the solver was taken in the cycle in which a
       SOF pixel started a counted frame, because the solver looked only at
       the frame state, which leaves idle one cycle later. ``table_ready``
       rose during the frame, and the next SOF, in the frame's clear run, was
       skipped and swapped.
     - high
     - The solver also holds the waiting run in the cycle in which a frame is
       counted from (``frame_start``). The refusal of table writes, which reads
       the same frame state, is unchanged.
     - bench ``test=load_at_sof``
     - fails on release 1.2's RTL with the SOF 5 edges before the load
       command, as above; passes on the RTL and on both netlists of run r22
   * - DR-46
     - The register load check counted only the pins on a register's own net,
       after the flow's repair had put buffer trees on the large nets. The
       magnitude registers of stage 4 reached 28 to 40 cells through buffers
       in run r16 while their own nets held 3 to 5 pins, and the check passed.
     - high
     - The check counts every input pin that takes the value through buffers
       and the inverters on QN outputs, and lists every output over 24. The
       registers that it finds over the limit in the synthesized netlist are
       held in copies, each serving a fixed group of rows or result bits
       (specification, Pixel pipeline).
     - ``make check-fanout``
     - fails on release 1.2's database (run r18, rebuilt: 53 outputs over 24,
       the worst 47 loads), passes on run r22 (worst 23, through buffers and inverters)
   * - DR-47
     - The check of each macro's clock order compared late ``wclk`` with late
       ``rclk``. The hazard is an early ``wclk`` against a late ``rclk``, and
       with the constraints' derates on the unshared gates and wires ``wclk``
       led by 0.1 to 0.9 ps in run r16.
     - high
     - The check judges the early ``wclk`` against the late ``rclk`` from the
       last pin the two paths share, and the write gate is two drive steps
       below the read gate (ICGx4DC), where it was one.
     - ``make check-clocks`` at SS, TT and FF
     - fails on release 1.2's database (run r18, rebuilt: -1.6 to -1.2 ps at
       every macro and corner), passes on run r22 (worst +1.5 ps, FF)
   * - DR-48
     - The copies of DR-46, sized on the speed-mapped netlist (523 registers),
       raised the utilization after global placement to 55.31% in run r20,
       over the floorplan check's 1.5 points around 53% on the frozen outline.
       On the area-mapped netlist an inverter on a QN output hid up to 27 loads
       from the load count.
     - high
     - Cells are mapped for area, the load count follows inverters as well as
       buffers, and only the copies that the area-mapped netlist needs remain
       (specification, Pixel pipeline). The design has 412 registers fewer
       than in run r20.
     - ``check_floorplan.py``, ``make check-fanout``
     - utilization 53.67% after global placement in runs r21 and r22, worst
       register 23 loads
   * - DR-49
     - The scan stitcher and the floorplan check took as a chain end any flop
       that synthesis named for a synchronous set or clear with a reset tree
       output within three gates of D. In run r21 chain 6 ended on
       ``pix_config.commit_seen``, which the ring domain's hold clears, so
       ``scan_out[6]`` stayed unknown for 24 ``clk_pix`` cycles after the
       pixel reset had reached the logic.
     - medium
     - A chain ends only on a flop whose D the timer's constant propagation
       finds constant with its domain's reset tree held active and
       ``scan_en`` low, in the stitcher and in the floorplan check alike.
     - ``check_floorplan.py``, ``make check-xcheck-netlist``
     - the floorplan check fails on run r21's placement (chain 6 X) and passes
       on run r22's; the four-state netlist run fails on r21 and passes on r22

The review also worked through the port budgets, the histogram increment
loop, the macro paths, the pins per edge, the scan chain lengths and the
latency limit, and found that each closed with margin. Run r13 gives these
figures for them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Run r13
   * - pixel port budgets
     - setup +91.8 ps at ``pix_in_*`` and +327.4 ps at ``pix_out_*`` at SS
   * - ring port budgets
     - setup +4,968.5 ps at ``ring_in_*`` and +5,340.2 ps at ``ring_out_*`` at
       SS
   * - histogram increment loop
     - met with every other path, worst setup +20.5 ps at SS. No figure of the
       loop alone was taken
   * - macro paths (estimate)
     - setup +437.7 ps into a macro and +542.1 ps out of one at SS, hold
       +5.6 ps into a macro at FF
   * - pins per edge
     - 39 west, 39 east, 71 south, none north or on the notch
   * - scan chain lengths
     - 394 to 401 flops on ``clk_pix``, 330 on ``clk_ring``
   * - pixel latency
     - 18 cycles against at most 30
