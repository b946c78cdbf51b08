# Pinhel-GCE

Pinhel-GCE is the gamut compression engine of a wide-gamut display controller's
pipe. It takes one 36-bit linear RGB pixel on every cycle of a 1.1 GHz pixel
clock, converts it to an opponent space, finds its hue sector and chroma,
compresses chroma above a per-sector knee, and mixes the result back into RGB.
Every pixel is counted into a 16-sector by 64-bin histogram held in four
fakeregfile_128x64 SRAM macros, each clocked only in the cycles in which it is
read or written, and a solver turns each frame's histogram into the next
frame's knees and slopes during vertical blank. A 16-bit register ring on its
own 100 MHz clock configures the block. It is one flat ASAP7 block, built with
OpenROAD-flow-scripts and the project's own floorplan, grid, scan, clock leaf
and repair scripts. Release 1.3 is a new layout of the RTL with release 1.2's
`frame_skipped` status bit, two mended faults, register copies that keep every
pixel-path and table register within 24 loads, and a write clock that follows
the read clock at each macro with the derates applied (Release 1.3).

![routed layout, run r22](runs/r22/final.png)

The picture is release 1.3's routed layout from run r22: the four macros in
two facing pairs on the north edge with their update slices between them, the
solver below them, the pixel path from west to east, the parameter table south
of the notch and the ring node at the south centre. Clock gates, their clones
among them, and the tree's buffers are green.

## Releases

A release is named by its commit and its run. Each release's design stays
buildable from its commit with `make signoff`. Release 1.1 is commit 21e89d5,
the last before this table was filled in; the commits after it up to de74bc4
change only this README and the closing records. Release 1.2 is commit
ee32158, at which run r18 ran, and at that commit `make signoff` also builds
and signs off release 1.2's ECO (level `gce_eco`). The ECO's files, `eco/`
(patches, `eco.mk`, `derive.py`, `apply.tcl`, `design.json`) and
`signoff/gce_eco.toml`, stay in the tree as release 1.2 ran them; from release
1.3 on, `make` neither includes nor runs them, and they run at ee32158 (or
76f9471, whose hold repair step is mended). Release 1.3 is commit 011de39: run
r22's flow ran at 036b1d9 and its `make signoff` at 011de39, whose changes from
036b1d9 touch no flow input (the floorplan check's helper, documents and
runs/signoff.csv). The commits after 011de39 change
only documents, run records and `tb/pending`.

