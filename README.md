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

![routed layout, run r6](runs/r6/final.png)

The picture is the routed run r6: the four macros in two facing pairs on the
north edge with their update slices between them, the solver below them, the
pixel path from west to east, the ring node at the south centre, and filler
cells in grey.

The design is not signed off. The routed r6 was run through
`signoff run signoff/gce.toml` (every check, both modes, SS, TT and FF) and
the verdict is SIGNOFF OPEN: two items fail and stand in `signoff/pending`
with their figures. Hold in the shift mode misses by 77 ps at SS from each
`scan_in` port to the first flop of its chain, and the 32 scan ports have no
buffer. The flow now buffers the scan ports where it stitches the chains and
repairs their hold with the functional paths (commit 42cc070). Run r8, built
with these changes by `make signoff` from a clean clone, stalled in detailed
routing at 55 violations in the parameter table's window and did not finish
(runs/r8/record.rst), so neither item is yet shown met and the release is not
made. The flow has since restricted the clock trees to BUFx4, x8 and x12, which
on r8's placement lowered the table's densest bin from 0.96 to 0.81 and the
clock power by a third, judged after the tree only. `signoff/pending` also
lists, under an own key, that the sign-off analysis charges each macro its
Liberty power plus 3 mW, where the specification sets 3 mW a macro. The RTL and the outline are
frozen (see the specification's Size and Floorplan sections). The figures below
come from the runs named beside them (runs/runs.rst).

## Targets and measured results

The runs behind the figures and their commits: r6 is commit 5829e28, routed,
finished with the final-stage hook of e5ae3e6 and signed off with every check;
r8 is commit 42cc070, built by `make signoff` in a clean clone, with the own
checks run on its global-routing database. The latency, throughput, testbench
RTL runs, coverage and mutant figures come from
`signoff run signoff/gce.toml --only lock,design,bench,coverage,mutants` in a
clean clone at commit 451a340 (the RTL of 5829e28), and the gate-level runs
from r6's sign-off.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at SS, extracted, 5% OCV | 909 ps, 27 ps uncertainty | +17.5 ps (TT +202.2, FF +275.4) | r6, signoff |
| Hold, functional mode | 8 ps uncertainty | +14.0 / +7.9 / +2.8 ps at SS / TT / FF | r6, signoff |
| Hold, shift mode | met | -77.2 / -60.3 / -50.5 ps at SS / TT / FF, 16 scan inputs (miss) | r6, signoff |
| Port register skew, clk_pix | at most 45.5 ps | 19.4 ps at SS | r6, signoff |
| Ring clock | 10 ns | met | r6, signoff |
| Pixel latency | at most 30 cycles | 18 cycles, constant | 451a340, testbench `test=workload` |
| Throughput | 1 pixel a cycle, 1.1 Gpix/s | 1.0 pixel a cycle, 1.1 Gpix/s at 909 ps | 451a340, testbench `test=workload` |
| Internal stage arrival | at least 55% of the period | lowest 72.7% (660.6 ps) at global routing | r8, `make check-stage` |
| Register loads in the pixel path and table | at most 24 | worst 18 | r8, `make check-fanout` |
| SLVT share | at most 25% of cells | 4.8% | r8, `make check-slvt` |
| Utilization over the L shape | 53% on the synthesized netlist | 54.05% after global placement (r8); 60.6% routed with taps (r6), for information | r8, r6, `check_floorplan.py` |
| Outline | 1.6:1, NE notch W/3 x 2H/5 | 161.892 x 101.25 um, notch 53.946 x 40.5 um, 16,391.6 um2 | r6, signoff goals and limits |
| Placed cells | about 48,000 | 49,593 | r6, signoff |
| Power, workload at TT | | 48.7 mW (estimate), 36.2 mW of it in the macros at 9.05 mW each (6.05 mW Liberty plus the 3 mW that signoff adds) | r6, signoff |
| Static IR drop | at most 3% a rail, 3 mW a macro | 1.97% VDD, 2.83% VSS (estimate, at 9.05 mW a macro, r6 feed points) | r6, signoff |
| Routing layers | M1 to M7, supplies to M9 | met, no DRC violation | r6, signoff |
| Testbench | every run passes | 9 of 9 runs on RTL (451a340) and on both netlists (r6) | signoff bench, gatesim |
| Coverage | 90% of lines and branches | 100% and 100% | 451a340, signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | 451a340, signoff mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (shift hold, scan port buffers) | r6, signoff |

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
the floorplan check. `.ci/run` installs what is missing and calls it.

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/gce` |
| `make test` | model tests and the testbench |
| `make ci-flow` | flow through global placement, early sign-off, floorplan check |
| `make checks` | stage report, register fanout, SLVT share, clock report, floorplan check, four-state run, scan shift |
| `make checks-bad` | each own check on its bad input, where it must fail |
| `make check-hold-causes`, `check-clock-branches` | hold buffers by the endpoint they serve, clock insertion by branch (reports) |
| `make proofs`, `proofs-bad` | the formal proof that mutant 97 changes no port, and its failing bad input |
| `make eco` | timing repair on the routed database into `5_4_eco.odb`, with incremental routing of the touched nets; not part of `make signoff` |
| `make views` | GDS, L-shaped LEF abstract, timing models of both modes at SS, TT and FF, netlist, SPEF, mode SDCs and manifest in `build/views` |
| `make check-views` | the timing models' port arcs against the block's own timing at each corner |
| `make signoff` | flow to the GDS, every signoff check, then every own check, the views, the proofs and `checks-bad` |
