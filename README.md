# Guttera-MRG

Guttera-MRG is the HEVC parallel merge candidate unit of a transcoding
accelerator's encoder core. For each 32x32 merge estimation region it builds
the merge lists of the 41 prediction units of the encoder's partition set and
sends them, three PUs a beat, to the mode-decision engine, which writes back
the motion it chose. The block is one flat level in ASAP7 at 943 ps
(1.06 GHz at SS, 0.63 V, 100 C), with 13 SRAM macros and a bump-fed power
grid.

![Routed layout: motion banks east, line buffers in the middle, collocated window on the west edge, keep-out at the north-west corner, power mesh above M7 hidden](doc/images/routed.png)

The routed block, 178.2 x 142.56 um (`scripts/layout_picture.py` on the final DEF of the `make signoff` run of commit 58e0e2c).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup timing, `func`, SS, after placement with ideal clocks | WNS no worse than -47 ps before routing | +46.2 ps, TNS 0 | `make signoff` from a clean clone, commit 58e0e2c (runs/full_pass.rst) |
| timing closed in `func` and `shift` at sign-off | no negative slack | first pass: func setup -20.9 ps at SS (142 endpoints, -0.848 ns in all), func hold -2.3 ps at FF (one scan input), shift hold -15.3 ps at SS (`rst_n` into the reset synchronizer), 21 pins over the slew limit. After the threshold-voltage ECO on that routed database: setup met (+5.9 ps at SS), the two hold misses unchanged, 10 pins over the slew limit (334.5 ps) | sign-off of the `make signoff` run of 58e0e2c, made in full at 6e5dda5 (runs/full_pass.rst); development sign-off of the ECO database at 11de8c5 (runs/routed_eco.rst) |
| SLVT share of instances | at most 25% | 132 of 147,529 (0.1%), fill included (`make vt-share` on the final database); 162 after the ECO's swaps | `make signoff`, 58e0e2c; ECO stage at 11de8c5 |
| static IR drop per rail at 1.25 times peak | at most 3% (2.4% at the workload's power) | estimate at the workload's burst with the strap pads: 1.50% VDD, 1.46% VSS; at 1.25 times it, 1.87% and 1.82% (static drop is linear in current). With the first pass's solid pads: 1.39% and 1.33% | sign-off `ir`, development run at 11de8c5 (runs/routed_eco.rst, doc/images/drop_map_signoff.png); first pass, 58e0e2c |
| loop overhead, last write-back to last list beat, beyond the list beats | at most 8 cycles | 7 (21 cycles, 14 beats) | bench workload run, `signoff run --only lock,design,bench,goals`, ddb52f4 |
| instances | about 50,000 | 54,034 after synthesis at three lanes, 64,487 after the clock tree, taps included | `make signoff`, 58e0e2c |
| utilization at floorplan | 50% | 50.0% | as above |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; 100% lines, 99.3% branches; 29 of 30 and 17 of 20 | `signoff run --only lock,design,bench,mutants,coverage`, b32946d with the bench of ff5f25f |
| control outputs known after reset | every bit 0 or 1 | all seven known on the final netlist (`make four-state`) | final netlist of the ECO database, 11de8c5 (runs/routed_eco.rst) |
| scan chains | 16, balanced within 5%, each shifting | 15 of 666 to 667 flops on `core_clk`, one of 631 on `hclk` (5.4%); all sixteen shift (`make scan-sim`) | `make signoff`, 58e0e2c, and the ECO database at 11de8c5; balance open in signoff/pending |
| clock skew at SS (own limit) | register spread at most 100 ps, insertion at most 500 ps | first pass: 118.2 ps spread, 438.4 ps insertion, extracted parasitics. Tree stage with the SRAM trunks and gate delays on that placement: 73.6 ps spread, 434.1 ps insertion, SRAM pins -36.1 to -1.4 ps from the register mean, placement parasitics | `make clock-report`: final database of 58e0e2c; tree stage of 4ddfe7f (runs/clock_tree_balance.rst); spread open in signoff/pending |
| hand-off views | GDS, LEF, Liberty for `func` and `shift` at each corner, netlist, SPEF, SDC | all built, one timing session a mode and corner (`list_valid` clock-to-output 462.7 ps at SS, 279.2 ps at FF) | `make views` on the ECO database, 11de8c5 (runs/routed_eco.rst) |

## Status

The block is not signed off. The RTL is proposed for freeze with the outline
of doc/plan.rst (178.200 x 142.560 um). The first `make signoff` from a clean
clone (commit 58e0e2c) built the block to GDS, and its sign-off run, made in
full on those databases at commit 6e5dda5, passed 24 checks and failed on
slack, electrical, drc, clocks and record (runs/full_pass.rst).

Closed, each with its figure and run in the table above: the drop limit, the
SLVT share, the loop overhead, the bench, coverage and mutant bars, the
four-state reset run, the scan shift through all chains and the hand-off
views. The M9 width fault and the setup miss are cleared in a development
sign-off, not yet in a clean build.

Open, each in signoff/pending with its figure: hold on two input paths and
the slew on one motion-store net (slack, electrical), two scan inputs with no
buffer, the port skew of the clock check, the register spread on an extracted
layout, the scan chain balance (5.4%), and the sign-off record. No
`make signoff` has yet run from a clean clone through the fixes below.

- The bump pads are built from 1.5 um M9 straps (M9 allows 2 um at most).
- The chain stitcher buffers every scan input, and the flow keeps the hold
  check of the core reset into its synchronizer, which shift mode times.
- Global route repairs with a 15 ps setup margin and a 10% slew margin. These
  margins stand for the gap between global-route estimates and extraction
  (10 ps of setup and 25 ps of slew in the first pass), which is not fixed.
- Each SRAM clock has a trunk buffer beside its tree driver and a leaf buffer
  beside the SRAM, and clock gates that run early get a delay buffer. At the
  tree stage on the first pass's placement, the register spread was 122.2 ps
  with the tree builder's clustering changed and 73.6 ps with these fixes
  (runs/clock_tree_balance.rst).
- An ECO after routing swaps threshold voltages only. On the first pass's
  routed database it took SS setup from -20.9 to +6.0 ps (flow figures).
  Incremental routing after new cells rerouted the whole block, so new cells
  stay before routing (runs/routed_eco.rst).

The flow with all of these ran through global route, continuing from the
stitched database of a clean-clone CI run of bf497f1: no overflow, +15.2 ps
setup at SS and a 73.6 ps register spread there (runs/second_pass.rst). A
development sign-off of the first pass's ECO database at 11de8c5, with the
strap pads copied in, met setup at every corner and found no M9 width fault
in the windows it sampled. The two input hold paths, 10 slew pins on one
motion-store net, the two bare scan inputs and the port skew remain there,
since their fixes sit before routing (runs/routed_eco.rst). The weaknesses
that we know of are in doc/verification.rst (four surviving mutants with
their reasons) and in runs/. The macro views are typical only, so every
figure that rests on them is an estimate.

## Use

The test command, which CI runs, is

    make ci

It checks the model, runs `signoff run --only lock,design,bench,mutants,coverage,goals`,
takes the design through synthesis, floorplan, power grid, scan flop swap,
global placement and chain stitching, runs the four-state reset simulation on
the synthesized netlist, runs `signoff run --early` on the stitched database,
and runs the project's own layout check on the stitched design and on a
database with one fault for each of its checks, which it must reject. It
closes with a line `N passed, N failed`. On a clean clone it takes about 20
minutes on eight threads.

`make signoff` builds the block from the checkout to GDS, runs
`signoff run signoff/guttera_mrg.toml` in full, and then the project's own
checks on the final database, each with its bad input. It takes hours and
runs outside CI.

| target | what it does |
|---|---|
| `make cases` | regenerates the test cases from the reference model |
| `make bench` | runs the testbench through the sign-off tool |
| `make synth`, `floorplan`, `pdn`, `scan-swap`, `global-place`, `scan-stitch`, `place` | the flow, one database a stage under build/flow |
| `make cts`, `global-route`, `route`, `eco`, `final` | clock tree, global route with its repairs, detailed route with fill, the threshold-voltage ECO on the routed database, and the final database, DEF, netlist and GDS |
| `make views` | LEF abstract, SPEF, netlist, SDC of each mode, and a Liberty model for each mode at SS, TT and FF |
| `make ir-estimate` | OpenROAD's own drop analysis of the placed design, with the drop map |
| `make check-layout`, `check-layout-bad` | utilization, keep-out, pin sides, SRAM places and orientations, bump map, layers and chains |
| `make clock-report`, `clock-report-bad` | clock skew and insertion delay at one corner |
| `make vt-share`, `vt-share-bad` | SLVT share of instances |
| `make eco-guard-bad` | breaks a routed database in seven ways the ECO may not (moved, resized, added or removed cell, a twin of another outline, a swap of a missing cell, a stripped net) and expects each guard to reject it |
| `make scan-sim`, `scan-sim-bad` | the scan shift simulation through every chain |
| `make four-state`, `four-state-bad` | the four-state reset simulation in Icarus |
| `make signoff` | the whole build and every check, as above |
| `make ci` | the CI path |

## Tools

The project needs the tools installed on the `chip` machine: `signoff`
(the project's sign-off command, which is the only sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. `.ci/run` checks for them and installs
what Debian packages.

## Documents

- doc/plan.rst: the block plan, budgets, floorplan and clocking
- doc/interface.rst: ports, registers and list derivation, enough to verify from
- doc/design_review.rst: the review findings and the test or run for each
- doc/verification.rst: the testbench, coverage, mutants and the project's own checks
- runs/: the run table and the records of the runs that decided something
