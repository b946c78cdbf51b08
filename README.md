# Pinhel-GCE

Pinhel-GCE is the gamut compression engine of a wide-gamut display controller's
pipe. It takes one 36-bit linear RGB pixel on every cycle of a 1.1 GHz pixel
clock, converts it to an opponent space, finds its hue sector and chroma,
compresses chroma above a per-sector knee, and mixes the result back into RGB.
Every pixel is counted into a 16-sector by 64-bin histogram held in four
fakeregfile_128x64 SRAM macros, and a solver turns each frame's histogram into
the next frame's knees and slopes during vertical blank. A 16-bit register ring
on its own 100 MHz clock configures the block. It is one flat ASAP7 block,
built with OpenROAD-flow-scripts and the project's own floorplan, grid, scan and
repair scripts.

![routed layout, run r13](runs/r13/final.png)

The picture is the routed run r13: the four macros in two facing pairs on the
north edge with their update slices between them, the solver below them, the
pixel path from west to east, the parameter table south of the notch and the
ring node at the south centre.

Release 1.0 is the tag `v1.0`. Its design is that of commit 9e8c23f, the last
commit that changed an input of the flow, and run r13 is its release run. Run
r13 was built by `make signoff` from a clean clone at 9e8c23f with build/
empty and NUM_CORES pinned at 12, and its sign-off ran after the clone was
moved to commit b8dd579, whose changes touch only documents, runs/ and
runs/signoff.csv. That `make signoff` gave

    SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and every own check passed (runs/r13/record.rst). The commits from b8dd579 to
the tag change only documents, run records and the wording of a pending row.
`signoff run signoff/gce.toml --release` on r13 at commit 711100f, whose
files equal the tag's but for that record, gave

    SIGNOFF PASS gce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
 The block is signed off at
the level `gce`. One item stays in `signoff/pending` under an own key, not a
sign-off check: the sign-off analysis charges each macro its Liberty power
plus 3 mW, where the specification sets 3 mW a macro, so the drop below errs
on the safe side. The RTL and the outline are frozen (see the specification's
Size and Floorplan sections).

## Targets and measured results

Every figure below comes from run r13 (commit 9e8c23f, signed off at b8dd579):
signoff's run of its `make signoff`, which also runs the testbench on the RTL
and on both netlists, and the own checks of that `make signoff` on its final
database with extracted parasitics.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at SS, extracted, 5% OCV | 909 ps, 27 ps uncertainty | +20.5 ps (TT +220.5, FF +294.9) | r13, signoff |
| Hold, functional mode | 8 ps uncertainty | +15.7 / +8.8 / +3.9 ps at SS / TT / FF | r13, signoff |
| Hold, shift mode | met | +15.7 / +8.8 / +3.9 ps at SS / TT / FF | r13, signoff |
| Port register skew, clk_pix, functional | at most 45.5 ps | 9.2 ps at SS | r13, signoff |
| Ring clock | 10 ns | met | r13, signoff |
| Max slew, data pins | 320 ps, the cells' Liberty limit | 260 ps at SS, 214 ps at TT, 220 ps at FF | r13, signoff |
| Clock slew at the sinks | at most 60 ps | 45.6 ps at TT | r13, signoff, `make check-clocks` |
| Pixel latency | at most 30 cycles | 18 cycles, constant | r13, signoff bench `test=workload` |
| Throughput | 1 pixel a cycle, 1.1 Gpix/s | 1.0 pixel a cycle, 1.1 Gpix/s (the bench runs clk_pix at 910 ps, its 1 ps resolution) | r13, signoff bench `test=workload` |
| Internal stage arrival | at least 55% of the period | lowest 72.2% (656.4 ps, stage 10 to 11) | r13, `make check-stage` |
| Register loads in the pixel path and table | at most 24 | worst 18 | r13, `make check-fanout` |
| SLVT share | at most 25% of cells | 5.07% | r13, `make check-slvt` |
| Utilization over the L shape | 53% on the synthesized netlist | 54.05% after global placement | r13, `check_floorplan.py` |
| Outline | 1.6:1, NE notch W/3 x 2H/5 | 161.892 x 101.25 um, notch 53.946 x 40.5 um, 16,391.6 um2 | r13, signoff goals and limits |
| Placed cells | about 48,000 | 46,331 | r13, signoff |
| Power, workload at TT | | 46.9 mW (estimate), 36.2 mW of it in the macros at 9.05 mW each (6.05 mW Liberty plus the 3 mW that signoff adds) | r13, signoff |
| Static IR drop | at most 3% a rail, 3 mW a macro | 1.09% VDD, 1.71% VSS (estimate, at 9.05 mW a macro) | r13, signoff |
| Routing layers | M1 to M7, supplies to M9 | met, no DRC violation in the windows checked | r13, signoff |
| Testbench | every run passes | 9 of 9 runs on RTL and on both netlists | r13, signoff bench, gatesim |
| Coverage | 90% of lines and branches | 100% and 100% | r13, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | r13, signoff mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | r13, signoff |

