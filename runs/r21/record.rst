Run r21: fewer copies, cells mapped for area
============================================

Run r21 is the first layout of the register copies cut to what the
area-mapped netlist needs (commit deeab64). It passed sign-off and every own
check but the four-state netlist run, which found ``scan_out[6]`` unknown after
the pixel reset. Run r22 mends the scan stitching that caused it and is the
release run of 1.3.

Why the layout changed
----------------------

Run r20's floorplan check failed on utilization: 55.31% of the L-shaped core
after global placement against 53% within 1.5 points, with 523 register
copies on the frozen outline. Three trials to global placement on this
machine, each through ``make ci-flow`` in its own worktree with NUM_CORES 4,
measured the remedies before the layout:

=============================================================  ===========  ================================
Trial                                                          Utilization  Worst slack at global placement
=============================================================  ===========  ================================
release 1.3 as in run r20 (ABC speed script)                   55.31%       -3.8 ps
ABC area script (``ABC_AREA=1``)                               54.87%       +66.5 ps
area script, SDFH sizes allowed to the resizer                 54.89%       +87.6 ps
area script, copies of x, ``|A|``, exponents, f and nm cut       53.95%       +56.3 ps
=============================================================  ===========  ================================

The resizer had buffered the outputs of 599 flops at global placement, so the
second trial let it size the scan flops up instead; it saved nothing and was
dropped. On the area-mapped netlist most registers drive fewer loads, but an
inverter on a QN output hid up to 27 loads from the load count, which had
followed buffers only. The count now follows inverters too (DR-48), and the
copies were cut to what that count needs (specification, Pixel pipeline). The
merged fraction copies reached 24 loads at bit 9, so f keeps its eight copies.
Synthesis of deeab64 gives 6,444 registers (6,856 in r20) and 6,810 um2 with
the macros (7,035), with the worst register at 23 loads.

The run
-------

``make final`` in a clean clone at deeab64 with NUM_CORES 12 and an empty HOME
(04:42 to 05:47 UTC), then ``signoff run signoff/gce.toml --record``, whose
figures are runs/signoff.csv at 6199a06, and ``make signoff`` at 6199a06, which
changes documents and runs/signoff.csv only::

   gce: SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, own checks failed: check-xcheck-netlist

Figures of r21 from that sign-off: setup +47.7 / +265.3 / +323.9 ps at SS / TT
/ FF, hold +13.5 / +7.2 / +1.8 ps, 25.79 mW, ``clk_pix`` register skew 33.3
ps at SS, utilization 53.67% after global placement, worst register 23 loads
by the new count, macro clock order +5.7 to +6.1 ps at SS, +3.2 to +3.5 at TT
and +1.9 to +2.0 at FF, 1,550 hold buffers (608 between branches, 425 for
scan).

The four-state netlist run
--------------------------

check-xcheck-netlist failed (xcheck_netlist.txt): ``scan_out[6]`` was unknown
in 24 ``clk_pix`` samples from the first one after the pixel reset had reached
its logic, and known afterwards. Chain 6 ended on ``pix_config.commit_seen``,
which is cleared by the hold that the ring domain returns after a pixel reset,
not by the pixel reset, so it is unknown until that hold arrives. The
stitcher had taken it as a chain end because synthesis named it for a
synchronous clear and a reset tree output (``pix_reset_tree.rst[18]``, through
the request block) lies within three gates of its D; the floorplan check used
the same rule and passed it.

Commit 036b1d9 has both judge a chain end by its value under reset: every
output of the domain's reset tree is held active, and the timer's constant
propagation must give the flop's D a constant (flow/reset_values.tcl). On
r21's placed database the check now fails on chain 6 alone, with X
(chain_ends.txt), where the old rule had passed all 16 chains. Run r22 starts
again from global placement with that stitcher.

The routed r21 (scripts/layout_picture.py on its 6_final.odb):

.. image:: final.png

Its own checks' verdicts are in own_checks.txt, with the load count
(fanout_report.txt) and the hold buffers by cause (hold_buffers.txt).

Also here: release_1.2_port_skew.txt, ``signoff run signoff/gce_eco.toml
--only clocks`` on release 1.2's database in run r18's clone, which gives each
clock's own port register skew for the README (8.7 ps ``clk_pix`` against
45.5 ps and 15.1 ps ``clk_ring`` against 500 ps at SS).
