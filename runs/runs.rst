Runs
====

Every run reads its RTL from a frozen copy, so that RTL work in progress does not change the netlist. Runs r1 to r3
use commit 17a65e7 at 24 sectors, where synthesis gives 50,080 cells (8,240 um2 with the macros). Run r4 uses
commit 3036460 (18 stages) with SECTORS set to 16 in its copy, where synthesis gives 42,243 cells (6,773 um2 with
the four macros). Timing is taken at the slow corner with ideal clocks and parasitics estimated from placement.
Hold is taken at the fast corner in the same way and is listed for information, since no tree is built there.
Run r4cts builds the clock tree on the placement of r4 and is timed with propagated clocks after its repair.
Utilization counts cells, taps and macros over the L-shaped core, as scripts/check_floorplan.py reports it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS / TNS (ps)
     - Overflow
     - DRC count
     - Area (um2)
     - Utilization
   * - :doc:`r1 <r1/record>`
     - 17a65e7
     - 3_3 global placement
     - -74.7
     - -7,155
     - -12.1 / -688
     - 0.099 (routing 4.77)
     - not legalized
     - 9,224
     - 55.55% on 178.20 x 111.51 um
   * - :doc:`r2 <r2/record>`
     - 17a65e7 and flow changes
     - 3_5 detailed placement
     - -79.8
     - -7,590
     - -12.3 / -686
     - 0.100 (routing 2.81)
     - 0 placement
     - 9,220
     - 52.89% on 182.52 x 114.21 um
   * - :doc:`r3 <r3/record>`
     - 17a65e7 and flow changes
     - 3_5 detailed placement
     - -85.5
     - -7,393
     - -12.2 / -687
     - 0.098 (routing 14.09)
     - 0 placement
     - 9,221
     - 52.90% on 182.52 x 114.21 um
   * - :doc:`r4 <r4/record>`
     - 3036460, 16 sectors, and flow changes
     - 3_5 detailed placement
     - -72.2
     - -2,985
     - -11.8 / -462
     - 0.100 (routing 20.77)
     - 0 placement
     - 7,323
     - 53.68% on 161.89 x 101.25 um
   * - :doc:`r4cts <r4cts/record>`
     - 3036460, 16 sectors, and flow changes
     - 4 clock tree, repaired
     - -65.2
     - -481
     - +9.5 / 0
     - as r4
     - 0 placement
     - 8,105
     - 59.40% on 161.89 x 101.25 um
   * - :doc:`r5 <r5/record>`
     - 50940c6, 16 sectors
     - 3_5 detailed placement
     - -24.6
     - -302
     - not measured
     - not recorded
     - 0 placement
     - 7,366
     - 53.98% on 161.89 x 101.25 um
   * - :doc:`r6 <r6/record>`
     - 5829e28, 16 sectors
     - 4 clock tree, repaired
     - +0.3 (flow), -26.1 (check loader)
     - 0 (flow), -226 (check loader)
     - met with 10 ps margin, 5,027 hold buffers
     - as r5
     - 0 placement
     - 8,215
     - 60.21% on 161.89 x 101.25 um
   * - :doc:`r6 routed <r6/record>`
     - 5829e28, final stage with e5ae3e6
     - 6 final, SIGNOFF OPEN
     - +17.5 (SS, extracted)
     - 0
     - +2.8 func FF, -77.2 shift SS (16 scan inputs)
     - 0 (global routing)
     - 0 (detailed routing)
     - 8,214
     - 60.62% on 161.89 x 101.25 um
   * - :doc:`r7 <r7/record>`
     - 9aecaab
     - 5_2 detailed routing, not converged
     - +0.07 (flow, global routing)
     - 0 (flow)
     - met in the flow, 1,807 + 598 hold buffers
     - 0 (global routing)
     - 10 after the 10th iteration, stopped with the session
     - not recorded
     - 58.52% after the tree
   * - :doc:`r8 <r8/record>`
     - 42cc070, clean clone, ``make signoff``
     - 5_2 detailed routing, not converged when recorded
     - -3.2 (flow, global routing)
     - -13.9 (flow, global routing)
     - +3.6 (flow, global routing), 1,540 + 230 hold buffers
     - 0 (global routing)
     - 55 after the 7th and the 8th iteration
     - 8,007
     - 54.05% after global placement
   * - :doc:`r9 <r9/record>`
     - 81bc4f7, clean clone, ``make signoff``
     - 5_2 detailed routing, stopped in the 8th iteration
     - +0.28 (flow, global routing)
     - 0 (flow)
     - +10.0 (flow, global routing), 1,311 + 152 hold buffers
     - 0 (global routing)
     - 158 after the 7th iteration
     - 7,787
     - 54.05% after global placement
   * - :doc:`r10 <r10/record>`
     - a469ba4, clean clone, ``make signoff``
     - 6 final, SIGNOFF OPEN (max slew on one net)
     - +16.2 (SS, extracted)
     - 0
     - +5.3 func and shift FF, 1,311 + 101 hold buffers
     - 0 (global routing)
     - 0 after the 7th iteration
     - 7,783
     - 54.05% after global placement
   * - :doc:`r11 <r11/record>`
     - db87887, clean clone, ``make signoff``
     - 6 final, SIGNOFF FAIL (clock slew at one register, slew at four SE pins)
     - +3.8 (SS, extracted)
     - 0
     - +4.1 func and shift FF, 1,667 + 101 hold buffers
     - 0 (global routing)
     - 0 after the 8th iteration
     - 7,812
     - 54.05% after global placement
   * - :doc:`r12 <r12/record>`
     - d52ceb0, clean clone, ``make signoff``
     - 6 final, SIGNOFF FAIL (slew at FF on five pins of one net)
     - +20.7 (SS, extracted)
     - 0
     - +5.2 func and shift FF, 1,637 + 95 hold buffers
     - 0 (global routing)
     - 0 after the 7th iteration
     - 7,819
     - 54.05% after global placement
   * - :doc:`r13 <r13/record>`
     - 9e8c23f, clean clone, ``make signoff``, release 1.0
     - 6 final, SIGNOFF PASS
     - +20.5 (SS, extracted)
     - 0
     - +3.9 func and shift FF, 1,637 + 91 hold buffers
     - 0 (global routing)
     - 0 after the 8th iteration
     - 7,870
     - 54.05% after global placement
   * - :doc:`r14 <r14/record>`
     - c3a2adc and 7bb211f, clean clone, ``make signoff``, release 1.1 RTL
     - 5_1 global routing, stopped in detailed routing
     - not routed
     - not routed
     - 1,429 + 23 hold buffers
     - 0 (global routing)
     - not routed
     - not measured
     - not measured
   * - :doc:`r15 <r15/record>`
     - ac1bd32, clean clone, ``make signoff``
     - 6 final, SIGNOFF FAIL (hold at FF by 1 ps, record)
     - +12.9 (SS, extracted)
     - 0
     - -1.0 func and shift FF, 554 + 103 hold buffers
     - 0 (global routing)
     - 0 after the 7th iteration
     - 6,538 cells
     - 54.19% after global placement
   * - :doc:`r16 <r16/record>`
     - a444a27, clean clone, ``make signoff``, release 1.1
     - 6 final, SIGNOFF PASS
     - +25.2 (SS, extracted)
     - 0
     - +8.0 func and shift FF, 1,220 + 50 hold buffers
     - 0 (global routing)
     - 0 after the 7th iteration
     - 6,583 cells
     - 54.19% after global placement
   * - :doc:`r17 <r17/record>`
     - r16's database, ``make eco`` trials a to g, development of release 1.2
     - ECO of 33 cells to GDS (trial g), every sign-off check passed but a stale pending row
     - +25.3 (SS, extracted)
     - 0
     - +6.1 func and shift FF, no hold buffer added
     - 0 (incremental)
     - 0 after the 4th iteration (trials f and g)
     - 6,588 cells
     - release 1.1's placement, unchanged
   * - :doc:`r18 <r18/record>`
     - ee32158, clean clone, ``make signoff`` of both levels, release 1.2
     - ``gce`` 6 final as r16, SIGNOFF PASS; ``gce_eco`` ECO of 33 cells to GDS, SIGNOFF PASS
     - +25.3 (SS, extracted, ``gce_eco``)
     - 0
     - +6.1 func and shift FF, no hold buffer added
     - 0 (incremental)
     - 0 after the 4th iteration of the ECO
     - 6,588 cells
     - release 1.1's placement, unchanged
   * - :doc:`r19 <r20/record>`
     - d251029's flow inputs in the working tree, development run of 1.3
     - 6 final, signoff SIGNOFF FAIL on the record check alone, then ``--record`` PASS
     - +21.4 (SS, extracted)
     - 0
     - +9.3 func and shift FF, 1,162 + 48 hold buffers
     - 0 (global routing)
     - 0 after the 7th iteration
     - 6,756 cells
     - 55.31% after global placement
   * - :doc:`r20 <r20/record>`
     - d251029, clean clone, ``make final``; ``make signoff`` at b150698, release 1.3 (2beae84), not signed off
     - 6 final, byte for byte r19's, SIGNOFF PASS; own check check-floorplan fails on utilization
     - +21.4 (SS, extracted)
     - 0
     - +9.3 func and shift FF, 1,162 + 48 hold buffers
     - 0 (global routing)
     - 0 after the 7th iteration
     - 6,756 cells
     - 55.31% after global placement
   * - :doc:`r21 <r21/record>`
     - deeab64, clean clone, ``make final``; ``make signoff`` at 6199a06
     - 6 final, SIGNOFF PASS; own check check-xcheck-netlist fails (scan chain 6 ends on a flop the hold clears)
     - +47.7 (SS, extracted)
     - 0
     - +1.8 func and shift FF, 1,491 + 59 hold buffers
     - 0 (global routing)
     - 0 after the 7th iteration
     - 6,509 cells
     - 53.67% after global placement
   * - :doc:`r22 <r22/record>`
     - 036b1d9, r21's clone from global placement on, ``make final``; ``make signoff`` at 011de39, release 1.3
     - 6 final, SIGNOFF PASS, every own check passed
     - +40.8 (SS, extracted)
     - 0
     - +9.4 func and shift FF, 1,497 + 53 hold buffers
     - 0 (global routing)
     - 0 after the 5th iteration
     - 6,508 cells
     - 53.67% after global placement

