# Guttera-MRG

Guttera-MRG is the HEVC parallel merge candidate unit of a transcoding
accelerator's encoder core. For each 32x32 merge estimation region it builds
the merge lists of the 41 prediction units of the encoder's partition set and
sends them, three PUs a beat, to the mode-decision engine, which writes back
the motion it chose. The block is one flat level in ASAP7 with 13 SRAM
macros and a bump-fed power grid. Release 1.3, at this commit, is release
1.2's routed database with the mends of the commit and reset crossings put
on it as a functional ECO. It is signed off: a clean-checkout `make
signoff` of 1f2a072 gave SIGNOFF PASS at 870 ps (1.149 GHz at SS, 0.63 V,
100 C) and at 943 ps (1.06 GHz, the drop-in part for release 1.1), and
every own check passed (Status).

![Routed layout: line buffers and motion banks outlined and named, cell density shaded, keep-out and bumps marked](doc/images/routed_1_3.png)

The routed block of release 1.3, 178.2 x 142.56 um (`scripts/layout_picture.py` on `build/flow_cr/7_final.def` of the clean-checkout `make signoff` of 1f2a072, which drew this file byte for byte; routing and the power mesh are not drawn). Release 1.2's picture is doc/images/routed.png.

## Targets

Figures are from the clean-checkout `make signoff NUM_CORES=12` of 1f2a072 (runs/crossing_eco.rst, "Clean-checkout make signoff of 1f2a072"): release 1.2 rebuilt from an empty build folder, the crossing ECO on its final database, both crossing sign-offs held to their rows of runs/signoff.csv, and the own checks on the ECO's database. The stages before routing are release 1.2's, so the gates row is its build's. Release 1.2's own figures are in doc/release_notes.rst.

