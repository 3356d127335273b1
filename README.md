# Guttera-MRG

Guttera-MRG is the HEVC parallel merge candidate unit of a transcoding
accelerator's encoder core. For each 32x32 merge estimation region it builds
the merge lists of the 41 prediction units of the encoder's partition set and
sends them, three PUs a beat, to the mode-decision engine, which writes back
the motion it chose. The block is one flat level in ASAP7 at 943 ps
(1.06 GHz at SS, 0.63 V, 100 C), with 13 SRAM macros and a bump-fed power
grid.

![Routed layout: line buffers and motion banks outlined and named, cell density shaded, keep-out and bumps marked](doc/images/routed.png)

The routed block, 178.2 x 142.56 um (`scripts/layout_picture.py` on the final DEF of the release 1.1 build; it gives the same file as on the DEFs of release 1.0, since it draws the placement and the ECO added two buffers; routing and the power mesh are not drawn).

## Targets

Figures are from the release 1.1 build, a clean-clone `make signoff` whose stages ran at fb78003 and whose sign-off steps ran at 5610a4e (runs/hold_eco.rst, section "The release 1.1 build"; runs/signoff.csv), unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| setup timing, `func`, SS, after placement with ideal clocks | WNS no worse than -47 ps before routing | +29.4 ps, TNS 0 | placement stage of the release 1.1 build |
| timing closed in `func` and `shift` at sign-off | no negative slack; slew, capacitance and fanout within limits | met: setup +10.79 ps at SS, hold +7.20 ps at FF, at every corner in both modes with no exception added; no pin over the 320 ps slew limit | sign-off of the hold ECO's configuration |
| hold margin for the chip's flat timing (release 1.1) | FF hold at least +6 ps and SS setup at least +8 ps at every endpoint of both modes | +7.20 ps and +10.79 ps; no endpoint under 6 ps in either mode | sign-off `goals`, `make hold-endpoints` and `make flat-timing` |
| die area (outline fixed at RTL freeze) | at most 25,404.2 um2 | 25,404.2 um2 | sign-off `placement` and `goals` |
| SLVT share of standard cells other than fill, taps and decaps | at most 25% | 1.17% (711 of 60,793); 1.10% of all instances (1,634 of 148,162) | `make vt-share` |
| static IR drop per rail at 1.25 times peak | at most 3% (2.4% at the workload's power) | estimate at the workload's burst: 1.50% VDD (10.50 mV), 1.49% VSS (10.46 mV); at 1.25 times it, 1.87% on both (static drop is linear in current) | sign-off `ir` |
| loop overhead, last write-back to last list beat, beyond the list beats | at most 8 cycles | 7 (21 cycles, 14 beats) | sign-off `bench` |
| instances | about 50,000 | 54,021 after synthesis at three lanes; 49,953 logic cells at sign-off; 148,162 in the final database, fill and taps included | sign-off `size` and the final stage |
| utilization at floorplan | 50% | 50.0% | `make check-layout` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% of all and 70% of control mutants | all runs pass; 100% lines, 99.3% branches; 29 of 30 and 17 of 20 | sign-off |
| control outputs known after reset | every bit 0 or 1 | all seven known on the final netlist, bad input rejected | `make four-state` on the final netlist |
| scan chains | 16, the chains of one clock within 5%, none longer than the longest `core_clk` chain, each shifting | 15 of 666 to 667 flops on `core_clk`, one of 631 on `hclk`; all sixteen shift | `make check-layout` and `make scan-sim` |
| clock skew at SS (own limit) | register spread at most 100 ps, insertion at most 500 ps | 57.9 ps spread and 398.8 ps insertion at SS with the final SPEF (55.4 and 301.5 ps at TT, 55.9 and 248.2 ps at FF); sign-off's port skew 25.4 ps against 47.15 ps | `make clock-report` and sign-off `clocks` |
| hand-off views | GDS, LEF, Liberty for `func` and `shift` at each corner, netlist, SPEF, SDC, bump map, IR map | all 17 files built by `make views`; `make check-views` (pins, obstructions, the open monitor keep-out, bump map), `make flat-timing`, `make spef-compare` and `make gds-readback` pass, and each rejects its bad input | `make signoff` of the release 1.1 build (doc/release_notes.rst) |

## Status

Guttera-MRG is signed off, and this is release 1.1 (doc/release_notes.rst):
a hold ECO on the routed database of release 1.0 that keeps 6 ps of FF
hold for the chip's flat timing, and an abstract that leaves the monitor
keep-out open on M1 to M7. Its `make signoff` ended `28 passed, 0 failed`
with `SIGNOFF PASS guttera_mrg_hold_eco: 29 passed` for the ECO's
configuration, `SIGNOFF PASS guttera_mrg: 29 passed` for release 1.0's
configuration on the rebuilt release database, and every own check passed
with its bad input rejected. The ECO swapped 46 cells to RVT and added two
hold buffers (sign-off `frozen`: 2 cells added, 46 resized, none moved or
removed). signoff/pending is empty.

Closed by release 1.1, each by a check of its build: the hold margin for the
chip's flat timing, the monitor opening in the abstract, and the flat timing,
SPEF comparison and GDS read-back of the views that are delivered (release
1.0 ran these by hand, on views other than those it delivered). Open: the
items under Known weaknesses below, the SRAMs' missing layout in the GDS,
and any chip-level check. `make liberty-arcs` ran on the views of the
development ECO build, not on those of the release 1.1 build.

### Release 1.0

Release 1.0 was signed off from the clean-clone `make signoff` of d45fe39,
which ended `SIGNOFF PASS guttera_mrg: 28 passed`, and its views came from a
rebuild of 6e5682f (runs/release_build.rst). It stays buildable: `make
signoff` at eb8dbc8 builds it, and release 1.1's `make signoff` builds the
same database before its ECO and signs it off again with
`signoff/guttera_mrg.toml`.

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

## Known weaknesses

Stated in runs/, doc/release_notes.rst and doc/verification.rst:

- The hold ECO's detailed route stops with DRT-1231 at a pin of a net that
  it did not touch (`u_sequencer/avail[9]`'s SI pin on the release
  database). That net is unrouted before the route from
  `eco/access_pins.txt`, and `make` runs the route again for any other such
  pin, up to four times. The cause inside the router is not known, and an
  ECO route on this block starts from about 400 violations however few nets
  change.
- The 6 ps kept for the chip's flat timing rests on the figure that
  `signoff help closing` reports for another design; no chip-level timing
  has been run with these views.
- Routed setup needed the release ECO's threshold swaps, and SS setup is
  +10.79 ps.
- The fanout bound of 24 loads and the 18% slew margin rest on the ratios
  of one build. In release 1.0's build one net came out 1.25 times its
  estimate, above the 1.21 the margin was derived from, and stayed 22.8 ps
  under the limit.
- The global-route estimate still misses the clock arrivals by branch: the
  routed clock nets are 19% lighter. The 10 ps hold margin at global route
  is not derived, and the ECOs stay as the last repair.
- The ECO session's stale worst-slack summary after trial swaps is avoided
  by a second session, and its cause inside the timer is not known.
- About 1,150 hold buffers remain on scan links (1,153 in the global-route
  database of dev2, 08da573, runs/hold_buffers.rst); release 1.0's hold
  buffers were counted (2,853) but not classed by source.
- Detailed routing's first iteration leaves 25,438 violations on the
  release database, from pin access inside pin-dense masters; it converges
  in six iterations, and `-droute_end_iter 10` only stops a run that does
  not (closure class 5 stays open).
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
synthesized netlist, `signoff validate` on the hold ECO's configuration,
and `signoff run --early` on the stitched database. It closes with a line
`N passed, N failed`. Dry runs on clean clones with an empty environment
took 11 min 9 s for b225f3f (9 passed, 0 failed, nothing else running) and
15 min 14 s for fb78003 (10 passed, 0 failed, beside a clean `make signoff`
in detailed routing, a sign-off run and a test of the view checks). The
commits after fb78003 change no script that CI runs; runs/signoff.csv,
which CI's sign-off run reads, gained only the ECO configuration's rows.

`make signoff` builds the block from the checkout to GDS: first release
1.0's database, then the hold ECO on it. It runs `signoff run
signoff/guttera_mrg_hold_eco.toml` on the ECO's final database and, beside
it, `signoff run signoff/guttera_mrg.toml` on the release 1.0 database, then
the project's own checks on the final database, the views and their checks,
each check with its bad input. On twelve threads the release 1.1 build's
stages took 121 min (beside development runs during the first hour) and its
sign-off steps 44 min 41 s. It runs outside CI. With
`SIGNOFF_RECORD=1`, or when runs/signoff.csv has no row for the ECO's
configuration, the ECO's sign-off writes its figures to runs/signoff.csv,
to be committed; otherwise it holds the run to them. Release 1.0's
configuration is always held to its own rows.

| target | what it does |
|---|---|
| `make cases` | regenerates the test cases from the reference model |
| `make bench` | runs the testbench through the sign-off tool |
| `make synth`, `floorplan`, `pdn`, `scan-swap`, `global-place`, `scan-stitch`, `place` | the flow, one database a stage under build/flow |
| `make cts`, `global-route`, `route`, `eco`, `final` | clock tree, global route with its repairs, detailed route with fill, the threshold-voltage ECO on the routed database (setup and slew, then hold in a session of its own), and the final database, DEF, netlist and GDS |
| `make hold-eco`, `hold-eco-route`, `hold-eco-final` | release 1.1's ECO on the release 1.0 database: threshold swaps and hold buffers, their incremental route, and the ECO's final database, DEF, netlist, GDS and SPEF |
| `make hold-endpoints` | every endpoint under 6 ps of FF hold in each mode, by class, with the SS setup on its path |
| `make views` | GDS, LEF abstract, SPEF of each corner, netlist, SDC of each mode, a Liberty model for each mode at SS, TT and FF, the bump map and the IR map |
| `make check-views`, `check-views-bad`, `liberty-arcs` | the abstract's pins, obstructions and open monitor keep-out and the bump map against the final DEF; each Liberty model against the block's own timing |
| `make flat-timing`, `spef-compare`, `gds-readback` and their `-bad` twins | the netlist, SPEF and SDC views timed flat, one mode and corner a session; the SPEF view against sign-off's extraction; the GDS read back against the final DEF |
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
- doc/release_notes.rst: the notes of releases 1.1 and 1.0
- doc/verification.rst: the testbench, coverage, mutants and the project's own checks
- runs/: the run table and the records of the runs that decided something