| Release | Commit | Flow inputs of | Run | Sign-off of its `make signoff` |
|---|---|---|---|---|
| 1.0 | 0429ef0 | 9e8c23f | r13 | SIGNOFF PASS, 28 passed, every own check passed |
| 1.1 | 21e89d5 | a444a27 | r16 | SIGNOFF PASS, 28 passed, every own check passed |
| 1.2 | ee32158 | ee32158 (`gce`: a444a27's) | r18 | `gce`: SIGNOFF PASS, 28 passed; `gce_eco`: SIGNOFF PASS, 29 passed; every own check passed on both |
| 1.3 | 011de39 | 036b1d9 | r22 | SIGNOFF PASS, 28 passed, every own check passed |

Release 1.1 clocks each histogram macro only in the cycles in which it is read
or written, and builds the `clk_pix` tree without the delay chain at its root:
every register hangs on a leaf driver among its registers (a clone of its clock
gate or a leaf buffer), so gated and ungated registers reach the same depth.
Release 1.2 adds `STATUS[13]`, the sticky `frame_skipped` bit, as an ECO on
release 1.1's routed database (Release 1.2, below). Release 1.3 merges that
change into `rtl/` and `tb/` and lays the block out again. Pins, outline,
register map and the pixel latency of 18 cycles are those of release 1.2.

## Release 1.3

Release 1.3 mends two faults that releases 1.1 and 1.2 have, both with legal
inputs:

- A SOF or EOL driven while DE is low left the block 18 and 19 cycles later on
  `pix_out_sof` and `pix_out_eol` with `pix_out_de` low. SOF and EOL now enter
  the pipeline ANDed with DE (specification, Control and clocking). Bench run
  `test=sof_without_de`.
- A load-only run waiting for the solver was taken in the cycle in which a SOF
  pixel started a counted frame, so `table_ready` rose during that frame and
  the next SOF, in its clear run, was skipped and still swapped. The solver now
  also holds the run in that cycle (specification, Frames). Bench run
  `test=load_at_sof`.

Two own checks judged less than the requirements, and are restored:

- `make check-fanout` counts a register's loads through the buffers, hold
  buffers and inverters that synthesis and repair put on its output, with
  scan inputs left out, and lists every output over 24. It had counted only
  the pins on the register's own net. On release 1.2's database (run r18,
  rebuilt) it fails: 53 register outputs drive more than 24 loads, the worst
  47 (`u_matrix.b_magnitude_s4[5]`, one pin on its own net), where it had
  reported 18.
- `make check-clocks` judges each macro's early `wclk` against its late
  `rclk` from the point where their clock paths part, with the constraints'
  derates on the rest. It had compared the two late arrivals. On release
  1.2's database it fails at every macro and corner, by 1.4 to 1.6 ps at SS,
  1.3 to 1.5 ps at TT and 1.2 to 1.5 ps at FF, where late against late had
  given +4.0 to +4.5, +2.4 to +2.8 and +1.4 to +1.9 ps
  (runs/r20/release_1.2_restored_checks.txt).

The design changes that meet them are in this layout. Synthesis maps cells
for area, and the registers that the load count finds over 24 on that netlist
are held in copies that each serve a fixed group of product rows or shifter
result bits (specification, Pixel pipeline): three of the input pixel, two of
`|A|` and `|B|`, eight of each exponent, four of the one-hot sector select,
eight of the fraction, three of the gain and of the force flag. The worst
register drives 23 loads. The design has 6,444 registers, and its
utilization after global placement is 53.67% of the L-shaped core against
53% within 1.5 points on the frozen outline. Each macro's write gate is an
ICGx4DC, two drive steps below its read gate, where it was one step. Each
scan chain ends on a flop that its own domain's reset sets, so `scan_out` is
known after reset (specification, Resets and crossings).

Run r22 (runs/r22/record.rst) is the release run. Its flow ran as `make final`
in a clean clone at 036b1d9 with NUM_CORES pinned at 12 and an empty HOME,
from global placement on, since the stages before it are those of run r21 at
deeab64, whose inputs are the same; its `make signoff` ran in the same clone
at 011de39, and no flow stage ran again but the GDS stream-out. It gave

    gce: SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, own checks passed

runs/signoff.csv holds r22's figures from `signoff run --record` in the same
clone, against which the record check of that `make signoff` passed, and
`signoff run --release` in that clone at 2866177 gave `SIGNOFF PASS gce: 28
passed`. Run r21,
the first layout of this RTL, passed sign-off but failed the four-state
netlist run on a scan chain end (runs/r21/record.rst).

| Figure | 1.3, run r22 | 1.2, run r18 (`gce_eco`) |
|---|---|---|
| Setup at SS / TT / FF | +40.8 / +264.9 / +323.7 ps | +25.3 / +244.7 / +312.9 ps |
| Hold at SS / TT / FF, both modes | +29.9 / +19.1 / +9.4 ps | +24.9 / +13.7 / +6.1 ps |
| Power at TT on the workload | 25.77 mW (estimate), 15.60 mW of it in the macros | 25.98 mW (estimate), 15.60 mW in the macros |
| `clk_pix` register skew at SS | 26.1 ps | 32.8 ps |
| Mean `clk_pix` arrival SS / TT / FF | 218.4 / 159.6 / 126.2 ps | 221.9 / 162.3 / 128.4 ps |
| Register loads, worst, counted through buffers and inverters | 23, none over 24 | 47, 53 outputs over 24 (through buffers) |
| Macro `wclk` after `rclk`, early against late, SS / TT / FF | +5.4 to +6.5 / +2.9 to +3.9 / +1.5 to +2.3 ps | -1.6 to -1.4 / -1.5 to -1.3 / -1.5 to -1.2 ps |
| Utilization after global placement | 53.67% | 54.19% (release 1.1's placement) |
| Placed cells | 46,795 | 45,175 |
| Registers (scan flops) | 6,444 | 6,333 |

## Release 1.2

Release 1.2 makes `STATUS[13]` the sticky `frame_skipped` bit: it is set when
a SOF that every other frame rule would count is refused because the last
counted frame's solver run (a solve, a clear run or a load-only run) has not
ended, or its counts still drain into that run (specification, Skipped
frames). It was done as a late change on release 1.1's frozen layout: at
ee32158, `rtl/`, `tb/` and the flow scripts are release 1.1's, and `make eco`
applies `eco/rtl.patch` and `eco/tb.patch` to a copy, synthesizes it with the
flow, finds the cells that it adds to release 1.1's netlist by function
(`eco/derive.py`: six scan flops, 27 gates, one register input reconnected)
and places and routes them on release 1.1's routed database with every base
cell locked (`eco/apply.tcl`). `signoff/gce_eco.toml` signs it off with the
same limits and a `[frozen]` table that keeps ports, pins, pin order, outline
and placement.

Run r18 (runs/r18/record.rst) is its release run: one `make signoff` from a
clean clone at ee32158, which gave SIGNOFF PASS for `gce` (28 passed, release
1.1 rebuilt byte for byte) and for `gce_eco` (29 passed), with every own
check passed on both. The ECO added 33 cells and removed, resized or moved
none. Commit 76f9471, after the release, mends the ECO's hold repair step,
which r18 did not reach beyond its first check; `make eco` at 76f9471 wrote
r18's database again byte for byte.

Release 1.2's ECO left three items open, which no later release inherits,
since release 1.3 is a new layout: it routes 3,382 nets again (signoff's
count; eco/apply.tcl destroys and routes 4,364), not only the changed ones,
because with the changed nets alone the router left 169 violations (run r17,
trials a to c); no signed-off run has repaired hold with it; and one base gate
(`_60865_`), which fed the ring output bit that the change rewires, stays in
place with no load.

## Targets and measured results

Release 1.3's figures come from run r22 (flow at 036b1d9, `make signoff` at
011de39), release 1.2's from run r18 (`gce_eco`, the ECO's level of that
`make signoff` at ee32158). Each is signoff's run in the `make signoff`, which
also runs the testbench on the RTL and on both netlists, and the own checks of
that `make signoff` on the final database with extracted parasitics. Release
1.2's register loads and clock order by the restored checks come from its
database rebuilt at ee32158 (runs/r20/release_1.2_restored_checks.txt), and
its port register skew per clock from `signoff run --only clocks` on r18's
database (runs/r21/release_1.2_port_skew.txt). Releases 1.0 and 1.1 are in
runs/r13/record.rst and runs/r16/record.rst.

