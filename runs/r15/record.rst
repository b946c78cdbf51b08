Run r15: gated macro clocks routed and signed off, two items open
================================================================

Run r15 is built by ``make signoff`` from a clean clone at commit ac1bd32 with
build/ empty and NUM_CORES 12. Against r14 it joins each macro's two gates (an
ICGx6p67DC for ``rclk`` and an ICGx5p33DC for ``wclk``) straight to a tree net
chosen for an arrival 30 ps ahead of the median register, before the leaf
drivers are resized. It routed clean and is the first 1.1 design through the
whole sign-off. Two items failed: hold at FF by 1 ps on one scan input path,
and the record, whose figures are still release 1.0's.

.. image:: final.png

The routed r15 (scripts/layout_picture.py on 6_final.odb).

Flow
----

::

   [INFO FLW-0966] clk_pix leaf level: 100 gates with 483 clones, 40 leaf buffers, 8 macro gates
   [INFO FLW-0962] hist.slice\[3\].bank.ram.macro clocked at 228.7 ps from clknet_3_6_0_clk_pix at 62.8 um, target 220.8 ps, median register 250.8 ps
   [INFO FLW-0962] hist.slice\[2\].bank.ram.macro clocked at 222.7 ps from clknet_3_3_0_clk_pix at 42.1 um, target 220.8 ps, median register 250.8 ps
   [INFO FLW-0962] hist.slice\[1\].bank.ram.macro clocked at 220.5 ps from clknet_3_2_0_clk_pix at 40.3 um, target 220.8 ps, median register 250.8 ps
   [INFO FLW-0962] hist.slice\[0\].bank.ram.macro clocked at 234.5 ps from clknet_3_2_0_clk_pix at 57.8 um, target 220.8 ps, median register 250.8 ps
   [INFO FLW-0965] 393 leaf drivers resized, median register arrival 257.1 ps

.. list-table::
   :header-rows: 1

   * - Figure (flow)
     - r13
     - r15
   * - Hold buffers after the tree / at global routing
     - 1,637 / 91
     - 554 / 103
   * - ``clk_pix`` registers after the tree, SS, placement parasitics
     - not kept
     - 232.3 to 293.6 ps
   * - Detailed routing violations by iteration
     - 14,885 ... 2, 0 (8 iterations)
     - 13,689, 1,888, 1,250, 25, 1, 1, 0
   * - Detailed routing time at 12 threads
     - 29 min
     - 31 min

The macros came out 16 to 30 ps ahead of the median, and hold buffers fell to
657 from r13's 1,728. The register spread after the tree, 61 ps, was twice
r14's 31 ps. The late leaves all sit under ``clknet_3_2``, ``clknet_3_3`` and
``clknet_3_6``, the nets that took the macro gates: 40 to 63 um of wire and two
5.7 fF gate clock pins each slowed their subtrees by 15 to 20 ps, and leaf
drivers already at ICGx5 could not make it up. Commit 6e0c5a1 gives each
macro's gates a BUFx12 at the driver of the chosen net, so that the wire loads
the buffer. On r15's tree database that put the registers at 232 to 268 ps and
``rclk`` at 212 to 227 ps.

Sign-off
--------

::

   SIGNOFF FAIL gce (not signed off): 26 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   fail hold/func/FF: -0.001021 ns (at least 0), scan_in[10] to solver.state_old[14]$_DFFE_PP_/SI; 1 of 13600 endpoints miss, by 0.001021 ns in all
   fail power_mw: 25.895, recorded as 46.892 (within 0.938)

.. list-table::
   :header-rows: 1

   * - Figure (signoff)
     - r13
     - r15
   * - Setup slack, func, SS / TT / FF (ps)
     - +20.5 / +220.5 / +294.9
     - +12.9 / +239.4 / +307.0
   * - Hold slack, both modes, SS / TT / FF (ps)
     - +15.7 / +8.8 / +3.9
     - +8.5 / +5.8 / -1.0
   * - ``clk_pix`` mean arrival at SS (ps)
     - 273.4
     - 224.7
   * - Clock skew, port register skew (ps)
     - 72.1, 9.2
     - 47.4, 19.6
   * - Worst clock slew at the sinks, TT (ps)
     - 45.6
     - 50.2
   * - Power, workload at TT (estimate)
     - 46.9 mW, clock network 3.3 mW, macros 36.2 mW
     - 25.9 mW, clock network 3.0 mW, macros 15.6 mW
   * - Static drop (estimate)
     - 1.09% VDD, 1.71% VSS
     - 0.54% VDD, 0.78% VSS
   * - Placed cells, cell area
     - 46,331, 6,689.7 um2
     - 44,503, 6,538.5 um2

The hold miss is on a scan input port path at FF. The input delay counts from
the mean arrival (a table register at 120.9 ps), and the capturing register,
``solver.state_old[14]``, is clocked at 154.3 ps through
``solver.data_gate.icg_leaf29`` on ``clknet_leaf_26``, one of the late leaves
under ``clknet_3_6``. The flow had repaired the path to its 10 ps margin on
estimated parasitics. Commit a444a27 raises the hold margin to 15 ps, because
other scan port paths also came within 3 ps at FF, and the macro fix removes
the late subtree. The record failed as expected, since release 1.1 moves the
power, the cell area and the timed endpoints by design.

Own checks
----------

The own checks of r15's ``make signoff`` passed but for two, which ended it
with ``failed:signoff check-floorplan check-clock-branches``. Both were faults
of the checks on the new tree, mended in 3f54b69 and run again on r15's
databases:

* check-floorplan counted the gate clones and leaf buffers put in after global
  placement and read 55.23% against 53% within 1.5 points. Like the tree's
  buffers they are not part of the synthesized netlist, and without them r15
  reads 54.19%. check-floorplan-bad still fails on r15's placed database.
* check-clock-branches gave up on ``hist.slice[3].bank.ram.read_clk``, a gated
  branch that clocks only a macro pin. Such a branch is now listed in the
  macro pin table only, and the report completes.

The macro activity check passed on r15's workload (every macro clock pulse
matches a cycle with its enable high, 2,672 to 3,226 pulses a pin against
22,729 cycles), and checks-bad saw it fail with one pin ungated. By cause,
r15's 657 hold buffers are 204 at macro pins, 137 on input ports, 149 and 17
between registers of different and of the same branch, and 150 for scan (100
hops between branches, 1 within one, 49 at the scan ports), against r13's 774,
171, 645, 15 and 123. The scan count is higher than r13's because the chains
are stitched along 623 leaves instead of about 120 branches, so a chain
changes leaf every ten flops or so.
