# Guttera-MRG

Guttera-MRG is the HEVC parallel merge candidate unit of a transcoding
accelerator's encoder core. For each 32x32 merge estimation region it builds
the merge lists of the 41 prediction units of the encoder's partition set and
sends them, three PUs a beat, to the mode-decision engine, which writes back
the motion it chose. The block is one flat level in ASAP7 at 943 ps
(1.06 GHz at SS, 0.63 V, 100 C), with 13 SRAM macros and a bump-fed power
grid.

![Routed layout: line buffers and motion banks outlined and named, cell density shaded, keep-out and bumps marked](doc/images/routed.png)

The routed block, 178.2 x 142.56 um (`scripts/layout_picture.py` on the final DEF of the clean-clone `make signoff` run of commit f9fd705 with the ECO of 578800d; routing and the power mesh are not drawn).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup timing, `func`, SS, after placement with ideal clocks | WNS no worse than -47 ps before routing | +46.2 ps, TNS 0 | clean-clone `make signoff`, f9fd705 (runs/clean_signoff.rst) |
| timing closed in `func` and `shift` at sign-off | no negative slack | setup met at every corner in both modes (+5.4 ps at SS); hold at FF -1.23 ps on one endpoint, `scan_in[11]` into a scan flop SI, in both modes; no slew, capacitance or fanout violation | sign-off of the rerun at 578800d on the clean-clone build of f9fd705 (runs/clean_signoff.rst) |
| die area (outline fixed at RTL freeze) | at most 25,404.2 um2 | 25,404 um2 | sign-off `placement` on the placed database, CI dry run of 3376478 |
| SLVT share of standard cells other than fill, taps and decaps | at most 25% | 0.24% (150 of 61,959); 0.21% of all instances (317 of 148,432) | `make vt-share` on the final database of the rerun at 578800d |
| static IR drop per rail at 1.25 times peak | at most 3% (2.4% at the workload's power) | estimate at the workload's burst: 1.50% VDD (10.5 mV), 1.47% VSS (10.3 mV); at 1.25 times it, 1.87% and 1.84% (static drop is linear in current) | sign-off `ir`, clean-clone run of f9fd705 and its rerun at 578800d (doc/images/drop_map_signoff.png, from the rerun) |
| loop overhead, last write-back to last list beat, beyond the list beats | at most 8 cycles | 7 (21 cycles, 14 beats) | sign-off of the clean-clone run of f9fd705 |
| instances | about 50,000 | 54,021 after synthesis at three lanes; 148,432 in the final database, fill and taps included | clean-clone run of f9fd705 |
| utilization at floorplan | 50% | 50.0% | `make check-layout` on the final database, f9fd705 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | all runs pass; 100% lines, 99.3% branches; 29 of 30 and 17 of 20 | sign-off of the clean-clone run of f9fd705 |
| control outputs known after reset | every bit 0 or 1 | all seven known on the final netlist (`make four-state`), bad input rejected | clean-clone run of f9fd705 |
| scan chains | 16, the chains of one clock within 5%, none longer than the longest `core_clk` chain, each shifting | 15 of 666 to 667 flops on `core_clk`, one of 631 on `hclk`; all sixteen shift (`make scan-sim`) | `make check-layout` on the final database of f9fd705; scan-sim of the rerun at 578800d |
| clock skew at SS (own limit) | register spread at most 100 ps, insertion at most 500 ps | 75.9 ps spread and 406.9 ps insertion at SS with the final SPEF (67.6 and 307.1 ps at TT, 64.7 and 252.5 ps at FF); sign-off's port skew 27.5 ps against 47.15 ps | `make clock-report` and sign-off `clocks`, clean-clone run of f9fd705 |
| hand-off views | GDS, LEF, Liberty for `func` and `shift` at each corner, netlist, SPEF, SDC, bump map, IR map | all built by `make views`; `make check-views` passes (LEF pins and bump map against the DEF); each Liberty model within 2 ps of the block's own timing on the arcs of `make liberty-arcs` | `make views` on the final database of the rerun at 578800d with the views flow of 1a4592d (doc/integration.rst) |

## Status

The block is not signed off, and release 1.0 has not been made. The RTL is
frozen with the outline of doc/plan.rst (178.200 x 142.560 um, die_area_um2
25,404.2), which the locked limits now carry as a goal. signoff/pending holds
one row, the slack miss of the last clean build below.

The last clean build is the clean-clone `make signoff` of f9fd705 with its
rerun at 578800d (runs/clean_signoff.rst): SIGNOFF OPEN, every check passed
but slack, which missed hold at FF by 1.23 ps on one endpoint.

Since then the margins before routing have been reworked, and each fix was
judged at global route on development builds. A routed development run of
these fixes and the clean-clone `make signoff` of the landed head have not
run yet.

- Clock tree (runs/clock_constants.rst): the SRAMs lead the registers by a
  derived 55 ps, each SRAM feed's delay is measured, and a clock gate's delay
  buffer stays only where it brings its branch nearer the mean. Register
  spread at SS fell from 74.0 to 60.6 ps at placement estimates (f9fd705
  build against dev1, the clock tree of 08da573).
- Hold before routing (runs/hold_buffers.rst): each scan input's buffer sits
  beside its chain's first flop. Hold buffers after the tree fell from 4,551
  to 2,431, and the SRAM write-data buffers, whose paths held 14 of the 15
  routed hold misses, from 305 to none (f9fd705 build against dev1).
- Global route against extraction (runs/global_route_gap.rst): the gap was
  measured net by net on the f9fd705 build. Unit RC per layer is now fitted
  to the extraction, and the 30 ps setup margin comes from the measured
  spread, which mostly follows the clock arrivals. With it, global route
  ended at +30.2 ps SS setup and +10.0 ps FF hold (dev2, the global route of
  08da573 on dev1's clock tree).
- ECO timing (runs/eco_timing.rst): the hold step runs in a session of its
  own, whose worst paths agree with the final stage's to 0.0 ps on the f9fd705
  routed database (ECO of 08da573). A hold swap must keep 1 ps of setup slack, that agreement.

Closed: the ECO's timing fault, the clock-tree constants, the scan chain rule
and the SLVT count. Open: the slack miss in signoff/pending; a routed run
showing that the fitted RC and the hold fixes close timing before the ECO;
the routing fix (pin access inside five cell masters, proposed, not routed);
and release 1.0, whose views must come from a clean build.

Known weaknesses, stated in runs/ and doc/verification.rst:

- The fitted RC and the 30 ps setup margin rest on one build's extraction, and
  the hold gap (11 ps on the worst hold endpoints) follows clock arrivals
  that the estimate cannot correct. The 10 ps hold margin at global route is
  not derived, and the ECO's hold step stays as the last repair.
- Detailed routing's first iteration leaves about 26,000 violations. Their
  cause is pin access inside five AO and OA masters and the scan flop
  (runs/detail_route_markers.rst); cell padding did not help (26,621 to
  26,179), and keeping those masters out of synthesis is proposed but not
  yet routed. `-droute_end_iter 10` (eleven iterations) only stops a run
  that does not converge.
- The ECO session's stale worst-slack summary after `repair_timing` is avoided
  by a second session, and its cause inside the timer is not known.
- About 1,150 hold buffers remain on scan links, and the SRAM clock pins still
  spread over 49 ps about their target.
- The LEF abstract obstructs M1 to M7 over the monitor keep-out too
  (doc/integration.rst, open items).
- Sign-off's drc deck checks 54 of the die's 270 windows.
- Four surviving mutants, with their reasons, in doc/verification.rst. The
  macro views are typical only, so every figure that rests on them is an
  estimate.

## Use

The test command, which CI runs, is

    make ci

It checks the model, takes the design through synthesis, floorplan, power
grid, scan flop swap, global placement, chain stitching and detailed
placement, and runs `signoff run --only
lock,design,bench,mutants,coverage,placement,goals` with the placed database
as the layout, so that the outline goal is judged. It then runs the
project's own layout check on a database with one fault for each of its
checks, which it must reject, the four-state reset simulation on the
synthesized netlist, and `signoff run --early` on the stitched database. It
closes with a line `N passed, N failed`. A dry run on a clean clone of
9897cc1 took 26 minutes beside other runs (9 passed, 0 failed).

`make signoff` builds the block from the checkout to GDS, runs
`signoff run signoff/guttera_mrg.toml` in full, and then the project's own
checks on the final database, each with its bad input. It takes hours and
runs outside CI.

| target | what it does |
|---|---|
| `make cases` | regenerates the test cases from the reference model |
| `make bench` | runs the testbench through the sign-off tool |
| `make synth`, `floorplan`, `pdn`, `scan-swap`, `global-place`, `scan-stitch`, `place` | the flow, one database a stage under build/flow |
| `make cts`, `global-route`, `route`, `eco`, `final` | clock tree, global route with its repairs, detailed route with fill, the threshold-voltage ECO on the routed database (setup and slew, then hold in a session of its own), and the final database, DEF, netlist and GDS |
| `make views` | GDS, LEF abstract, SPEF of each corner, netlist, SDC of each mode, a Liberty model for each mode at SS, TT and FF, the bump map and the IR map |
| `make check-views`, `check-views-bad`, `liberty-arcs` | the abstract's pins and the bump map against the final DEF; each Liberty model against the block's own timing |
| `make ir-estimate` | OpenROAD's own drop analysis of the placed design, with the drop map |
| `make check-layout`, `check-layout-bad` | utilization, keep-out, pin sides, SRAM places and orientations, bump map, layers and chains |
| `make clock-report`, `clock-report-bad` | clock skew and insertion delay at one corner |
| `make vt-share`, `vt-share-bad` | SLVT share of the standard cells other than fill, taps and decaps |
| `make hold-buffers` | hold buffers by source and load |
| `make global-route-gap`, `global-route-gap-bad` | the global-route estimate against the routed extraction, net by net and on the worst endpoints |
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
- doc/integration.rst: the notes for chip integration and top-level timing
- doc/release_notes.rst: the draft notes of release 1.0
- doc/verification.rst: the testbench, coverage, mutants and the project's own checks
- runs/: the run table and the records of the runs that decided something