Overflow is the global placer's final density overflow, with its estimate of routing overflow (GPL-0041) in
parentheses, or the global router's overflow from r6 routed on. The DRC count is the detailed placer's violation
count up to r6 and the detailed router's after that. The routed r6 and r10 to r13 are timed by signoff with extracted
parasitics, slow (SS), typical (TT) and fast (FF) corners and 5% OCV. runs/signoff.csv holds r22's sign-off figures
for ``gce``, which ``signoff run signoff/gce.toml --record`` wrote on r22's database, and against which the record
check of r22's ``make signoff`` passed; its ``gce_eco`` rows are release 1.2's.

The RTL copy and a run are made with the flow's own targets, and the analyses read the run's database::

   mkdir -p build/rtl-s16
   git archive 3036460 rtl | tar -x -C build/rtl-s16
   sed -i 's/localparam int SECTORS = 24;/localparam int SECTORS = 16;/' build/rtl-s16/rtl/gce_pkg.sv
   make place BUILD=$PWD/build/gce-r4 VERILOG_FILES="$(python3 -c 'import json; print(" ".join("'$PWD'/build/rtl-s16/" + name for name in json.load(open("design.json"))["files"]))')"
   openroad -no_splash -exit -python scripts/check_floorplan.py build/gce-r4/results/3_place.odb
   make check-stage check-fanout check-slvt CHECK_DB=$PWD/build/gce-r4/results/3_place.odb CHECKS_OUT=$PWD/build/gce-r4/checks
   CHECK_DB=build/gce-r4/results/3_place.odb CHECK_REPORT=build/gce-r4/ir_drop.txt openroad -no_splash -exit scripts/ir_drop.tcl
   IR_MACROS_ONLY=1 CHECK_DB=build/gce-r4/results/3_place.odb CHECK_REPORT=build/gce-r4/ir_drop_macros.txt openroad -no_splash -exit scripts/ir_drop.tcl
   signoff run signoff/gce.toml --early build/gce-r4/results/3_3_place_gp.odb --out build/signoff-early-r4
   openroad -no_splash -exit -python scripts/layout_picture.py build/gce-r4/results/3_place.odb runs/r4/placement.png

Run r4cts starts from a copy of r4. The scan enable tree is added to the copy's placed database by flow/scan_enable.tcl
in a session of its own (scripts/check_design.tcl loads the design, detailed_placement legalizes the buffers), and the
tree is then built by the flow::

   cp -a build/gce-r4/. build/gce-r4cts
   make cts BUILD=$PWD/build/gce-r4cts VERILOG_FILES="$(python3 -c 'import json; print(" ".join("'$PWD'/build/rtl-s16/" + name for name in json.load(open("design.json"))["files"]))')"
   openroad -no_splash -exit -python scripts/check_floorplan.py build/gce-r4cts/results/4_cts.odb
