Run r17: the frame_skipped ECO on release 1.1's routed database
================================================================

Run r17 develops the ECO stage of release 1.2 (``make eco``) on run r16's
routed database, which is release 1.1 (flow inputs of a444a27, NUM_CORES 12).
Each trial starts from the same copy of r16's 6_final.odb and the same cell
list, and runs eco/apply.tcl through ORFS's ``run`` target. The trials changed
only the ECO's routing and the handling of the port nets; the RTL patch and the
cell list are those of the final trial.

Cells
-----

The patched RTL goes through the flow's own synthesis (3 min 20 s). Its
netlist differs from release 1.1's in 19,657 gates by structure, since ABC maps
the changed modules differently, so eco/derive.py matches nets by function:
1,024 random patterns from the registers and ports of both netlists, each match
proved by z3::

   derive: 6 new registers, 27 new gates, 1 register pins reconnected, 109 proofs

The six registers are the RTL's (``hist.frame_skipped``,
``pix_config.frame_skipped_toggle``, ``regs.frame_skipped_sync.meta``,
``regs.frame_skipped_sync.q``, ``regs.frame_skipped_last`` and
``regs.sticky[5]``). Twelve gates feed them. Fifteen rebuild bit 13 of the
ring node's output register, whose D input now reads the STATUS bit, as the
patched synthesis maps that bit's read mux. Its old D net keeps one base gate
(``_60865_``, AND2x2) with no load, since no base cell is removed. Three
synthesis buffers in the patch are left out, as the flow takes synthesis
buffers out of the base netlist.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Routing
     - Router violations
     - Outcome
   * - a
     - the changed nets alone (89)
     - 169 after 64 iterations
     - stopped once with DRT-1231 on ``regs.coef_register[6].value[5]/SE``,
       routed again with that net; sign-off (logic, timing, layout) shows
       ``port_buffers`` failing and 15,113 min-area markers on M2
   * - b
     - a, then the nets on both sides of each violation, three passes
     - 169, 169
     - stopped
   * - c
     - b, after a global route of the whole block
     - 314 after two iterations, as in a
     - stopped; the global router routed no net, since every net had wires
   * - d
     - every net with a pin within 3 um of a changed net's cells (4,242 more)
     - 3,185, 226, 171, 14, 0
     - clean; sign-off fails routing (15,091 min-area markers on M2 and
       corner spacing on M2 to M7), DRC (11,389 V1 enclosures) and LVS (five
       M2 shapes missing from the GDS), and passes every other check
   * - e
     - every signal net (44,504)
     - 14,282 after the first iteration
     - stopped once d was clean
   * - f
     - d, with every wire copied before extraction and put back after it,
       and held wires put back after the router
     - 3,185, 226, 171, 14, 0
     - sign-off fails one routing marker, every other check passes
   * - g
     - f without putting held wires back after the router
     - 3,185, 226, 171, 14, 0
     - sign-off passes every check but the record (see below)

The DRT-1231 stop also comes on release 1.1's database alone, with no change,
so the pin's net is routed again whenever the router stops on it. Through the
router with no change, release 1.1 showed 3 violations after 40% of the first
iteration, so the 169 came from the change. They sat along the changed nets in
the ring area at the south edge, between those nets and wires that the router
was not asked to move.

Trial a's sign-off, with the ``frozen`` table then holding an exception for
fill, gave::

   FAIL  frozen       5 of 6 items passed
           fail listed: 1 frozen.except names that match no change: FILLER_*
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: ring_in_data[13], ring_in_valid
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        36 of 36 items passed