| Target | Specification | 1.3, run r22 | 1.2, run r18 | Source |
|---|---|---|---|---|
| Pixel clock, setup at SS, extracted, 5% OCV | 909 ps, 27 ps uncertainty | +40.8 ps (TT +264.9, FF +323.7) | +25.3 ps (TT +244.7, FF +312.9) | signoff |
| Hold, both modes | 8 ps uncertainty | +29.9 / +19.1 / +9.4 ps at SS / TT / FF | +24.9 / +13.7 / +6.1 ps | signoff |
| Power, workload at TT | at most 27 mW (release 1.1) | 25.77 mW (estimate), 15.60 mW of it in the macros | 25.98 mW (estimate), 15.60 mW in the macros | signoff |
| `clk_pix` register skew at SS | at most 40 ps (release 1.1) | 26.1 ps | 32.8 ps | signoff, `make check-clocks` |
| `clk_pix` mean arrival, SS / TT / FF | balanced by the SoC | 218.4 / 159.6 / 126.2 ps | 221.9 / 162.3 / 128.4 ps | signoff |
| Delay buffers ahead of a `clk_pix` branch | none (release 1.1) | 0 | 0 | flow log |
| Hold buffers | fewer than r13's 1,728 | 1,497 + 53 = 1,550; 595 between branches (r13: 645), 416 for scan (r13: 123) | 1,270; 506 between branches, 311 for scan | flow log, `make check-hold-causes` |
| Macro `wclk` after `rclk`, early `wclk` against late `rclk` from where the paths part | never negative, at every corner | +5.4 to +6.5 ps at SS, +2.9 to +3.9 at TT, +1.5 to +2.3 at FF | -1.6 to -1.4, -1.5 to -1.3, -1.5 to -1.2 ps (missed; late against late it was +4.0 to +4.5, +2.4 to +2.8, +1.4 to +1.9) | `make check-clocks` |
| Macro clock pulses against enable cycles | none more | 0 of 8 pins | 0 of 8 pins | `make check-macro-activity` |
| Port register skew, functional, at SS | at most 45.5 ps (`clk_pix`), 500 ps (`clk_ring`) | 6.9 ps `clk_pix`, 15.8 ps `clk_ring` | 8.7 ps `clk_pix`, 15.1 ps `clk_ring` | signoff |
| Ring clock | 10 ns | met | met | signoff |
| Max slew, capacitance, fanout | Liberty and SDC limits | met, worst slew 252.3 ps at SS against 320 | met | signoff |
| Clock slew at the sinks | at most 60 ps at TT | 49.0 ps | 50.3 ps | signoff |
| Pixel latency | at most 30 cycles | 18 cycles, constant | 18 cycles | signoff bench `test=workload` |
| Throughput | 1 pixel a cycle, 1.1 Gpix/s | 1.0 pixel a cycle, 1.1 Gpix/s (the bench runs clk_pix at 910 ps, its 1 ps resolution) | same | signoff bench `test=workload` |
| Internal stage arrival | at least 55% of the period | lowest 58.2% (529.0 ps, stage 11 to 12) | lowest 69.8% | `make check-stage` |
| Register loads in the pixel path and table, counted through buffers and inverters | at most 24 | worst 23, none over | worst 47, 53 outputs over, through buffers (missed; by the loads on a register's own net it was 18) | `make check-fanout` |
| SLVT share | at most 25% of cells | 3.62% | 5.46% | `make check-slvt` |
| Utilization over the L shape | 53%, which set the outline at RTL freeze; the floorplan check holds the placed design within 1.5 points | 53.67% after global placement, clock leaf cells left out | release 1.1's placement (54.19%) | `check_floorplan.py` |
| Outline | 1.6:1, NE notch W/3 x 2H/5 | 161.892 x 101.25 um, notch 53.946 x 40.5 um | same | signoff goals and limits |
| Placed cells | about 48,000 | 46,795 | 45,175 | signoff |
| Static IR drop | at most 3% a rail, 3 mW a macro | 0.67% VDD, 0.78% VSS (estimate) | 0.54% VDD, 0.78% VSS (estimate) | signoff |
| Routing layers | M1 to M7, supplies to M9 | met, no DRC violation in the windows drawn | met | signoff |
| Testbench | every run passes | 12 of 12 runs on RTL and on both netlists, `test=sof_without_de` and `test=load_at_sof` among them | 10 of 10 | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 100% and 100% | same | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | signoff mutants |
| Sign-off | SIGNOFF PASS and every own check | SIGNOFF PASS, every own check passed | SIGNOFF PASS (`gce_eco`), every own check passed | signoff, `make signoff` |

The power targets and the register skew target are release 1.1's own. Power
and drop rest on the macros' typical-only Liberty plus the 3 mW a macro that
signoff adds, so they are estimates.

## What the sign-off does not cover

Signoff states these limits in its notes on r22, as it did on r16 and r18,
and they stand beside the PASS:

- DRC ran the flow's KLayout deck on 38 of the die's 187 windows. Further
  draws on r22 (`signoff run --only drc --seed N`, each in its own folder)
  passed too; placed on the die's grid (`make drc-windows`,
  runs/r22/drc_windows.txt), the draws cover 131 of the die's 167
  windows (20 more lie in the notch), and 36 windows, most of them over and beside the macros and on the north edge, were never drawn. They
  stand in `tb/pending`. Markers in the rules that stock blocks also break are
  not judged.
- LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, since the kit has no LVS deck. The four macros are black boxes
  taken from their LEF pins, and the kit has no antenna rules.
- Power and drop are estimates: the activity comes from a simulation without
  cell delays, so glitch power is left out, and the macros' power is their
  typical-only Liberty plus the configured 3 mW.
- Equivalence and the RTL comparison hold `scan_en` at 0, and the scan chains
  are checked by the own scan shift simulation.
- The macro clock order has no sign-off check, since the macro's Liberty has
  no arc between `rclk` and `wclk`; `make check-clocks` is its only guard.

Targets of release 1.1 that r22 misses, listed in `tb/pending` with their
figures and causes. Releases 1.1 and 1.2 missed them too, after runs r14, r15
and r16 on the tree of release 1.1:

- Hold buffers between clock branches: 595 against at most 322 (half of r13's
  645; r16 and r18 had 506, r20 473). Run r15, with the hold repair 10 ps over
  the bar, had 149 but missed hold at FF by 1 ps, so the flow repairs 15 ps
  over it.
- Scan share of the hold buffers: 416 of 1,550 against r13's 123 of 1,728,
  because the chains are stitched along 591 leaves.

Other weaknesses, listed in the run records and the integration notes:

- The worst register-to-register skew is 44.9 ps for setup and 76.5 ps for
  hold at SS in r22 (`make check-clocks`), against the 20 ps that the
  specification's stage budget assumes (r18: 50.0 and 79.2 ps).