| target | limit | measured | run |
|---|---|---|---|
| timing closed in `func` and `shift` at sign-off, 870 ps grade | no negative slack; slew, capacitance and fanout within limits | met: setup +11.71 ps at SS and hold +7.31 ps at FF; worst data slew 279 ps (limit 320 ps), worst clock slew 24.8 ps at TT (limit 60 ps) | sign-off of `guttera_mrg_1g15_crossing` |
| timing closed at sign-off, 943 ps grade, same database | the same | met: setup +84.71 ps, hold +7.31 ps | sign-off of `guttera_mrg_crossing` |
| margins for the chip's flat timing, both grades | FF hold at least +6 ps and SS setup at least +8 ps at every endpoint of both modes | met: +7.31 ps hold, +11.71 ps setup at 870 ps; no endpoint under 6 ps in either mode (three in `func` and two in `shift` before the routed hold ECO, all at registers that the ECO adds or feeds) | sign-off `goals`, `make hold-endpoints`, `make flat-timing` |
| gates of the 870 ps grade | SS setup +43 ps or better placed, +34 ps or better after global route (derived from the third build) | met on release 1.2's build: placement +43.6 ps, global route +34.1 ps, FF hold at global route 10.0 ps | `make gates` |
| drop-in part for release 1.1 | outline, pins and obstructions of release 1.1's abstract | equal; the check rejects a moved `list_valid` | `make compare-abstract` |
| die area (outline fixed at RTL freeze) | at most 25,404.2 um2 | 25,404.2 um2 | sign-off `placement` and `goals` |
| SLVT share of standard cells other than fill, taps and decaps | at most 25% | 3.83% (2,368 of 61,820) | `make vt-share` |
| static IR drop per rail at 1.25 times peak, 870 ps grade | at most 3% (2.4% at the workload's power) | estimate at the workload's burst: 1.65% (11.6 mV); at 1.25 times it, 2.07% | sign-off `ir` of `guttera_mrg_1g15_crossing` |
| loop overhead, last write-back to last list beat, beyond the list beats | at most 8 cycles | 7 (21 cycles, 14 beats) at 870 ps and at 943 ps | sign-off `bench` |
| locked testbench | release 1.1's, unchanged, at `+period_ns=0.870` | unchanged (the lock check passes); every run passes on the patched RTL | sign-off `lock` and `bench` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 85% of all and 70% of control mutants | all runs pass at 870 ps, the crossing and fill restart runs among them; 100% lines, 99.3% branches; 96.7% of all and 85.0% of control mutants, each by the design's own bench alone | sign-off of `guttera_mrg_1g15_crossing` |
| control outputs known after reset | every bit 0 or 1 | all known on the final netlist, bad input rejected | `make four-state` on the final netlist |
| scan chains | 16, the chains of one clock within 5%, none longer than the longest `core_clk` chain, each shifting | 15 `core_clk` chains of 666 to 670 flops and the `hclk` chain of 634; all sixteen shift; the layout check's chain rules pass, each first synchronizer stage followed by its second among them | `make check-layout` and `make scan-sim` |
| clock skew at SS (own limit) | register spread at most 100 ps, insertion at most 500 ps, SRAM clock pins within 80 ps of the mean register arrival | `core_clk` 64.8 ps spread, 406.6 ps insertion; SRAM clock pins -69.6 to -31.5 ps | `make clock-report` |
| hand-off views | GDS, LEF, Liberty for `func` and `shift` at each corner, netlist, SPEF, SDC, bump map, IR map | all built by `make views` on the ECO's database; `make check-views`, `make compare-abstract`, `make flat-timing`, `make spef-compare` and `make gds-readback` pass, and each rejects its bad input | the own checks above |

## Status

Release 1.3 is a functional ECO on release 1.2's routed database that mends
the commit and reset crossings, and nothing else in the function. It is
signed off. A clean clone of 1f2a072 ran `make signoff NUM_CORES=12` with an
empty build folder and an empty environment, in one run of 5 h 59 min: it rebuilt
release 1.2 and signed it off at both grades, ran the crossing ECO on its
final database, signed off both crossing configurations and ran the own
checks on the ECO's database (runs/crossing_eco.rst, "Clean-checkout make
signoff of 1f2a072"):

    SIGNOFF PASS guttera_mrg_1g15: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guttera_mrg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guttera_mrg_1g15_crossing: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS guttera_mrg_crossing: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    35 passed, 0 failed

Each sign-off's record check held its figures to its rows of
runs/signoff.csv. `lock` was not applicable in the clone, whose folder has no locked set beside
it; `signoff lock` in the checkout at 1f2a072 passed, with 0 of 24 locked
files missing or changed. signoff/pending is empty. The commits after 1f2a072
change only the README, doc/ and the run records, which the build does not
read.

Release 1.2 as signed off has three faults, which release 1.3 mends
(doc/design_review.rst, P4 to P6; runs/crossings.rst):

- Serious: a COMMIT as the first transfer after a one-cycle `hresetn` that
  cut a commit in the last steps of its computation is closed by the cut
  request's acknowledge, and the slice is then listed from shadow values
  written after COMMIT_OPEN fell. With `hresetn` low for two `hclk` edges
  the same runs pass.
- STATUS.CORE_RESET can stay 0 after a core reset of one or two `clk` edges
  and after one that ends while `hresetn` is low, so software that relies on
  it may not commit again.
- The RTL assertion in `mrg_col_window` that checks sixteen beats of one CTU
  per slot stops a simulation when the DMA restarts a fill as `rst_n`
  rises, which the interface allows. The assertion is not in the netlist.

What release 1.3 is made of:

- RTL: `eco/crossing/rtl.patch` adds a commit tag that the acknowledge
  returns, `hclk` synchronizers that `hresetn` does not reset, and a core
  reset indication held until CORE_RESET is seen. `eco/col_window/rtl.patch`
  mends the fill assertion. Make applies both to a copy of release 1.2's
  rtl/ (`make eco-rtl`).
- Testbench: `eco/crossing/tb.patch` adds `+test=hresetn_commit` and
  `+test=core_reset_status`, and `eco/col_window/tb.patch` adds
  `+test=fill_restart`. All pass with both patches, where release 1.2's
  twelve runs pass too; `make crossing-bad`, a CI step, requires the
  crossing runs to fail on release 1.2's RTL and the fill restart runs on
  the crossing mends alone (doc/verification.rst, "Commit and reset
  crossings").
- ECO: `make cr-logic`, `make cr-insert`, `make cr-route`, then release 1.2's
  post-route stages in `build/flow_cr` by `make cr-final` (doc/plan.rst,
  "Crossing mends (release 1.3)"; runs/crossing_eco.rst). The logic is 56
  cells with 8 registers; the insertion stitches each new synchronizer pair
  together into the scan chains. In the clean run the route and the hold
  ECO's route were clean at their first attempts, with no DRT-1231.
- Sign-off of the ECO's database in the clean run:

  | figure | 870 ps | 943 ps | goal or limit |
  |---|---|---|---|
  | SS setup | +11.71 ps | +84.71 ps | at least +8 ps |
  | FF hold, both modes | +7.31 ps | +7.31 ps | at least +6 ps |
  | power, workload burst | 52.68 mW | 48.62 mW | no limit; release 1.2 52.67 mW at 870 ps |
  | static drop | 1.65% (11.6 mV) | | at most 2.4% |
  | frozen | 60 cells added, 0 removed, 4 resized, 0 moved, 337 nets rerouted | | ports, pins, pin order, outline, placement kept |
  | bench, coverage, mutants (patched RTL) | every run; 100% lines, 99.3% branches; 96.7% all, 85.0% control | | 90%, 90%, 85%, 70% |

- The clean run's sign-off steps ended 35 passed, 0 failed, the four
  sign-offs among them. On the ECO's database the layout check passes every
  rule, the chain rule among them. The gates, SLVT share
  (3.83%), clock reports at SS, TT and FF, scan shift through all sixteen
  chains, four-state reset, views and their checks, abstract against
  release 1.1's, flat timing, SPEF and GDS read-back passed, and each of
  their bad inputs was rejected. No endpoint is under 6 ps of FF hold in
  either mode.
- The long-term reference change is deferred and is not in any release. Its
  patches and ECO scripts stay in `eco/long_term`, outside the build and
  CI, and run at d981da5, where their make targets, design files and
  sign-off configurations stand. No insertion of it has routed clean
  (runs/long_term_eco.rst).
- `make signoff` at this head builds release 1.2, signs it off, runs the
  crossing ECO and signs both crossing configurations off. To build release
  1.2 alone, run `make signoff` at 8932f0e.

### Release 1.2

Release 1.2 is signed off, with the three faults above. A clean-checkout
`make signoff` of 16d9927 gave `SIGNOFF PASS guttera_mrg_1g15` and
`SIGNOFF PASS guttera_mrg` on one database, with SS setup +11.47 ps at 870
ps and +84.47 ps at 943 ps, FF hold +6.81 ps in both modes, and an empty
signoff/pending. Its own checks ended `32 passed, 0 failed`, `make gates`
among them. Its RTL and locked testbench are release 1.1's; the loop is 7
cycles at both periods. The plan's budget by path class, SLVT allocation
and gates are in doc/plan.rst ("Speed grade at 1.15 GHz (release 1.2)"),
and the six builds that the grade took are in runs/speed_grade.rst.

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

- The loop figure of 21 cycles holds when the command for a region is
  accepted at least 7 cycles before the previous region's first write-back
  beat and the fills it waits for at least 13 cycles before the previous
  region's last write-back beat (runs/loop_leads.rst). The workload run keeps both
  leads and never tests the limits.
- The crossing comment of constraints/func.sdc and constraints/shift.sdc,
  which release 1.3 reads unchanged from release 1.2, says that the core
  copies the shadow registers only while the handshake holds them still. A
  computation that a one-cycle `hresetn` cuts may read shadows that software
  is changing; it is never acknowledged and its set is never used (the
  shadow crossing's reason in both crossing configurations, and
  doc/integration.rst, "Register commit across the clocks"). The
  constraints under the comment (one core period and no hold check on each
  crossing path) are the same in both releases. The comment stays, since the files are
  release 1.2's frozen constraints and an edit would rebuild the release.
- The ECO's four registers in `u_config/u_sync_fabric` stand at the top of
  the database's module tree, while every other cell sits in its module
  instance. OpenROAD sessions that read the database and a SPEF therefore
  leave those registers' pins and their output nets unannotated (STA-1648,
  STA-1650): release 1.2's post-route stages, `make hold-endpoints`, `make
  clock-report`, `make cr-paths` and the Liberty views time them without
  their wires. Sign-off's logs show no such warning, and `make
  flat-timing` and `make cr-paths CR_PATHS_NETLIST=1` read the flat
  netlist and annotate them. On the ECO's
  register groups the two readings (`make cr-paths` with and without
  `CR_PATHS_NETLIST=1` on the release database, doc/plan.rst, "Crossing
  mends (release 1.3)"; the clean run's `make cr-paths` read the same
  database figures) differ by at most 11.5 ps (fabric
  synchronizer SS setup +328.6 ps from the database against +325.4 ps from
  the netlist; handshake FF hold +20.9 against +32.4 ps), where every group
  has +127 ps or more of setup and +9.3 ps or more of hold. The insertion
  does not yet add a module instance for a new submodule.
- The crossing tests' weaknesses (doc/verification.rst, "Commit and reset
  crossings"): lists are checked for one CTU of one case, `core_reset_status`
  sends no traffic, `fill_restart` cuts one fill of one CTU, a run stops at
  its first failing point, and the one-bit commit tag rests on a cut
  request's acknowledge standing shorter than two COMMITs with `hresetn`
  between them, which no run reaches.
- The crossing and fill restart runs are outside sign-off's bench and
  gatesim checks, whose design file holds release 1.2's twelve runs; they
  count for mutants and coverage as an extra bench and are checked by the
  CI steps `crossing-runs` and `fill-restart-runs`.
- The insertion's repair margins (10 ps setup, 40% slew and capacitance) are
  chosen settings, not derived.
- `make signoff` runs sign-off without `--release`, so the release bars
  were not run on the clean run's databases. They passed on the crossing
  ECO's database built stage by stage in the build folder at 996a6ac (30
  passed each; runs/crossing_eco.rst, "Release database"), whose figures
  the clean run repeats.

Of release 1.2's flow, which release 1.3 rebuilds unchanged. "This build"
is release 1.2's sixth build, a clean clone of 16d9927 (runs/speed_grade.rst,
"Sixth build"); the clean run of 1f2a072 read the same gate figures.

- No stage stops itself on a missed gate: `make gates` judges the logs
  after the build. This build met the global-route gate by 0.1 ps (+34.1
  ps). From global route to routing its worst slack lost 22.2 ps, within
  the gate's 26 ps, but single endpoints lost up to 26.6 ps (`make
  global-route-gap`, run by hand on this build), which the gate does not
  cover.
- Global route removes setup repair's own buffers on paths under its
  margin by name pattern (`rebuffer*`); one was removed on this build. A
  later tool version that names them otherwise would leave them in without
  an error, and only `make gates` would show the effect. The step reads at
  most 50 endpoints a path group, so on a build with more under the margin
  it would look at only the worst 50.
- FF hold is +6.81 ps against the 6 ps kept for the chip's flat timing, so
  the margin is thin; the 6 ps rests on the figure that `signoff help
  closing` reports for another design, and no chip-level timing has been
  run with these views.
- The routed hold ECO's detailed route stops with DRT-1231 at pins of nets
  that it did not touch (four pins on the rebuilt release). The cause is now
  traced (runs/long_term_eco.rst, "Pins without access points"): wires that
  the full route cut on a pin at a worker boundary. The crossing ECO's
  routes unroute such nets first; release 1.2's frozen hold ECO route keeps
  its retry rule of up to eight runs.
- The input buffers that scan stitching adds for `scan_in` stand beside the
  first flop of each chain, up to 141 um from their pins; their slew passed
  sign-off on this build, the fifth and the third, but they are not placed
  by rule.
- The clock tree stage's placement estimate does not see a leaf net's
  detour round a macro (it read 41 ps where the routed net read 71.8 ps on
  the third build); the leaf move removes the cause seen, and only sign-off
  judges clock slew.
- The clock tree stage's 10 um leaf distance and the SRAM feed window's
  10 ps start are chosen settings, not derived; each removed the miss it was
  set against on the fifth build.
- The 18% slew margin holds by the largest excess (47.2 ps on this build)
  but not by the largest ratio above 150 ps (1.241 on this build, 1.255 on
  the third, which would need about 20%). No net came near the bound, and no
  net has more than 24 loads, so the fanout bound could not be measured
  above it.
- The flow times `scan_en` as a live one-cycle input at 870 ps, which
  sign-off never times, so repair spends swaps on scan-enable pins.
- The global-route estimate still misses the clock arrivals by branch: on
  this build the routed clock nets carry 19% less capacitance than
  estimated.
- `make liberty-arcs` and `make global-route-gap` are not steps of `make
  signoff`; both were run by hand on this build (runs/speed_grade.rst,
  "Sixth build").
- Sign-off's drc deck checks 54 of the die's 270 windows. The SRAMs are
  empty cells in the GDS. Four mutants survive (17, 90, 103 and 108 in the
  clean run's crossing sign-offs), with their reasons, in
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
the 870 ps configuration on the stitched database. For release 1.3 it
applies the ECO's patches, runs `lock,design,bench,mutants,coverage` of the
870 ps crossing configuration on the patched RTL, the crossing and fill
restart runs at both periods, `make crossing-bad`, `make cr-logic` and
`signoff validate` on the 943 ps crossing configuration. It closes with a line
`N passed, N failed`. The goals are left to the full sign-off, because the
grade's slack goals need the routed layout's slack. A dry run on a clean
clone of f0b0759 with an empty home (`bash .ci/run`) gave 18 passed, 0
failed in 33 min 20 s (runs/crossing_eco.rst, "Sign-off with the cut-commit
reason"); the commits after f0b0759 change only the README, doc/ and the
run records, which CI does not read.

`make signoff` builds release 1.2 from the checkout to GDS at 870 ps, the
routed hold ECO included, runs `signoff run` with
`signoff/guttera_mrg_1g15.toml` and with `signoff/guttera_mrg.toml` on that
final database, then runs the crossing ECO on it and `signoff run` with
`signoff/guttera_mrg_1g15_crossing.toml` and
`signoff/guttera_mrg_crossing.toml` on the ECO's final database, and the
project's own checks, the views and their checks on the ECO's database,
each check with its bad input (scripts/signoff_steps.sh). It runs outside CI. With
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
| `make gates`, `gates-bad` | the grade's gates and each stage's SLVT share, read from the stage logs |
| `make eco-guard-bad`, `eco-summary-bad` | breaks a routed database in seven ways the ECO may not and expects each guard to reject it; the one-session ECO whose stale timer summary must be caught |
| `make scan-sim`, `scan-sim-bad` | the scan shift simulation through every chain |
| `make four-state`, `four-state-bad` | the four-state reset simulation in Icarus |
| `make eco-rtl`, `eco-tb`, `eco-synth` | release 1.3's patched RTL and testbench under build/eco, and the patched RTL through release 1.2's synthesis |
| `make crossing-bad` | the crossing runs on release 1.2's RTL and the fill restart runs on the crossing mends alone, which must fail |
| `make cr-logic`, `cr-insert`, `cr-route`, `cr-final`, `cr-paths` | the crossing ECO in build/flow_cr: its logic mapped, inserted on release 1.2's `7_final`, routed, taken through release 1.2's post-route stages, and its register groups' worst slack |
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