Fill comes back under the same names where no new cell took its sites, so the
exception was dropped. The new gates now take an input port's signal from the
flow's port buffer. Extraction in the ECO's session puts every wire into an
order of its own and drops its patches (78,206 patch rectangles in release
1.1's DEF, 5 after trial d), and trial d wrote its database after the hold
check's extraction. Trial f copies every wire before extraction and puts it
back after it, and its DEF holds 78,120 patch rectangles.

Trial f
-------

Trial f is ``make eco`` at commit 3b21ea0: eco/apply.tcl on the cell list above,
with hold repaired on extracted parasitics at a margin of 0 ps. Its layout,
with the 33 new cells framed in black (scripts/layout_picture.py with
``--new-against`` release 1.1's database), shows them in the ring node's area
at the south centre and north of it, where the frame logic and the
configuration block meet:

.. image:: final.png

::

   [INFO FLW-0990] placed: 4242 nets near the changed ones routed again
   [INFO FLW-0988] placed: 0 routing violations after pass 1, on 0 nets
   [INFO FLW-0989] placed: 41057 wires put back as they were, 33 nets moved by the router
   hold round 1: 0 endpoints of the change under 0 ps
   cells added 33: 6 registers and 27 gates of the change, 0 hold buffers
   cells removed 0, resized 0, moved 0

eco_changes.txt gives each new flop's leaf and scan neighbour. The four
``clk_ring`` flops joined leaves of 10 to 12 register pins and the two
``clk_pix`` flops leaves of 13; each follows a flop of its own clock on its
chain, 0.6 to 5.5 um away. ``signoff run signoff/gce_eco.toml --record`` on
trial f (build/signoff/eco-dev3)::

   SIGNOFF FAIL gce_eco (not signed off): 28 passed; failed: routing; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  routing      5 of 6 items passed
           fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: _14684_ and net2128 at 96.795 15.733 um

net2128 is one of the nets routed again near the change, and _14684_ one that
kept its wire. The router reported no violation, so the marker is between a
route of this ECO and a wire that the router held. It is listed in
tb/pending for trial f. The step that put held wires back after the router
compared their segments and vias, not their patches, so a patch that the
router had changed beside a new route came back with the old wire.

Trial g
-------

Trial g is ``make eco`` at commit 030f031. It leaves the router's wires as they are: the router keeps the patches
of the nets that it does not move (78,121 patch rectangles in trial g's DEF),
so only extraction needed the copies. It is eco/apply.tcl as committed, with
the same cells, leaves, scan neighbours, routing and hold result as trial f::

   [INFO FLW-0989] placed: 41057 held nets kept their segments and vias, 33 nets moved by the router

``signoff run signoff/gce_eco.toml`` on trial g (build/signoff/eco-dev4)
failed its routing check only on the pending row of trial f's marker, under
which nothing failed any more, and passed every other check it had reached
by then (lock, placement, grid, size, macros, structure, parasitics,
electrical, crossings, slack, corners, equiv, design, frozen, lvs, clocks,
constrained, sdc, exceptions, drc, rtl, bench, coverage, gatesim)::

   FAIL  routing      6 of 7 items passed
           fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row gce_eco:routing:rules/Corner_Spacing/M3: remove the row

The row is removed, and ``signoff run signoff/gce_eco.toml --only routing``
on trial g then gave ``PASS  routing      6 of 6 items passed``. The own checks of the level that read the layout were
run again on trial g (scan shift, stage, fanout, SLVT, clock report, hold
buffers by cause) and passed; the others were run on trial f only.

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (release 1.1)
     - r17 trial f
   * - Setup at SS / TT / FF (ps)
     - +25.2 / +244.8 / +313.2
     - +25.3 / +244.7 / +312.9
   * - Hold at SS / TT / FF, both modes (ps)
     - +24.8 / +15.7 / +8.0
     - +24.9 / +13.7 / +6.1
   * - Power at TT on the workload (mW)
     - 25.97
     - 25.98
   * - ``clk_pix`` register skew at SS (ps)
     - 33.0
     - 32.8
   * - Mean ``clk_pix`` arrival SS / TT / FF (ps)
     - 221.5 / 162.0 / 128.2
     - 221.9 / 162.3 / 128.4
   * - Port register skew (ps)
     - 16.1
     - 15.1
   * - Placed cells
     - 45,142
     - 45,175
   * - Cells added / removed / resized / moved
     - 
     - 33 / 0 / 0 / 0
   * - Nets rerouted (signoff's ``frozen``)
     - 
     - 3,381
   * - Static drop VDD / VSS
     - 0.54% / 0.78%
     - 0.78% (worst rail)
   * - Bench, gate-level runs, coverage, mutants
     - 9 runs, 100% / 100%, 30 / 19
     - 10 runs, 100% / 100%, 30 / 19

The hold at FF moved from +8.0 to +6.1 ps on the new scan hop from
``hist.frame_skipped`` into ``hist.line[7]``, which the ECO's session timed at
+6.1 ps as well. Every own check of the ECO level passed on trial f, each run
by hand with ``LEVEL=gce_eco``: scan shift through 16 chains, the four-state
runs on the patched RTL and netlist, stage, fanout, SLVT (5.46%), the clock
report (``wclk`` after ``rclk`` at every macro and corner), the scan enable
report, hold buffers by cause (hold_buffers.txt: 1,270, none added),
clock branches, macro activity on gce_eco's own workload (0 of 8 pins pulse
beyond their enable), the views and their check, the comparison of the views
with release 1.1's, and check-eco-clocks (eco_clocks.txt: no figure moved by
more than 0.6 ps). The largest change of a model arc is +12.4 ps on the setup
of ``ring_in_valid`` at SS, which feeds the new read path, and +1.4 ps on
``pix_in_de``.

No trial found a hold miss on the change, so the ECO's hold repair (delay
buffers in front of an endpoint, then routing again) has not run in any trial.

Not run: ``make signoff`` of both levels from a clean checkout (the release
run), and the checks of release 1.1's level on this checkout, which r16 ran.
