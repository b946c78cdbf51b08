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

![routed layout, run r10](runs/r10/final.png)

The picture is the routed run r10: the four macros in two facing pairs on the
north edge with their update slices between them, the solver below them, the
pixel path from west to east, the parameter table south of the notch and the
ring node at the south centre.

The design is not signed off. Run r10 was built by `make signoff` from a clean
clone at commit a469ba4 and judged by `signoff run signoff/gce.toml` (every
check, both modes, SS, TT and FF). Setup, hold in both modes, DRC, LVS, the
power grid and static drop all pass, and so does every own check. One item
fails and stands in `signoff/pending`: at SS the output of one sector-select
copy register (`pixel_path.u_hue.g_select[1].select_copy[6]`, an SDFHx1 with
nine loads across the table) reaches its loads with a 350 ps slew against the
320 ps limit. The flow repairs slew on estimated parasitics, where this net
read 318 ps, with no margin. The `make signoff` of r10 gave SIGNOFF FAIL only
because runs/signoff.csv still held r6's figures, and `signoff run --record`
in the same clone then wrote r10's, with the verdict SIGNOFF OPEN.

Release 1.0 is not made while this item is open. `signoff run --release` on
r10 at commit faa437b, which holds r10's recorded figures, gives SIGNOFF FAIL
with 27 checks passed, the record among them, and electrical failed, because
the release bars let no item stay open. The flow at the head of main
repairs slew with a 20% margin (commit 101a2cc), under which this net's
estimate lies over the bar, but no run has been routed with it yet, so every
figure below is r10's at commit a469ba4.

The shift-mode hold and scan-port misses of r6 are met, and detailed routing,
which stalled in the table's window in r7, r8 and r9, now finishes in about
half an hour because the gated clock trees are routed at the default rule
(runs/r9/record.rst). `signoff/pending` also lists, under an own key, that the
sign-off analysis charges each macro its Liberty power plus 3 mW, where the
specification sets 3 mW a macro. The RTL and the outline are frozen (see the
specification's Size and Floorplan sections). The figures below come from the
runs named beside them (runs/runs.rst).

## Targets and measured results

The runs behind the figures and their commits: r10 is commit a469ba4, built by
`make signoff` in a clean clone, with the own checks of that `make signoff` on
its final database. The testbench, coverage and mutant figures come from r10's
sign-off, which runs the testbench on the RTL and on both netlists.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at SS, extracted, 5% OCV | 909 ps, 27 ps uncertainty | +16.2 ps (TT +206.7, FF +284.4) | r10, signoff |
| Hold, functional mode | 8 ps uncertainty | +11.6 / +10.6 / +5.3 ps at SS / TT / FF | r10, signoff |
| Hold, shift mode | met | +11.6 / +10.6 / +5.3 ps at SS / TT / FF | r10, signoff |
| Port register skew, clk_pix | at most 45.5 ps | 29.1 ps at SS | r10, signoff |
| Ring clock | 10 ns | met | r10, signoff |
| Max slew, data pins | 320 ps, the cells' Liberty limit | 350.3 ps at SS on one net, 10 pins (miss); 282 ps at TT, 284 ps at FF | r10, signoff |
| Clock slew at the sinks | at most 60 ps | 55.1 ps at SS, 43.9 ps at TT | r10, `make check-clocks`, signoff |
| Pixel latency | at most 30 cycles | 18 cycles, constant | r10, signoff bench `test=workload` |
| Throughput | 1 pixel a cycle, 1.1 Gpix/s | 1.0 pixel a cycle, 1.1 Gpix/s at 909 ps | r10, signoff bench `test=workload` |
| Internal stage arrival | at least 55% of the period | lowest 73.0% (663.7 ps, stage 14 to 15) | r10, `make check-stage` |
| Register loads in the pixel path and table | at most 24 | worst 18 | r10, `make check-fanout` |
| SLVT share | at most 25% of cells | 4.8% | r10, `make check-slvt` |
| Utilization over the L shape | 53% on the synthesized netlist | 54.05% after global placement | r10, `check_floorplan.py` |
| Outline | 1.6:1, NE notch W/3 x 2H/5 | 161.892 x 101.25 um, notch 53.946 x 40.5 um, 16,391.6 um2 | r10, signoff goals and limits |
| Placed cells | about 48,000 | 45,695 | r10, signoff |
| Power, workload at TT | | 46.9 mW (estimate), 36.2 mW of it in the macros at 9.05 mW each (6.05 mW Liberty plus the 3 mW that signoff adds) | r10, signoff |
| Static IR drop | at most 3% a rail, 3 mW a macro | 1.09% VDD, 1.71% VSS (estimate, at 9.05 mW a macro) | r10, signoff |
| Routing layers | M1 to M7, supplies to M9 | met, no DRC violation | r10, signoff |
| Testbench | every run passes | 9 of 9 runs on RTL and on both netlists | r10, signoff bench, gatesim |
| Coverage | 90% of lines and branches | 100% and 100% | r10, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | r10, signoff mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (one slew item) | r10, signoff |

The own checks stand in for what signoff does not measure: `make checks`
runs the stage report, the register fanout, the SLVT share, the clock
report, the floorplan check, the four-state run and the scan shift
simulation, and `make checks-bad` shows each failing on a bad input. The
four-state check cannot decide a pixel reset of exactly its minimum length,
where the reset hold reaches the pixel domain unknown for one cycle; that
case rests on an argument over the two values and is not simulated.

One mutant of the control draw survives the testbench: the `rst` term of
`enable | rst` in an update slice's data gate (`hist.slice[3].bank.data_gate`).
It changes no port, because that gate clocks only registers without a reset,
and each is read only behind a stage valid that the reset clears. `make proofs`
proves this with SymbiYosys on two slices that share their inputs and the
macro's read data, from any power-up state followed by a reset, and
`make proofs-bad` shows the proof failing when the `enable` term is stuck at 0
instead. The proof is at slice level and rests on how the histogram uses the
slice, which its miter states as an assumption.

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
| `make check-hold-causes`, `check-clock-branches` | hold buffers by the endpoint they serve, clock insertion by branch (reports) |
| `make proofs`, `proofs-bad` | the formal proof that the surviving mutant of the update slice's data gate changes no pin of the slice, and its failing bad input |
| `make eco` | timing repair on the routed database into `5_4_eco.odb`, with incremental routing of the touched nets; not part of `make signoff` |
| `make views` | GDS, L-shaped LEF abstract, timing models of both modes at SS, TT and FF, netlist, SPEF, mode SDCs and manifest in `build/views` |
| `make check-views` | the timing models' port arcs against the block's own timing at each corner |
| `make signoff` | flow to the GDS, every signoff check, then every own check, the views, the proofs and `checks-bad` |
