# Guttera-MRG

Guttera-MRG is the HEVC parallel merge candidate unit of a transcoding
accelerator's encoder core. For each 32x32 merge estimation region it builds
the merge lists of the 41 prediction units of the encoder's partition set and
sends them, three PUs a beat, to the mode-decision engine, which writes back
the motion it chose. The block is one flat level in ASAP7 at 943 ps
(1.06 GHz at SS, 0.63 V, 100 C), with 13 SRAM macros and a bump-fed power
grid.

![Routed layout: line buffers and motion banks outlined and named, cell density shaded, keep-out and bumps marked](doc/images/routed.png)

The routed block, 178.2 x 142.56 um (`scripts/layout_picture.py` on the final DEF of the clean-clone `make signoff` run of 7b5017b; routing and the power mesh are not drawn).

## Targets

Figures are from the clean-clone `make signoff` of 7b5017b (runs/closure.rst, runs/signoff.csv) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| setup timing, `func`, SS, after placement with ideal clocks | WNS no worse than -47 ps before routing | +46.2 ps, TNS 0 | clean run of 7b5017b |
| timing closed in `func` and `shift` at sign-off | no negative slack; slew, capacitance and fanout within limits | **not met**: setup +12.07 ps at SS and hold +0.82 ps at FF, met at every corner in both modes; slew over 320 ps at 53 pins at SS, 38 scan-enable pins of one net (348.7 ps worst) and 15 B1 pins of one `u_motion_store` net (327.8 ps); 20 at TT, 23 at FF | sign-off of the clean run of 7b5017b |
| die area (outline fixed at RTL freeze) | at most 25,404.2 um2 | 25,404.2 um2 | sign-off `placement`, clean run of 7b5017b |
| SLVT share of standard cells other than fill, taps and decaps | at most 25% | 0.57% (336 of 59,181); 0.53% of all instances (779 of 146,412) | `make vt-share`, clean run of 7b5017b |
| static IR drop per rail at 1.25 times peak | at most 3% (2.4% at the workload's power) | estimate at the workload's burst: 1.50% VDD (10.5 mV), 1.46% VSS (10.2 mV); at 1.25 times it, 1.87% and 1.83% (static drop is linear in current) | sign-off `ir`, clean run of 7b5017b |
| loop overhead, last write-back to last list beat, beyond the list beats | at most 8 cycles | 7 (21 cycles, 14 beats) | sign-off `bench`, clean run of 7b5017b |
| instances | about 50,000 | 54,021 after synthesis at three lanes; 146,412 in the final database, fill and taps included | clean run of 7b5017b |
| utilization at floorplan | 50% | 50.0% | `make check-layout`, clean run of 7b5017b |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% of all and 70% of control mutants | all runs pass; 100% lines, 99.3% branches; 29 of 30 and 17 of 20 | sign-off, clean run of 7b5017b |
| control outputs known after reset | every bit 0 or 1 | all seven known on the final netlist, bad input rejected | `make four-state` on the final netlist, clean run of 7b5017b |
| scan chains | 16, the chains of one clock within 5%, none longer than the longest `core_clk` chain, each shifting | 15 of 666 to 667 flops on `core_clk`, one of 631 on `hclk`; all sixteen shift | `make check-layout` and `make scan-sim`, clean run of 7b5017b |
| clock skew at SS (own limit) | register spread at most 100 ps, insertion at most 500 ps | 55.7 ps spread and 397.8 ps insertion at SS with the final SPEF (53.0 and 300.6 ps at TT, 52.7 and 247.5 ps at FF); sign-off's port skew 21.3 ps against 47.15 ps | `make clock-report` and sign-off `clocks`, clean run of 7b5017b |
| hand-off views | GDS, LEF, Liberty for `func` and `shift` at each corner, netlist, SPEF, SDC, bump map, IR map | all built by `make views`; `make check-views` passes (LEF pins and bump map against the DEF) and rejects its five planted faults; each Liberty model within 1.4 ps of the block on the arcs of `make liberty-arcs`. Release 1.0 is not made | `make views` on the final database of the clean run of 7b5017b (doc/release_notes.rst) |

## Status

The block is not signed off, and release 1.0 has not been made. The
clean-clone `make signoff` of 7b5017b (runs/closure.rst) ended SIGNOFF FAIL
on one check, electrical: two nets break the 320 ps slew limit. The
scan-enable net `net7454` of `g_lane[0]`, one BUFx5 driving 53 SE pins,
reaches 348.7 ps at SS (38 pins over), and fails at TT and FF too. The
functional net `u_motion_store/net5674`, one BUFx6f driving 45 pins,
reaches 327.8 ps at SS (15 B1 pins over) and fails at FF. Every other sign-off check passed, timing included: setup
+12.07 ps at SS and hold +0.82 ps at FF in both modes, with no exception
added. signoff/pending lists the slew miss. A first fix split the nets
whose loads are all SE pins (f61d89b) and left the functional net alone.
The flow now holds every net to 24 loads and repairs slew at global route
with an 18% margin, both derived from the routed slews of the 7b5017b build
(doc/plan.rst). Neither change has been routed yet.

Closure by class (runs/closure.rst):

- Global route against extraction, closed for setup: with the fitted unit
  RC and the derived 30 ps margin, global route's +30.2 ps setup became
  +12.1 ps routed, and no setup endpoint failed (f9fd705: +15.2 and
  -24.6 ps). The worst 100 setup endpoints lose 12.8 ps when routed,
  against 25.6 ps before (runs/global_route_gap.rst). Open: the estimate of
  the clock nets, which sets the remaining spread.
- Hold before routing, closed: 2,660 hold buffers before routing (5,384
  before the fixes), and one routed hold miss, which the ECO mended with
  one swap.
- ECO timing: the ECO session agrees with sign-off within 0.01 ps on SS
  setup (12.07 ps) and FF hold (0.81 ps). The final stage's own extraction
  read 1.6 ps less setup, because the global route's fitted via
  resistances stayed in the database. 7a59084 puts the platform's values
  back; a probe on the final database then read sign-off's figures, but no
  build has the change yet.
- Clock tree constants, the scan chain rule, the SLVT count and the layout
  picture are closed.
- Detailed routing converged in five iterations (26,239 violations after
  the first). Its pin-access cause is not fixed: keeping five pin-dense
  masters out of synthesis took 18% off the first iteration's violations
  but cost 2.3% of cell area and 17 ps of setup at global route (dev3), so
  it is not adopted, and `-droute_end_iter 10` stays as a bound on a run
  that does not converge.

Known weaknesses, stated in runs/ and doc/verification.rst:

- The slew miss (above). Global route's estimate of slew is poor on nets
  of more than 24 loads (up to 1.63 times low), and the bound of 24 loads
  comes from one build's measurement.
- In the build of 7b5017b, the final stage, the clock report and the SPEF
  views extracted with the fitted via resistances of global route, 3% above
  the platform's values, which sign-off and the ECO use (fixed in 7a59084,
  not yet built).
- The global-route estimate still misses the clock arrivals by branch: the
  routed clock nets are 19% lighter. The 10 ps hold margin at global route
  is not derived, and the ECO's hold step stays as the last repair.
- The ECO session's stale worst-slack summary after `repair_timing` is
  avoided by a second session, and its cause inside the timer is not known.
- About 1,150 hold buffers remain on scan links.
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
f61d89b, with an empty environment, took 20 minutes beside other runs (9
passed, 0 failed).

`make signoff` builds the block from the checkout to GDS, runs
`signoff run signoff/guttera_mrg.toml` in full, and then the project's own
checks on the final database, each with its bad input. It takes about four
hours on twelve threads (`NUM_CORES=12`) and runs outside CI. With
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
- doc/release_notes.rst: the draft notes of release 1.0
- doc/verification.rst: the testbench, coverage, mutants and the project's own checks
- runs/: the run table and the records of the runs that decided something
