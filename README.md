# Guttera-MRG

Guttera-MRG is the HEVC parallel merge candidate unit of a transcoding
accelerator's encoder core. For each 32x32 merge estimation region it builds
the merge lists of the 41 prediction units of the encoder's partition set and
sends them, three PUs a beat, to the mode-decision engine, which writes back
the motion it chose. The block is one flat level in ASAP7 at 943 ps
(1.06 GHz at SS, 0.63 V, 100 C), with 13 SRAM macros and a bump-fed power
grid.

![Routed layout: motion banks east, line buffers in the middle, collocated window on the west edge, keep-out at the north-west corner, power mesh above M7 hidden](doc/images/routed.png)

The routed block, 178.2 x 142.56 um (`scripts/layout_picture.py` on the final DEF of the clean-clone `make signoff` run of commit f9fd705; the later ECO only swaps threshold voltages, which change no shape drawn here).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup timing, `func`, SS, after placement with ideal clocks | WNS no worse than -47 ps before routing | +46.2 ps, TNS 0 | clean-clone `make signoff`, f9fd705 (runs/clean_signoff.rst) |
| timing closed in `func` and `shift` at sign-off | no negative slack | setup met at every corner in both modes (+5.4 ps at SS); hold at FF -1.23 ps on one endpoint, `scan_in[11]` into a scan flop SI, in both modes (15 endpoints and -3.8 ps before the ECO's hold step); no slew, capacitance or fanout violation. With the ECO of 1ae19ba on that routed database: hold +0.08 ps at FF, setup +5.4 ps, every check passed | sign-off of the rerun at 578800d on the clean-clone build of f9fd705; development sign-off of the 1ae19ba ECO database, not a clean build (runs/clean_signoff.rst) |
| SLVT share of instances | at most 25% | 317 of 148,432 instances (0.2%), fill included | `make vt-share` on the final database, rerun at 578800d |
| static IR drop per rail at 1.25 times peak | at most 3% (2.4% at the workload's power) | estimate at the workload's burst: 1.50% VDD (10.5 mV), 1.47% VSS (10.3 mV); at 1.25 times it, 1.87% and 1.84% (static drop is linear in current) | sign-off `ir`, clean-clone run of f9fd705 and its rerun at 578800d (doc/images/drop_map_signoff.png, from the rerun) |
| loop overhead, last write-back to last list beat, beyond the list beats | at most 8 cycles | 7 (21 cycles, 14 beats) | sign-off of the clean-clone run of f9fd705 |
| instances | about 50,000 | 54,021 after synthesis at three lanes; 148,432 in the final database, fill and taps included | clean-clone run of f9fd705 |
| utilization at floorplan | 50% | 50.0% | `make check-layout` on the final database, f9fd705 |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | all runs pass; 100% lines, 99.3% branches; 29 of 30 and 17 of 20 | sign-off of the clean-clone run of f9fd705 |
| control outputs known after reset | every bit 0 or 1 | all seven known on the final netlist (`make four-state`), bad input rejected | clean-clone run of f9fd705 |
| scan chains | 16, balanced within 5%, each shifting | 15 of 666 to 667 flops on `core_clk`, one of 631 on `hclk` (5.4%); all sixteen shift (`make scan-sim`) | clean-clone run of f9fd705; balance open in signoff/pending |
| clock skew at SS (own limit) | register spread at most 100 ps, insertion at most 500 ps | 75.9 ps spread and 406.9 ps insertion at SS with the final SPEF (67.6 and 307.1 ps at TT, 64.7 and 252.5 ps at FF); sign-off's port skew 27.5 ps against 47.15 ps | `make clock-report` and sign-off `clocks`, clean-clone run of f9fd705 |
| hand-off views | GDS, LEF, Liberty for `func` and `shift` at each corner, netlist, SPEF, SDC | all built, one timing session a mode and corner, in 9 min 41 s (`list_valid` clock-to-output 433.1 ps at SS and 260.8 ps at FF for the smallest load) | `make views -j3 NUM_CORES=2` on the final database of the rerun at 578800d (runs/clean_signoff.rst) |

## Status

The block is not signed off. The RTL is proposed for freeze with the outline
of doc/plan.rst (178.200 x 142.560 um, die_area_um2 25,404.2).

`make signoff NUM_CORES=12` ran from a clean clone of commit f9fd705 to GDS,
sign-off and the project's own checks in 3 h 53 min (runs/clean_signoff.rst).
Sign-off passed 25 checks. Slack was open: setup was met at every corner
(+5.4 ps at SS), and 15 endpoints missed hold at FF by up to 3.8 ps. Clocks,
electrical and record failed only because their pending rows had nothing
left to cover; those rows are removed. Clocks, electrical and drc, which
failed in the first pass (runs/full_pass.rst), now pass, and every own check
passed with its bad input.

The ECO then got a hold step that swaps the cells of a missing path to their
slower RVT twins, and `make signoff` ran again in that clone at commit 578800d,
rebuilding the ECO, the final stage, sign-off and the own checks. Sign-off
was SIGNOFF OPEN: 27 checks passed, and slack was open on one endpoint,
`scan_in[11]` into `u_list_out/skid_data[13]` SI, at -1.23 ps at FF in both
modes. Every own check and bad input passed again, and `make views` built
every hand-off view from that final database. runs/signoff.csv holds that
run's figures.

Commit 1ae19ba lets the hold step swap the capturing register too. On the
same routed database its final stage read no hold miss (fast hold +0.1 ps,
slow setup +5.4 ps, flow timing). A development sign-off of that database, not
a clean build, passed every check, slack included (hold +0.08 ps at FF), and
failed only on the slack row of signoff/pending, which had nothing left to
cover and is now removed. A clean-clone `make signoff` of the landed flow has
not run yet.

Open: the clean-clone confirmation of the hold step above, and the scan
chain balance (5.4%, in signoff/pending), which sixteen chains with exactly one on `hclk` cannot meet
without mixing clocks.

Known weaknesses, stated in runs/ and doc/verification.rst:

- Global route repairs with a 15 ps setup margin and a 10% slew margin, which
  stand for the gap between global-route estimates and extraction; that gap
  is not fixed.
- `-droute_end_iter 10` bounds detailed routing. The cause of its slow first
  iterations (M2 end-of-line keep-outs at pin access) is not fixed.
- The 20 ps clock-gate threshold and the 45 ps SRAM feed delay of the tree
  stage are tuned constants.
- The ECO's hold step mends after routing misses whose causes sit before
  it. Fast hold went from +7.2 ps worst at global route, after repair with a
  10 ps hold margin, to -3.8 ps once routed and extracted, and the buffer of
  `scan_in[11]` stays at the port, 18 ps of wire from its flop. Neither cause
  is fixed, and the 20 ps of setup slack that a hold swap must leave is a
  chosen margin.
- The ECO session's own timing after its hold swaps is not valid (it read
  -971.9 ps of setup where the final stage's extraction reads +5.4 ps), and
  the cause is not known; the final stage and sign-off time the result.
- Sign-off's drc deck checks 54 of the die's 270 windows.
- Four surviving mutants, with their reasons, in doc/verification.rst. The
  macro views are typical only, so every figure that rests on them is an
  estimate.

## Use

The test command, which CI runs, is

    make ci

It checks the model, runs `signoff run --only lock,design,bench,mutants,coverage,placement,goals` on the placed database,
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
