# Guttera-MRG

Guttera-MRG is the HEVC parallel merge candidate unit of a transcoding
accelerator's encoder core. For each 32x32 merge estimation region it builds
the merge lists of the 41 prediction units of the encoder's partition set and
sends them, three PUs a beat, to the mode-decision engine, which writes back
the motion it chose. The block is one flat level in ASAP7 with 13 SRAM
macros and a bump-fed power grid. Release 1.2 builds it at 870 ps (1.149 GHz
at SS, 0.63 V, 100 C), and the same database is signed off at 943 ps
(1.06 GHz) as well, as a drop-in part for release 1.1.

![Routed layout: line buffers and motion banks outlined and named, cell density shaded, keep-out and bumps marked](doc/images/routed.png)

The routed block, 178.2 x 142.56 um (`scripts/layout_picture.py` on the final DEF of the release 1.2 build; routing and the power mesh are not drawn).

## Targets

Figures are from the release 1.2 build, a clean-clone `make signoff` whose stages from global route on ran at a8aec6a and whose sign-off steps ran at bc8702b (runs/speed_grade.rst, runs/signoff.csv), unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| timing closed in `func` and `shift` at sign-off, 870 ps grade | no negative slack; slew, capacitance and fanout within limits | not met: setup +14.66 ps at SS and hold +7.04 ps at FF at every corner of both modes, but one input pin net at 329.2 ps of slew (320 ps limit) and 17 register clock pins at 71.8 ps of clock slew at TT (60 ps limit) | sign-off of `guttera_mrg_1g15`: SIGNOFF FAIL, 26 passed, failed `electrical` and `clocks` |
| timing closed at sign-off, 943 ps grade, same database | the same | not met: setup +87.66 ps and hold +7.04 ps, with the same two slew misses | sign-off of `guttera_mrg`: SIGNOFF FAIL, 26 passed, failed `electrical` and `clocks` |
| margins for the chip's flat timing, both grades | FF hold at least +6 ps and SS setup at least +8 ps at every endpoint of both modes | met in both grades: +7.04 ps hold, +14.66 ps setup at 870 ps (+87.66 ps at 943 ps); no endpoint under 6 ps in either mode (nine in each before the routed hold ECO) | sign-off `goals`, `make hold-endpoints`, `make flat-timing` |
| gates of the 870 ps grade | SS setup +42 ps or better placed, +34 ps or better after global route | +43.6 ps placed, +34.0 ps after global route; +8.8 ps routed before the ECO | stage logs of the release 1.2 build |
| drop-in part for release 1.1 | outline, pins and obstructions of release 1.1's abstract | equal in outline, pins (1,703, 1,776 port shapes) and obstructions (97 boxes); the check rejects a moved `list_valid` | `make compare-abstract` |
| die area (outline fixed at RTL freeze) | at most 25,404.2 um2 | 25,404.2 um2 | sign-off `placement` and `goals` |
| SLVT share of standard cells other than fill, taps and decaps | at most 25% | 3.83% (2,368 of 61,753) | `make vt-share` |
| static IR drop per rail at 1.25 times peak, 870 ps grade | at most 3% (2.4% at the workload's power) | estimate at the workload's burst: 1.65% (11.57 mV); at 1.25 times it, 2.07% | sign-off `ir` of `guttera_mrg_1g15` |
| loop overhead, last write-back to last list beat, beyond the list beats | at most 8 cycles | 7 (21 cycles, 14 beats) at 870 ps and at 943 ps | sign-off `bench` |
| locked testbench | release 1.1's, unchanged, at `+period_ns=0.870` | unchanged (the lock check passes); every run passes | sign-off `lock` and `bench` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% of all and 70% of control mutants | all runs pass at 870 ps; 100% lines, 99.3% branches; 96.7% of all and 85.0% of control mutants | sign-off of `guttera_mrg_1g15` |
| control outputs known after reset | every bit 0 or 1 | all known on the final netlist, bad input rejected | `make four-state` on the final netlist |
| scan chains | 16, the chains of one clock within 5%, none longer than the longest `core_clk` chain, each shifting | 15 of 666 to 668 flops on `core_clk`, one of 631 on `hclk`; all sixteen shift | `make check-layout` and `make scan-sim` |
| clock skew at SS (own limit) | register spread at most 100 ps, insertion at most 500 ps | `core_clk` 64.3 ps spread, 409.7 ps insertion at SS; SRAM clock pins of `u_motion_store/g_bank[4]` at -84.0 ps from the mean register arrival against the own bound of 80 ps (a miss) | `make clock-report` |
| hand-off views | GDS, LEF, Liberty for `func` and `shift` at each corner, netlist, SPEF, SDC, bump map, IR map | all 17 files built by `make views`; `make check-views`, `make compare-abstract`, `make flat-timing`, `make spef-compare` and `make gds-readback` pass, and each rejects its bad input | `make signoff` of the release 1.2 build (doc/release_notes.rst) |

## Status

The 1.15 GHz grade is not signed off, and release 1.1 remains the
signed-off part. Release 1.2's `make signoff` built the 870 ps database from
a clean clone and met every timing target and goal of both grades on it: SS
setup +14.66 ps at 870 ps and +87.66 ps at 943 ps, FF hold +7.04 ps, with no
endpoint under 6 ps in either mode. Both configurations end `SIGNOFF FAIL`
on the same two slew checks, which signoff/pending lists with their figures
and causes:

- `electrical`: the pin net of `cmd_ctu_x[1]` reads 329.2 ps of slew at its
  input buffer (limit 320 ps), which global placement put 128 um from the
  pin, so the specified BUFx2 driver drives that length alone. No repair
  buffers a port-driven net.
- `clocks`: 17 register clock pins below the gather's region2 clock gate
  read 71.8 ps of clock slew at TT (limit 60 ps).
- The project's clock report also fails one item at SS: the clock pins of
  `u_motion_store/g_bank[4]` stand 84.0 ps ahead of the mean register
  arrival, over its own 80 ps bound.

The steps ended `26 passed, 4 failed`: the two sign-offs, the clock report
at SS, and the bad-input check of the ECO's stale timer summary, which finds
nothing to swap on this database and so cannot show its fault (also in
signoff/pending). Every other own check passed: the layout check, SLVT
share, scan shift, four-state reset, the views and their checks, the
abstract comparison with release 1.1, flat timing, SPEF comparison and GDS
read-back, and each other check rejected its bad input.

The grade took four attempts, each with its record in runs/speed_grade.rst.
The first build missed the global-route gate on `list_ready` into the
output clock gate (+28.3 ps against +34 ps); moving the first buffer of
inputs under 60 ps beside their pins closed it (+34.9 ps on the third
build). The second missed
it at -0.8 ps after the hold buffers were legalized; a setup repair after
them closed it (+34.0 ps). The third is the build above. The fourth, a
move of slow input buffers inside the routed hold ECO, stopped with
EST-0104 and was reverted. The slew fixes that remain need a build from
global placement on: every input buffer placed by its pin net's length, and
a fix below the gather's region2 clock gate, whose cause was not diagnosed.

No RTL change was needed: the RTL and the locked testbench are release
1.1's, the loop is 7 cycles at both periods, and the plan's budget by path
class, SLVT allocation and gates are in doc/plan.rst ("Speed grade at 1.15
GHz (release 1.2)"). The gates derived again from the third build's own
losses are +43 ps placed and +34 ps after global route.

### Earlier releases

Release 1.1 (a hold ECO on release 1.0's routed database, with the monitor
keep-out open in the abstract) and release 1.0 stay buildable from their own
commits: `make signoff` at 69006ec builds release 1.1, and at eb8dbc8
release 1.0 (doc/release_notes.rst). Since the 1.15 GHz grade, the lock that
sign-off compares also holds `signoff/guttera_mrg_1g15.limits.toml`, which
those commits predate, so their `lock` check fails on that file alone.
Copying it from this commit into their `signoff/` folder first makes the
check pass and changes nothing that those releases read (tried at 69006ec
with `signoff run --only lock` for both of its configurations).

## Known weaknesses

Stated in runs/, doc/release_notes.rst, doc/design_review.rst and
doc/verification.rst:

- The 1.15 GHz grade's two slew misses and the SRAM clock offset above.
- The routed hold ECO's detailed route stops with DRT-1231 at pins of nets
  that it did not touch (`u_config/cfg_active[285]`'s D pin on this build).
  make takes such pins from the router's log and runs the route again with
  their nets unrouted, up to four runs; each run costs about 22 minutes, and
  the cause inside the router is not known.
- The 6 ps kept for the chip's flat timing rests on the figure that
  `signoff help closing` reports for another design; no chip-level timing
  has been run with these views.
- The 18% slew margin holds on this build by the largest excess (an estimate
  at the bound would route at 307.8 ps) but not by the largest ratio above
  150 ps (1.255, which would need 21%). No net of this build has more than
  24 loads, so the fanout bound could not be measured again above it.
- Global route moves an input's buffer to its pin by a 60 ps slack bound,
  which is a chosen setting, not a derivation, and which left the slow pin
  net of `cmd_ctu_x[1]` alone because its slack was ample. The cause, input
  buffers placed far from their pins, is not fixed at placement.
- No stage stops itself on a missed gate, and no stage checks its SLVT
  share against the plan's allocation; both are read from the stage logs.
- The flow times `scan_en` as a live one-cycle input at 870 ps, which
  sign-off never times, so repair spends swaps on scan-enable pins.
- The global-route estimate still misses the clock arrivals by branch: the
  routed clock nets carry 18% less capacitance than estimated.
- `make liberty-arcs` is not a step of `make signoff`; it was run by hand on
  the release 1.2 build's views (doc/integration.rst).
- Sign-off's drc deck checked 54 of the die's 270 windows on this build. The SRAMs are empty
  cells in the GDS. Four mutants survive, with their reasons, in
  doc/verification.rst. The macro views are typical only, so every figure
  that rests on them is an estimate.
- Duplication kept from release 1.1: `eco/hold_swaps.tcl` copies the path
  collection of `flow/eco_guard.tcl` and redefines `endpoint_object`, and
  `eco/final.tcl` repeats most of `flow/final.tcl`.

## Use

The test command, which CI runs, is

    make ci

It checks the model, takes the design through synthesis, floorplan, power
grid, scan flop swap, global placement, chain stitching and detailed
placement at 870 ps, and runs `signoff run --only
lock,design,bench,mutants,coverage,placement` of the 870 ps configuration
with the placed database as the layout. It then runs the project's own
layout check on a database with one fault for each of its checks, which it
must reject, the four-state reset simulation on the synthesized netlist,
`signoff validate` on the 943 ps configuration, and `signoff run --early` of
the 870 ps configuration on the stitched database. It closes with a line
`N passed, N failed`. The goals are left to the full sign-off, because the
grade's slack goals need the routed layout's slack. Dry runs on clean clones with an empty environment gave
10 passed, 0 failed for c614ac6 (13 min 20 s, beside the release build's
detailed routing) and for 948a03f (10 min 41 s, nothing else running); the
later commits change only the README.

`make signoff` builds the block from the checkout to GDS at 870 ps, the
routed hold ECO included, then runs `signoff run` with
`signoff/guttera_mrg_1g15.toml` and with `signoff/guttera_mrg.toml` on the
one final database, the project's own checks on it, the views and their
checks, each check with its bad input. It runs outside CI. With
`SIGNOFF_RECORD=1`, or when runs/signoff.csv has no row for a
configuration, that configuration's sign-off writes its figures to
runs/signoff.csv, to be committed; the two runs then go one after the other.
Otherwise each is held to its rows, and they run side by side. `CORE_PERIOD_PS`
sets the grade that make builds (870 by default).

| target | what it does |
|---|---|
| `make cases` | regenerates the test cases from the reference model |
| `make bench` | runs the testbench through the sign-off tool |
| `make synth`, `floorplan`, `pdn`, `scan-swap`, `global-place`, `scan-stitch`, `place` | the flow, one database a stage under build/flow |
| `make cts`, `global-route`, `route`, `eco`, `final` | clock tree, global route with its repairs, detailed route with fill, the threshold-voltage ECO on the routed database (setup and slew, then hold in a session of its own), and the routed database, DEF, netlist and GDS before the hold ECO |
| `make hold-eco`, `hold-eco-route`, `hold-eco-final` | the routed hold ECO: threshold swaps and hold buffers, their incremental route, and the final database, DEF, netlist, GDS and SPEF (`7_final`) |
| `make worst-paths` | the worst setup endpoints of `func` at SS by class, on a placed database or with `PROPAGATED=1` after the tree |
| `make hold-endpoints` | every endpoint under 6 ps of FF hold in each mode, by class, with the SS setup on its path |
| `make views` | GDS, LEF abstract, SPEF of each corner, netlist, SDC of each mode, a Liberty model for each mode at SS, TT and FF, the bump map and the IR map |
| `make check-views`, `check-views-bad`, `liberty-arcs` | the abstract's pins, obstructions and open monitor keep-out and the bump map against the final DEF; each Liberty model against the block's own timing |
| `make compare-abstract`, `compare-abstract-bad` | the abstract against release 1.1's (reference/release_1.1_guttera_mrg.lef) in outline, pins and obstructions |
| `make flat-timing`, `spef-compare`, `gds-readback` and their `-bad` twins | the netlist, SPEF and SDC views timed flat, one mode and corner a session; the SPEF view against sign-off's extraction; the GDS read back against the final DEF |
| `make ir-estimate` | OpenROAD's own drop analysis of the placed design, with the drop map |
| `make check-layout`, `check-layout-bad` | utilization, keep-out, pin sides, SRAM places and orientations, bump map, layers and chains |
| `make clock-report`, `clock-report-bad` | clock skew and insertion delay at one corner |
| `make vt-share`, `vt-share-bad` | SLVT share of the standard cells other than fill, taps and decaps |
| `make hold-buffers` | hold buffers by source and load |
| `make global-route-gap`, `global-route-gap-bad` | the global-route estimate against the routed extraction, net by net and on the worst endpoints |
| `make eco-guard-bad`, `eco-summary-bad` | breaks a routed database in seven ways the ECO may not and expects each guard to reject it; the one-session ECO whose stale timer summary must be caught |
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

- doc/plan.rst: the block plan, budgets, floorplan and clocking, and the 1.15 GHz grade
- doc/interface.rst: ports, registers and list derivation, enough to verify from
- doc/design_review.rst: the review findings and the test or run for each
- doc/integration.rst: the notes for chip integration and top-level timing
- doc/release_notes.rst: the notes of releases 1.2, 1.1 and 1.0
- doc/verification.rst: the testbench, coverage, mutants and the project's own checks
- runs/: the run table and the records of the runs that decided something
