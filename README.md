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
and repair scripts. Release 1.2 adds the `frame_skipped` status bit as an
ECO on release 1.1's routed layout.

![routed layout, run r18](runs/r18/final.png)

The picture is release 1.2's routed layout from run r18: the four macros in
two facing pairs on the north edge with their update slices between them, the
solver below them, the pixel path from west to east, the parameter table south
of the notch and the ring node at the south centre. Clock gates, their clones
among them, and the tree's buffers are green. The ECO's 33 cells are framed in
black in the ring node's area; every other cell is where release 1.1 (run r16)
put it.

## Releases

A release is named by its commit and its run. Each release's design stays
buildable from its commit with `make signoff`. Release 1.1 is commit 21e89d5,
the last before this table was filled in; the commits after it up to de74bc4
change only this README and the closing records. The later commits add
release 1.2's ECO and change no input of release 1.1's flow (`rtl/`,
`constraints/`, `design.json`, `flow/config.mk` and the flow's scripts), apart
from taking out an unused timing ECO (`flow/eco.mk`, `flow/eco.tcl`).
Release 1.2 is commit ee32158, at which run r18 ran; its `gce` level is
release 1.1's database, rebuilt byte for byte. Of the commits after it, only
76f9471 changes a flow input, the ECO's hold repair step, and it leaves the
ECO's database as it was (Release 1.2); the others change documents, records
and `tb/pending`.

| Release | Commit | Flow inputs of | Run | Sign-off of its `make signoff` |
|---|---|---|---|---|
| 1.0 | 0429ef0 | 9e8c23f | r13 | SIGNOFF PASS, 28 passed, every own check passed |
| 1.1 | 21e89d5 | a444a27 | r16 | SIGNOFF PASS, 28 passed, every own check passed |
| 1.2 | ee32158 | ee32158 (`gce`: a444a27's) | r18 | `gce`: SIGNOFF PASS, 28 passed; `gce_eco`: SIGNOFF PASS, 29 passed; every own check passed on both |

Release 1.1 clocks each histogram macro only in the cycles in which it is read
or written, and builds the `clk_pix` tree without the delay chain at its root:
every register hangs on a leaf driver among its registers (a clone of its clock
gate or a leaf buffer), so gated and ungated registers reach the same depth.
Pins, outline, function, register map and the pixel latency of 18 cycles are as
in release 1.0. The block's `clk_pix` insertion is shorter, so an SoC balanced
to release 1.0 must balance to the new latency (integration notes, Clocks).

Run r16 was built by `make signoff` from a clean clone at commit a444a27 with
build/ empty and NUM_CORES pinned at 12. About two minutes after its sign-off
had started, and before the record check and the own checks ran, the clone was
moved to commit ec0b373, whose changes from a444a27 touch no flow input: run
records, two own checks (mended on run r15), the power split script and
runs/signoff.csv, which then held run r15's figures as written by `signoff run
--record`. That `make signoff` gave

    SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and every own check and report passed (runs/r16/record.rst), ending with
`own checks passed: check-scan ... check-macro-activity checks-bad`.
runs/signoff.csv holds r16's figures for `gce`, written by `signoff run
--record` in r16's clone and again, unchanged, in r18's. The rows of
`tb/pending` stand under own keys, none under a sign-off check: the macro
power that the sign-off analysis charges, two missed hold-buffer targets of
release 1.1, the DRC windows never drawn (below) and three open items of
release 1.2's ECO.
The RTL and the outline are frozen (see the specification's Size and Floorplan
sections).

## Release 1.2

Release 1.2 makes `STATUS[13]` the sticky `frame_skipped` bit: it is set when
a SOF that every other frame rule would count is refused because the last
counted frame's solver run (a solve, a clear run or a load-only run) has not
ended, or its counts still drain into that run (specification, Skipped
frames). It is done as a late change on a frozen layout. `rtl/`, `tb/`,
`tests/cases/` and the flow scripts stay as release 1.1 built them, so `make`
rebuilds release 1.1's database, and the change is a stage on that database:

- `eco/rtl.patch` and `eco/tb.patch`, applied to a copy in `build/gce_eco/src`
  by `make eco-source`; the model has no status register and needs no patch.
  `eco/design.json` names the patched RTL and bench and adds the bench run
  `test=frame_skipped`.
- `make eco`: the flow's own synthesis of the patched RTL, `eco/derive.py`,
  which finds the cells that it adds to release 1.1's netlist by function (six
  scan flops, 27 gates, one register input reconnected), and `eco/apply.tcl`,
  which places them beside the cells they connect to with every base cell
  locked, joins each new flop to a leaf of its register group (within 24
  register pins) and to its clock's scan chain, routes the changed nets and the
  nets near them, repairs hold on extracted parasitics with new cells only (at
  a margin of 0 ps, since the parasitics are the final ones), and writes the
  database, netlist, SPEF and GDS into `build/gce_eco`.
- `signoff/gce_eco.toml` (level `gce_eco`) with the same limits and a
  `[frozen]` table on release 1.1's routed database that keeps ports, pins,
  pin order, outline and placement, with no exception.
- `make signoff` signs off `gce`, then builds the ECO and signs off `gce_eco`,
  and runs every own check on each level with that level's files.

Run r18 (runs/r18/record.rst) is the release run: one `make signoff` from a
clean clone at ee32158, with build/ empty, NUM_CORES pinned at 12 and an empty
HOME, uninterrupted from 12:08 to 15:01 UTC, the clone at ee32158 throughout.
It gave

    gce: SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, own checks passed
    gce_eco: SIGNOFF PASS gce_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults, own checks passed

Its `gce` level is release 1.1: DEF and netlist byte for byte r16's, SPEF
equal but for its date line, every sign-off figure and every own report equal
to r16's but for the reports' header lines. No difference from r16 was
found. After the run, `signoff run signoff/gce.toml --record` and `signoff
run signoff/gce_eco.toml --record` in r18's clone both gave SIGNOFF PASS (27
and 28 passed, the record check not applicable), and the runs/signoff.csv they
wrote is byte for byte the one committed at ee32158, so its `gce` rows
(recorded from r16) and `gce_eco` rows (recorded from r17 trial f) are r18's
figures too. `signoff run --release` in the same clone gave `SIGNOFF PASS gce: 28
passed` and `SIGNOFF PASS gce_eco: 29 passed`.

The ECO added 33 cells (the six registers of `frame_skipped` and 27 gates of
its logic and of bit 13's read mux) and removed, resized or moved none.
No cell was added for scan (each new flop is stitched between two flops of its
clock's chain), for the clock (each new flop hangs on an existing leaf of its
register group, 10 to 13 register pins with it) or for repair (no endpoint of
the change fell under 0 ps of hold slack). Signoff's `frozen` counts 3,382
nets rerouted; eco/apply.tcl destroyed and routed 4,364, the others coming
back on their old wires. No tree cell changed, and every `clk_pix` figure of
check-eco-clocks (register skew, mean arrivals, macro clock pins) is within
0.6 ps of release 1.1's, against 2 ps.

| Figure | 1.2, run r18 (`gce_eco`) | 1.1, run r16 (and r18's `gce`) |
|---|---|---|
| Setup at SS / TT / FF | +25.3 / +244.7 / +312.9 ps | +25.2 / +244.8 / +313.2 ps |
| Hold at SS / TT / FF, both modes | +24.9 / +13.7 / +6.1 ps | +24.8 / +15.7 / +8.0 ps |
| Worst hold path at FF | new scan hop `hist.frame_skipped` to `hist.line[7]` SI | a pixel reset tree register |
| Power at TT on the workload | 25.98 mW (estimate) | 25.97 mW (estimate) |
| `clk_pix` register skew at SS | 32.8 ps | 33.0 ps |
| Mean `clk_pix` arrival SS / TT / FF | 221.9 / 162.3 / 128.4 ps | 221.5 / 162.0 / 128.2 ps |
| Placed cells | 45,175 | 45,142 |
| Cells added / removed / resized / moved, nets rerouted | 33 / 0 / 0 / 0, 3,382 | |
| Testbench, coverage, mutants | 10 of 10 runs on RTL and both netlists, 100% / 100%, 30 of 30 and 19 of 20 | 9 of 9, 100% / 100%, 30 and 19 |
| Largest change of a timing model arc | +12.4 ps, `ring_in_valid` setup at SS (new read path) | |

The development run r17 (runs/r17/record.rst) took seven trials on r16's
database to reach this ECO; its trial g gave the same change report and the
same figures as r18.

After the release, commit 76f9471 mends the ECO's hold repair step, which
r18 did not reach beyond its first check (no endpoint under 0 ps). As released,
the step looked for its buffer under the name that it gave `insert_buffer`,
which appends a number, so a development build run at a 10 ps margin stopped
there. A timer session on release 1.1's database then showed two more faults:
the step read path slack in seconds, so each miss got one buffer whatever its
size, and a path from a port stopped it on the port's net. Mended, the
development run put one `BUFx2_ASAP7_75t_L` in front of each of the six
endpoints under 10 ps, found none in its second round (worst hold +10.0 ps and
setup +25.3 ps in the ECO's session, with the slow and fast corners loaded
together) and routed with no violation, routing 3,246 nets again around the
buffers (runs/r18/hold_repair_trial.txt). It was not signed off. The mended
lines run only once an endpoint is found, so the release's database does not
depend on them: `make eco` at 76f9471 in a clean clone, on r18's `gce`
database, wrote the same change report, DEF and netlist as r18, byte for byte,
and a SPEF that differs only in its date line.

Listed in `tb/pending`: the ECO routes 3,382 nets again, not only the changed
ones, since with the changed nets alone the router left 169 violations (run
r17, trials a to c); no signed-off run has repaired hold; and one base gate
(`_60865_`), which fed the ring output bit that the change rewires, stays in
place with no load, since no base cell is removed.

## Targets and measured results

Release 1.2's figures come from run r18 (`gce_eco`, the ECO's level of that
`make signoff` at ee32158), release 1.1's from run r16 (flow inputs of
a444a27, signed off at ec0b373), whose figures r18's `gce` level repeated
exactly. Each is signoff's run in the `make signoff`, which also runs the
testbench on the RTL and on both netlists, and the own checks of that
`make signoff` on the level's final database with extracted parasitics.
Release 1.0's figures (run r13) are in runs/r13/record.rst.

| Target | Specification | 1.2, run r18 | 1.1, run r16 | Source |
|---|---|---|---|---|
| Pixel clock, setup at SS, extracted, 5% OCV | 909 ps, 27 ps uncertainty | +25.3 ps (TT +244.7, FF +312.9) | +25.2 ps (TT +244.8, FF +313.2) | signoff |
| Hold, both modes | 8 ps uncertainty | +24.9 / +13.7 / +6.1 ps at SS / TT / FF | +24.8 / +15.7 / +8.0 ps | signoff |
| Power, workload at TT | at most 27 mW (release 1.1) | 25.98 mW (estimate), 15.60 mW of it in the macros | 25.97 mW (estimate), 15.60 mW in the macros | signoff |
| `clk_pix` register skew at SS | at most 40 ps (release 1.1) | 32.8 ps | 33.0 ps | signoff, `make check-clocks` |
| `clk_pix` mean arrival, SS / TT / FF | balanced by the SoC | 221.9 / 162.3 / 128.4 ps | 221.5 / 162.0 / 128.2 ps | signoff |
| ECO's clock figures against release 1.1 | within 2 ps (release 1.2) | within 0.6 ps | | `make check-eco-clocks` |
| ECO's frozen layout | ports, pins, pin order, outline, placement kept (release 1.2) | kept; 33 cells added, 0 removed, resized or moved, 3,382 nets rerouted | | signoff `frozen` |
| Delay buffers ahead of a `clk_pix` branch | none (release 1.1) | 0 | 0 | flow log |
| Hold buffers | fewer than r13's 1,728 | 1,270, all release 1.1's; the ECO added none | 1,220 + 50 = 1,270; 506 between branches (r13: 645), 311 for scan (r13: 123) | flow log, `make check-hold-causes` |
| Macro `wclk` less `rclk` | never negative | +4.0 to +4.5 ps at SS, +2.4 to +2.8 at TT, +1.4 to +1.9 at FF | the same | `make check-clocks` |
| Macro clock pulses against enable cycles | none more | 0 of 8 pins | 0 of 8 pins | `make check-macro-activity` |
| Port register skew, clk_pix, functional | at most 45.5 ps | 15.1 ps at SS | 16.1 ps | signoff |
| Ring clock | 10 ns | met | met | signoff |
| Max slew, capacitance, fanout | Liberty and SDC limits | met | met | signoff |
| Clock slew at the sinks | at most 60 ps at TT | 50.3 ps | 50.2 ps | signoff |
| Pixel latency | at most 30 cycles | 18 cycles, constant | 18 cycles | signoff bench `test=workload` |
| Throughput | 1 pixel a cycle, 1.1 Gpix/s | 1.0 pixel a cycle, 1.1 Gpix/s (the bench runs clk_pix at 910 ps, its 1 ps resolution) | same | signoff bench `test=workload` |
| Internal stage arrival | at least 55% of the period | lowest 69.8% (634.6 ps, stage 12 to 13) | lowest 69.8% | `make check-stage` |
| Register loads in the pixel path and table | at most 24 | worst 18 | worst 18 | `make check-fanout` |
| SLVT share | at most 25% of cells | 5.46% | 5.45% | `make check-slvt` |
| Utilization over the L shape | 53% on the synthesized netlist | release 1.1's placement | 54.19% after global placement, clock leaf cells left out | `check_floorplan.py` |
| Outline | 1.6:1, NE notch W/3 x 2H/5 | 161.892 x 101.25 um, notch 53.946 x 40.5 um | same | signoff goals and limits |
| Placed cells | about 48,000 | 45,175 | 45,142 | signoff |
| Static IR drop | at most 3% a rail, 3 mW a macro | 0.54% VDD, 0.78% VSS (estimate) | 0.54% VDD, 0.78% VSS (estimate) | signoff |
| Routing layers | M1 to M7, supplies to M9 | met, no DRC violation in the windows drawn | met | signoff |
| Testbench | every run passes | 10 of 10 runs on RTL and on both netlists, `test=frame_skipped` among them | 9 of 9 | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 100% and 100% | same | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | same | signoff mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (`gce_eco`) | SIGNOFF PASS (`gce`) | signoff |

The power targets and the register skew target are release 1.1's own. Power
and drop rest on the macros' typical-only Liberty plus the 3 mW a macro that
signoff adds, so they are estimates. The macro power moved from 36.18 to
15.60 mW: each macro's Liberty power fell from 6.05 to 0.90 mW at the workload
once its clock pins pulse only on an access.

## What the sign-off does not cover

Signoff states these limits in its notes on r16 and on both levels of r18,
and they stand beside the PASS:

- DRC ran the flow's KLayout deck on 38 of the die's 187 windows. Twelve
  further draws on r16 (`signoff run --only drc --seed 2` to `13`, each in its
  own folder) passed too. Placed on the die's grid (`make drc-windows`,
  runs/r16/drc_windows.txt), the thirteen draws cover 140 of the die's 167
  windows (20 more lie in the notch), and 27 windows over and beside the macros
  and on the north edge were never drawn. They stand in `tb/pending`. Release
  1.0's seven draws had covered 123 of the die's 167. Markers in 17 rules
  that stock blocks also break (32,702 in r16, 32,654 on r18's `gce_eco`) are
  not judged. On release 1.2's layout (r18, `gce_eco`) signoff's own draw and
  eight further draws (`--seed 2` to `9`) passed. Together they cover 126 of
  the 167 windows, the six that hold the ECO's cells among them, and 41 were
  never drawn (runs/r18/drc_windows.txt, `tb/pending`).
- LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, since the kit has no LVS deck. The four macros are black boxes
  taken from their LEF pins, and the kit has no antenna rules.
- Power and drop are estimates: the activity comes from a simulation without
  cell delays, so glitch power is left out, and the macros' power is their
  typical-only Liberty plus the configured 3 mW.
- Equivalence and the RTL comparison hold `scan_en` at 0, and the scan chains
  are checked by the own scan shift simulation.

Targets of release 1.1 that r16 misses, listed in `tb/pending` with their
figures and causes, after runs r14, r15 and r16 on the new tree; release 1.2
keeps release 1.1's hold buffers, so r18 misses them by the same counts:

- Hold buffers between clock branches: 506 against at most 322 (half of r13's
  645). Run r15, with the hold repair 10 ps over the bar, had 149 but missed
  hold at FF by 1 ps. r16 repairs 15 ps over the bar.
- Scan share of the hold buffers: 311 of 1,270 against r13's 123 of 1,728,
  because the chains are stitched along 623 leaves.

Other weaknesses, listed in the run records and the integration notes:

- The worst local skew on register-to-register paths is 50.2 ps for setup and
  79.2 ps for hold at SS in r16, and 50.0 and 79.2 ps in r18's `gce_eco`
  (`make check-clocks`), against the 20 ps that the
  specification's stage budget assumes. Release 1.0 had 76.7 and 101.3 ps.
- The LEF abstract's SIZE is the bounding box of the L shape, and the GDS
  carries placement-blockage boxes on layer 31/0.
- The timing views carry no OCV derate, and one SPEF serves SS, TT and FF.
- `scan_en` reaches its SE pins up to about 1.4 ns after its port at SS
  (`make report-scan-enable`), which no sign-off check times. It now drives
  612 clock gates. The integration notes give the window.
- The workload keeps DE high on 40.5% of its cycles, so the sign-off power is
  not that of the full pixel rate. The integration notes give the power over
  the workload's active lines from the same run's activity.
- Placed cells are 45,142 in r16 and 45,175 in r18 (release 1.2) against the
  specification's "about 48,000".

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
and Z3, Python 3 with pytest, and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from `signoff run signoff/gce.toml` (and, for release 1.2, from
`signoff run signoff/gce_eco.toml`) is a sign-off.

## Building and testing

The test command is `make ci`. It runs the model tests, the testbench through
`signoff run signoff/gce.toml --only lock,design,bench,coverage,mutants`, the
patched testbench on the patched RTL (`make test-bench-eco`, which fails when a
patch no longer applies), and the flow through
global placement followed by `signoff run --early` on the placed database and
the floorplan check. `.ci/run` stops if one of the tools below is missing,
installs pytest if Python lacks it, and calls `make ci`.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/gce` |
| `make test` | model tests, the proofs and the testbench |
| `make ci-flow` | flow through global placement, early sign-off, floorplan check |
| `make checks` | stage report, register fanout, SLVT share, clock report (with each macro's `wclk` less `rclk`), floorplan check, four-state run, scan shift |
| `make checks-bad` | each own check on its bad input, where it must fail |
| `make check-hold-causes`, `check-clock-branches`, `report-scan-enable` | hold buffers by the endpoint they serve, clock insertion by branch and leaf, `scan_en` arrival at the SE pins at SS, TT and FF (reports) |
| `make check-macro-activity` | each macro clock pin's pulses on signoff's gate-level workload against the cycles with its enable high; fails on any pulse more |
| `make drc-windows DRC_DRAWS='SEED=FOLDER ...'` | the die's 10 um windows that signoff's DRC draws covered, and those never drawn |
| `make proofs`, `proofs-bad` | the formal proof that the surviving mutant of the update slice's data gate changes no pin of the slice, and its failing bad input |
| `make eco-source` | the RTL, bench and model copied to `build/gce_eco/src` and patched from `eco/` |
| `make eco` | release 1.2's ECO on release 1.1's routed database: synthesis of the patched RTL, the cell list (`eco-cells`), the ECO stage (`eco-layout`) and the flow's final report and GDS, in `build/gce_eco` |
| `make test-bench-eco` | the patched testbench on the patched RTL through signoff (also in `make test`) |
| `make check-eco-clocks` | `clk_pix` register skew, mean arrivals and macro pin arrivals of the ECO within 2 ps of release 1.1's |
| `make compare-releases` | release 1.1's timing models against release 1.2's, port by port |
| `LEVEL=gce_eco` | runs an own check, or `make views`, on the ECO's level and files |
| `make views` | GDS, L-shaped LEF abstract, timing models of both modes at SS, TT and FF, netlist, SPEF, mode SDCs and manifest in `build/views/gce` (or `build/views/gce_eco` with `LEVEL=gce_eco`) |
| `make check-views` | the timing models' port arcs against the block's own timing at each corner |
| `make signoff` | flow to the GDS, sign-off of `gce` and its own checks, then `make eco`, sign-off of `gce_eco` and its own checks; it fails unless both levels give `SIGNOFF PASS` and every own check passes |