The own checks stand in for what signoff does not measure: `make checks`
runs the stage report, the register fanout, the SLVT share, the clock
report, the floorplan check, the four-state run and the scan shift
simulation, `make signoff` adds the `scan_en` arrival report and the
hold-buffer and clock-branch reports, and `make checks-bad` shows each of
them failing on a bad input. The four-state check cannot decide a pixel reset
of exactly its minimum length, where the reset hold reaches the pixel domain
unknown for one cycle; that case rests on an argument over the two values and
is not simulated.

One mutant of the control draw survives the testbench: the `rst` term of
`enable | rst` in an update slice's data gate (`hist.slice[3].bank.data_gate`).
It changes no port, because that gate clocks only registers without a reset,
and each is read only behind a stage valid that the reset clears. `make proofs`
proves this with SymbiYosys on two slices that share their inputs and the
macro's read data, from any power-up state followed by a reset, and
`make proofs-bad` shows the proof failing when the `enable` term is stuck at 0
instead. The proof is at slice level and rests on how the histogram uses the
slice, which its miter states as an assumption. Signoff also proved 3 mutants
equivalent and set 21 aside by its own rule without proof, each of which
changes only a macro's idle pins, unused reads or word order, or scan mode.

## What the sign-off does not cover

Signoff states these limits in its notes on r13, and they stand beside the
PASS:

- DRC ran the flow's KLayout deck on 38 of the die's 187 windows of 10 um,
  and 33,484 markers in 16 rules that stock blocks also break are not judged.
  Six further draws on r13 (`signoff run --only drc --seed 2` to `7`) passed
  too. The draws overlap: compared by the extents of their shapes on each
  layer, the seven draws hold 123 distinct windows, so 64 windows of the die
  have not been checked by the deck.
- LVS traces the GDS's metal and vias to the cells' pins and extracts no
  device, since the kit has no LVS deck. The four macros are black boxes
  taken from their LEF pins, and the kit has no antenna rules.
- Power and drop are estimates: the activity comes from a simulation without
  cell delays, so glitch power is left out, and the macros' power is their
  typical-only Liberty plus the configured 3 mW.
- Equivalence and the RTL comparison hold `scan_en` at 0, and the scan chains
  are checked by the own scan shift simulation.

Other weaknesses, listed in the run records and the integration notes:

- The macros' clock pins are joined at the register-tree net nearest the
  median register arrival, and in r13 `hist.slice[2]`'s pins arrive 39 to 40 ps
  after the median register at SS (`make check-clocks`), outside the flow's
  10 ps window.
- The LEF abstract's SIZE is the bounding box of the L shape, and the GDS
  carries five placement-blockage boxes on layer 31/0.
- The timing views carry no OCV derate, and one SPEF serves SS, TT and FF.
- `scan_en` reaches its SE pins up to about 1.4 ns after its port at SS in r13
  (`make report-scan-enable`), which no sign-off check times. The integration
  notes give the window.
- The workload keeps DE high on 40.5% of cycles (r13's power run), so power at
  the full pixel rate is not measured.
- Placed cells are 46,331 in r13 against the specification's "about 48,000".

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
`SIGNOFF PASS` from `signoff run signoff/gce.toml` is a sign-off.

## Building and testing

The test command is `make ci`. It runs the model tests, the testbench through
`signoff run signoff/gce.toml --only lock,design,bench,coverage,mutants`, and the flow through
global placement followed by `signoff run --early` on the placed database and
the floorplan check. `.ci/run` stops if one of the tools below is missing,
installs pytest if Python lacks it, and calls `make ci`.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/gce` |
| `make test` | model tests, the proofs and the testbench |
| `make ci-flow` | flow through global placement, early sign-off, floorplan check |
| `make checks` | stage report, register fanout, SLVT share, clock report, floorplan check, four-state run, scan shift |
| `make checks-bad` | each own check on its bad input, where it must fail |
| `make check-hold-causes`, `check-clock-branches`, `report-scan-enable` | hold buffers by the endpoint they serve, clock insertion by branch, `scan_en` arrival at the SE pins at SS, TT and FF (reports) |
| `make proofs`, `proofs-bad` | the formal proof that the surviving mutant of the update slice's data gate changes no pin of the slice, and its failing bad input |
| `make eco` | timing repair on the routed database into `5_4_eco.odb`, with incremental routing of the touched nets; not part of `make signoff` |
| `make views` | GDS, L-shaped LEF abstract, timing models of both modes at SS, TT and FF, netlist, SPEF, mode SDCs and manifest in `build/views` |
| `make check-views` | the timing models' port arcs against the block's own timing at each corner |
| `make signoff` | flow to the GDS, every signoff check, then every own check and report on the final database with its SPEF, the views, the proofs and `checks-bad`; it fails unless signoff gives `SIGNOFF PASS` and every own check passes |