- The lowest internal stage is 58.2% of the period in r22 (stage 11 to 12),
  three points over the 55% floor.
- The macro clock order holds by 1.5 ps at FF at its tightest (r22,
  `hist.slice[0]`).
- The LEF abstract's SIZE is the bounding box of the L shape, and the GDS
  carries placement-blockage boxes on layer 31/0.
- The timing views carry no OCV derate, and one SPEF serves SS, TT and FF.
- `scan_en` reaches its SE pins up to about 1.49 ns after its port at SS
  (`make report-scan-enable`), which no sign-off check times. It drives 581
  clock gates and 6,444 scan flops. The integration notes give the window.
- The workload keeps DE high on 40.5% of its cycles, so the sign-off power is
  not that of the full pixel rate. The power over the workload's active lines
  was measured on release 1.1 only (38.86 mW in r16).
- The bench run `test=load_at_sof` accepts either of two outcomes where the
  SOF is 4 clk_pix edges before the load command or on its edge, since the
  specification's swap timing places the run one or two cycles either way.
- With SOF and EOL gated with DE at stage 1, the DE terms that the histogram,
  the swap decision and the commit flag still AND with them are redundant,
  and a mutant there cannot be seen at the ports.
- Placed cells are 46,795 in r22 against the specification's "about 48,000".

## Documents

- `doc/spec.rst`: the specification (function, pipeline, histogram, solver,
  frames, resets and crossings, floorplan and clocking).
- `doc/interface.rst`: ports, register map, ring packets, handshakes and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review findings, what covers each and its state.
- `doc/integration.rst`: what an SoC integrator needs to place, supply,
  clock, reset, time and test the block, and the hand-off views.
- `runs/runs.rst`: the table of flow runs, with a record of each run that
  decided something.

## Tools

The project needs the tools of the machine it is built on: Yosys with its
slang front end, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7
platform of that flow, Verilator, Icarus Verilog, KLayout, SymbiYosys with ABC
and Z3, Python 3 with pytest, and the `signoff` command, which is the
project's sign-off. Only a `SIGNOFF PASS` from `signoff run signoff/gce.toml`
(and, for release 1.2 at ee32158, from `signoff run signoff/gce_eco.toml`) is a
sign-off.

## Building and testing

The test command is `make ci`. It runs the model tests, the proofs, the
testbench through `signoff run signoff/gce.toml --only
lock,design,bench,coverage,mutants`, and the flow through global placement
followed by `signoff run --early` on the placed database and the floorplan
check. `.ci/run` stops if one of the tools below is missing,
installs pytest if Python lacks it, and calls `make ci`.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/gce` |
| `make test` | model tests, the proofs and the testbench |
| `make ci-flow` | flow through global placement, early sign-off, floorplan check |
| `make checks` | stage report, register loads counted through buffers and inverters, SLVT share, clock report (with each macro's early `wclk` against its late `rclk`), floorplan check, four-state run, scan shift |
| `make checks-bad` | each own check on its bad input, where it must fail |
| `make check-hold-causes`, `check-clock-branches`, `report-scan-enable` | hold buffers by the endpoint they serve, clock insertion by branch and leaf, `scan_en` arrival at the SE pins at SS, TT and FF (reports) |
| `make check-macro-activity` | each macro clock pin's pulses on signoff's gate-level workload against the cycles with its enable high; fails on any pulse more |
| `make drc-windows DRC_DRAWS='SEED=FOLDER ...'` | the die's 10 um windows that signoff's DRC draws covered, and those never drawn |
| `make proofs`, `proofs-bad` | the formal proof that the surviving mutant of the update slice's data gate changes no pin of the slice, and its failing bad input |
| `make compare-releases RELEASE_VIEWS_BEFORE=FOLDER` | an earlier release's timing models (from `make views` in its own checkout) against these, port by port |
| `make views` | GDS, L-shaped LEF abstract, timing models of both modes at SS, TT and FF, netlist, SPEF, mode SDCs and manifest in `build/views/gce` |
| `make check-views` | the timing models' port arcs against the block's own timing at each corner |
| `make signoff` | flow to the GDS, sign-off of `gce` and its own checks; it fails unless signoff gives `SIGNOFF PASS` and every own check passes |

Release 1.2's ECO targets (`make eco`, `eco-source`, `test-bench-eco`,
`check-eco-clocks` and `LEVEL=gce_eco`) are those of commit ee32158.
