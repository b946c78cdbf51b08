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

![layout after the clock tree, run r6](runs/r6/cts.png)

The picture is run r6 after the clock tree: the four macros in two facing
pairs on the north edge with their update slices between them, the solver
below them, the pixel path from west to east, and the ring node at the south
centre.

The design is not signed off. It has been taken through the clock tree, but
not yet routed, so `signoff run signoff/gce.toml` has not been run on a full
layout. Every known miss stands in `signoff/pending` with its figure. The
figures below come from commit bba0b66 and the runs named beside them.

## Targets and measured results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Pixel clock, setup at SS 0.63 V 100 C, 5% OCV | 909 ps, 27 ps uncertainty | +0.3 ps after the tree and repair in the flow; -26.1 ps in the project's own loader, parasitics estimated | run r6 |
| Hold at FF | 8 ps uncertainty | met with 10 ps margin after repair, 5,027 hold buffers | run r6 (flow) |
| Ring clock | 10 ns | met with about 4.9 ns of slack | run r5 |
| Pixel latency | at most 30 cycles | 18 cycles, constant | testbench `test=workload` |
| Throughput | 1 pixel a cycle, 1.1 Gpix/s | 1.0 pixel a cycle, 1.1 Gpix/s at 909 ps | testbench `test=workload` |
| Internal stage arrival | at least 55% of the period | lowest 69.5% (631.7 ps) | run r6, `make check-stage` |
| Register loads in the pixel path and table | at most 24 | worst 18 | run r6, `make check-fanout` |
| SLVT share | at most 25% of cells | 5.3% | run r6, `make check-slvt` |
| Utilization over the L shape | 53% | 53.98% after placement, 60.21% after the tree | runs r5, r6 |
| Outline | 1.6:1, NE notch W/3 x 2H/5 | 161.892 x 101.25 um, notch 53.946 x 40.5 um | `flow/config.mk` |
| Placed cells | about 48,000 | 42,209 after placement, 48,864 after the tree | runs r5, r6 |
| Static IR drop | at most 3% a rail | macros alone 1.73% VDD, 2.49% VSS; with the flow's default activity 18.8% VDD, 12.0% VSS (miss) | run r4 |
| Routing layers | M1 to M7, supplies to M9 | not routed yet | |
| Testbench, mutants | every run passes | 7 of 7 runs pass; mutants within the bars with 2 survivors | `signoff --only design,bench,mutants` |
| Sign-off | SIGNOFF PASS | not run on a full layout | |

## Documents

- `doc/spec.rst`: the specification (function, pipeline, histogram, solver,
  frames, resets and crossings, floorplan and clocking).
- `doc/interface.rst`: ports, register map, ring packets, handshakes and the
  outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/runs.rst`: the table of flow runs, with a record of each run that
  decided something.

## Tools

The project needs the tools of the machine it is built on: Yosys with its
slang front end, OpenROAD and OpenROAD-flow-scripts (`FLOW_HOME`), the ASAP7
platform of that flow, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off. Only a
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
| `make eco` | timing repair on the routed database with incremental routing, written over `5_route.odb` |
| `make views` | GDS, L-shaped LEF abstract, SS, TT and FF timing models, netlist, SPEF and SDC of the final database in `build/views` |
| `make signoff` | flow to the GDS, every signoff check, then every own check and `checks-bad` |
