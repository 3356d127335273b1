# Guttera-MRG

Guttera-MRG is the HEVC parallel merge candidate unit of a transcoding
accelerator's encoder core. For each 32x32 merge estimation region it builds
the merge lists of the 41 prediction units of the encoder's partition set and
sends them, three PUs a beat, to the mode-decision engine, which writes back
the motion it chose. The block is one flat level in ASAP7 at 943 ps
(1.06 GHz at SS, 0.63 V, 100 C), with 13 SRAM macros and a bump-fed power
grid.

![Routed layout: line buffers and motion banks outlined and named, cell density shaded, keep-out and bumps marked](doc/images/routed.png)

The routed block, 178.2 x 142.56 um (`scripts/layout_picture.py` on the final DEF of the release build, the clean-clone `make signoff` of d45fe39; drawn again from the final DEF of the rebuild of 6e5682f, it gives the same file; routing and the power mesh are not drawn).

## Targets

Figures are from the release build, the clean-clone `make signoff` of d45fe39 (runs/release_build.rst, runs/signoff.csv), unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| setup timing, `func`, SS, after placement with ideal clocks | WNS no worse than -47 ps before routing | +29.4 ps, TNS 0 | release build |
| timing closed in `func` and `shift` at sign-off | no negative slack; slew, capacitance and fanout within limits | met: setup +10.59 ps at SS, hold +0.33 ps at FF, at every corner in both modes with no exception added; worst slew 297.2 ps against 320 ps | sign-off of the release build |
| die area (outline fixed at RTL freeze) | at most 25,404.2 um2 | 25,404.2 um2 | sign-off `placement` and `goals`, release build |
| SLVT share of standard cells other than fill, taps and decaps | at most 25% | 1.17% (711 of 60,791); 1.08% of all instances (1,604 of 148,155) | `make vt-share`, release build |
| static IR drop per rail at 1.25 times peak | at most 3% (2.4% at the workload's power) | estimate at the workload's burst: 1.50% VDD (10.50 mV), 1.49% VSS (10.46 mV); at 1.25 times it, 1.87% on both (static drop is linear in current) | sign-off `ir` and the drop map, release build |
| loop overhead, last write-back to last list beat, beyond the list beats | at most 8 cycles | 7 (21 cycles, 14 beats) | sign-off `bench`, release build |
| instances | about 50,000 | 54,021 after synthesis at three lanes; 49,953 logic cells at sign-off; 148,155 in the final database, fill and taps included | release build |
| utilization at floorplan | 50% | 50.0% | `make check-layout`, release build |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% of all and 70% of control mutants | all runs pass; 100% lines, 99.3% branches; 29 of 30 and 17 of 20 | sign-off, release build |
| control outputs known after reset | every bit 0 or 1 | all seven known on the final netlist, bad input rejected | `make four-state` on the final netlist, release build |
| scan chains | 16, the chains of one clock within 5%, none longer than the longest `core_clk` chain, each shifting | 15 of 666 to 667 flops on `core_clk`, one of 631 on `hclk`; all sixteen shift | `make check-layout` and `make scan-sim`, release build |
| clock skew at SS (own limit) | register spread at most 100 ps, insertion at most 500 ps | 57.5 ps spread and 398.3 ps insertion at SS with the final SPEF (55.0 and 301.1 ps at TT, 55.6 and 247.9 ps at FF); sign-off's port skew 25.4 ps against 47.15 ps | `make clock-report` and sign-off `clocks`, release build |
| hand-off views | GDS, LEF, Liberty for `func` and `shift` at each corner, netlist, SPEF, SDC, bump map, IR map | all 17 files built by `make views`; `make check-views` passes (LEF pins and bump map against the DEF) and rejects its five planted faults; each Liberty model within 1.6 ps of the block on the arcs of `make liberty-arcs` | `make views` and `make liberty-arcs` on the final database of the rebuild of 6e5682f (doc/release_notes.rst) |

## Status

Guttera-MRG is signed off, and this is release 1.0 (doc/release_notes.rst).
The clean-clone `make signoff` of d45fe39 ended `SIGNOFF PASS guttera_mrg:
28 passed`, and every own check passed with its bad input rejected.
`signoff run --release` on the same build gave `SIGNOFF PASS guttera_mrg: 29 passed`, with the record
check passing 22 of 22.
signoff/pending is empty. A rebuild of 6e5682f from a clean clone on a
replaced machine wrote the same 20 sign-off figures (runs/signoff.csv
unchanged), passed the release sign-off again (`29 passed`), and is the
build that the views of release 1.0 and their sums come from
(runs/release_build.rst, section "Rebuild of 6e5682f").

The last miss, slew over the 320 ps limit on two nets of the 7b5017b build
(a scan-enable net of 53 loads at 348.7 ps and a functional net of 45 loads
at 327.8 ps), took two attempts. Splitting the scan-enable nets (f61d89b)
left the functional net alone. Holding every net to 24 loads and repairing
slew at global route with an 18% margin, both derived from that build's
routed slews, closed it: the worst routed slew is now 297.2 ps.

Closure by class (runs/release_build.rst, runs/closure.rst):

- Global route against extraction: with the fitted unit RC, global route's
  +20.8 ps setup became -4.8 ps on one endpoint once routed, and the ECO's
  19 threshold swaps gave +10.59 ps (f9fd705: +15.2 and -24.6 ps). The
  worst 100 setup endpoints lost 12.8 ps when routed on the 7b5017b build,
  against 25.6 ps before (runs/global_route_gap.rst). Open: the estimate of
  the clock nets, which sets the remaining spread.
- Hold before routing: 2,853 hold buffers before routing (5,384 before the
  fixes), and one routed hold miss, which the ECO mended with one swap.
- ECO timing: the ECO session, the final stage and sign-off agree to
  0.1 ps (setup +10.6 ps, hold +0.3 ps).
- Clock tree constants, the scan chain rule, the SLVT count and the layout
  picture are closed.
- Detailed routing converged in six iterations (19,497 violations after
  the first in the release build, 25,438 in the rebuild). Its pin-access
  cause is not fixed, so class 5 stays open, and `-droute_end_iter 10`
  stays to stop a run that would not converge.

Known weaknesses, stated in runs/ and doc/verification.rst:

- Margins after routing are thin: FF hold +0.33 ps, and routed setup
  needed the ECO's swaps. `signoff help closing` (section "asap7, at
  20,000 cells and more") reports hold inside a block 4 to 6 ps worse in
  flat timing at a top than alone; the block keeps no such margin, and
  doc/integration.rst asks for flat timing at FF at the chip.
- The fanout bound of 24 loads and the 18% slew margin rest on the ratios
  of one build. In the release build one net came out 1.25 times its
  estimate, above the 1.21 the margin was derived from, and stayed 22.8 ps
  under the limit.
- The global-route estimate still misses the clock arrivals by branch: the
  routed clock nets are 19% lighter. The 10 ps hold margin at global route
  is not derived, and the ECO's hold step stays as the last repair.
- The ECO session's stale worst-slack summary after `repair_timing` is
  avoided by a second session, and its cause inside the timer is not known.
- About 1,150 hold buffers remain on scan links (1,153 in the global-route
  database of dev2, 08da573, runs/hold_buffers.rst); the release build's
  hold buffers were counted (2,853) but not classed by source.
- The flat timing of the views, their SPEF comparison with sign-off's
  extraction and the GDS read-back were run on the release build's views,
  not again on the rebuild's, which release 1.0 delivers
  (doc/integration.rst).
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
closes with a line `N passed, N failed`. Dry runs on clean clones with
an empty environment and nothing else running took 11 min 11 s for
35930c7 and 11 min 9 s for b225f3f (9 passed, 0 failed, each).

`make signoff` builds the block from the checkout to GDS, runs
`signoff run signoff/guttera_mrg.toml` in full, and then the project's own
checks on the final database, each with its bad input. On twelve threads
(`NUM_CORES=12`) it took 98 min 31 s for the rebuild of 6e5682f, beside
one CI dry run during its first stages, and 211 min 2 s for the release
build of d45fe39, beside development runs; it runs outside CI. With
`SIGNOFF_RECORD=1`, or when runs/signoff.csv is missing, sign-off writes its
figures to runs/signoff.csv, to be committed; otherwise it holds the run to
them.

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
- doc/release_notes.rst: the notes of release 1.0
- doc/verification.rst: the testbench, coverage, mutants and the project's own checks
- runs/: the run table and the records of the runs that decided something
