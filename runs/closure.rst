Closure by class and the clean run of 7b5017b
==============================================

The margins before routing were reworked class by class and judged at global
route on development builds (clock_constants.rst, hold_buffers.rst,
global_route_gap.rst, eco_timing.rst, detail_route_markers.rst). This record
gives the clean run that routed them for the first time, and the state of
each class after it.

The run
-------

``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` ran in a fresh clone of
750888b with an empty build folder and an empty environment (``env -i`` with
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and a new ``HOME``).
While the final stage ran, the clone was fast-forwarded to 7b5017b, which
changes only ``signoff/pending`` (the slack row removed, after the ECO's
figures below). No input of any flow stage differs between the two commits,
so the build is that of 7b5017b, and the sign-off step and the own checks
ran at 7b5017b. Beside it ran, at lower priority, the development build
dev3 (below), the gap measurement, the views, the release sign-off, dev4
(below) and several probe sessions, so the stage times are those of a
shared machine.

.. list-table:: Stage times, twelve threads
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 225
   * - floorplan, power grid, scan flop swap
     - 93
   * - global placement
     - 543
   * - chain stitching and detailed placement
     - 106
   * - clock tree with its repair
     - 763
   * - global route with its repair
     - 1,402
   * - detailed route with fill
     - 7,163
   * - ECO (choice, hold step, apply)
     - 641
   * - sign-off (``signoff run -j 8 --record``)
     - 1,732

.. list-table:: Worst slack and total negative slack (ps), flow figures
   :header-rows: 1

   * - point
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - placement, ideal clocks
     - +46.2
     -
     -
     -
   * - after the tree, before repair
     - -92.8 / -22,450.9
     - -46.4 / -2,341.4
     - +198.9
     - -44.4 / -3,738.4
   * - after the tree's repair (2,421 hold buffers)
     - +12.8
     - +12.5
     - +204.1
     - +6.9
   * - global route, before repair
     - -31.9 / -6,951.7
     - +10.7
     - +202.8
     - -20.2 / -87.1
   * - global route, after repair (239 hold buffers)
     - +30.2
     - +21.3
     - +213.1
     - +10.0
   * - routed, extracted (ECO session)
     - +12.1
     - +17.3
     - +210.5
     - -7.6 / -7.6 (one endpoint)
   * - after the ECO's 4 swaps (ECO session)
     - +12.1
     - +17.3
     - +210.5
     - +0.8
   * - final stage, extracted again
     - +10.5
     - +17.4
     - +210.4
     - +0.7
   * - sign-off
     - +12.07 (``setup_slack_ns``)
     -
     -
     - +0.82 (``hold_slack_ns``)

Global route ended with no overflow. Detailed routing converged in five
iterations, 1 h 54 min, with a peak of 26.3 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - wall time (min)
   * - 0
     - 26,239
     - 31.4
   * - 1
     - 4,815
     - 35.5
   * - 2
     - 3,749
     - 27.4
   * - 3
     - 127
     - 16.8
   * - 4
     - 0
     - 3.0

The ECO swapped three buffers to SLVT for slew and setup and, in its hold
step, the one register that launched the only routed hold miss
(``u_config/core_in_reset``, SDFHx1 LVT to RVT):

.. code-block:: text

   ECO: slew round 0, 3 drivers swapped to SLVT
   ECO: slew round 1, 0 drivers swapped to SLVT
   ECO before hold fast hold: worst path -7.6 ps
   ECO: hold round 0, 1 fast-corner hold misses, 1 cells swapped to RVT
   ECO: hold round 1, 0 fast-corner hold misses, 0 cells swapped to RVT
   ECO fast hold: worst path 0.8 ps
   ECO session against final, slow setup: 12.1 against 10.5 ps
   ECO session against final, fast hold: 0.8 against 0.7 ps

Sign-off
--------

From the log of the sign-off step:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 280 s
           fail slew/func/SS: 53 pins over; worst g_lane[0].u_lane/s1_orig[126]$_DFF_P_/SE 0.3487 ns (at most 0.32), g_lane[0].u_lane/s1_orig[60]$_DFF_P_/SE 0.3485 ns (at most 0.32)
           fail slew/func/TT: 20 pins over; worst g_lane[0].u_lane/s1_orig[126]$_DFF_P_/SE 0.3349 ns (at most 0.32), ...
           fail slew/func/FF: 23 pins over; worst g_lane[0].u_lane/s1_orig[126]$_DFF_P_/SE 0.3405 ns (at most 0.32), ...
           (the same three for shift)
   PASS  slack        36 of 36 items passed, 284 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  clocks       16 of 16 items passed, 1721 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL guttera_mrg (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Timing closed in both modes at SS, TT and FF with the locked uncertainty and
derates, and no exception was added. The block is not signed off: the slew
limit of 320 ps is broken at the scan enable pins of 53 registers of
``g_lane[0]``.

runs/signoff.csv is this run's record: setup +12.07 ps, hold +0.82 ps, power
48.1 mW, wire length 556,283 um, cell area 8,642.9 um2, die 25,404.2 um2.

The slew miss
~~~~~~~~~~~~~

Sign-off's 53 pins over the limit at SS are on two nets: 38 SE pins of
``net7454`` in ``g_lane[0]`` (up to 348.7 ps) and 15 B1 pins of AO32 cells
on ``u_motion_store/net5674`` (BUFx6f, SLVT, 45 loads, up to 327.8 ps).
At TT all 20 are SE pins; at FF 21 are SE pins and 2 are B1 pins, up to
321.5 ps (``timing/*/max_slew.rpt`` of sign-off). This record first counted
all 53 as SE pins, and so did the README and the pending list; the
scan-enable split does not touch the second net.

All the failing SE pins hang on one net, ``net7454``, driven by
``place7455`` (BUFx5, swapped to SLVT by the ECO) with 53 SE loads in a
cluster of about 15 x 6 um. A probe session on the final database with the
final stage's extraction, at SS, on the falling edge (sign-off's 348.7 ps is
the worse edge):

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        4   10.1   41.2  100.8  577.2 v place7478/Y (BUFx3_ASAP7_75t_L)
       53   69.3  123.4   40.8  618.0 v place7455/Y (BUFx5_ASAP7_75t_SL)
                  334.6  109.5  727.4 v g_lane[0].u_lane/s1_orig[126]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The net carries 13.5 fF of wire and 42 to 56 fF of pins, yet the wire adds
109.5 ps of delay and 211 ps of slew to its far pin. Routed, it is 72 um
long, mostly on M3 (M2 28 um, M3 36 um, M4 8 um) with 132 V2 vias; the
global route had 70 um, mostly on M2, with 38 V2 vias. The global-route
repair, with its 10% slew margin, left the net whole. A probe that timed the
global-route database as the flow does (fitted unit RC, global-route
parasitics) found no slew violator, and gave the same pin 251.2 ps of slew
on the falling edge, with 74.2 ps of wire delay, against 334.6 and 109.5 ps
routed:

.. code-block:: text

   53   75.0  157.3   58.4  667.5 v place7455/Y (BUFx5_ASAP7_75t_L)
                 251.2   74.2  741.7 v g_lane[0].u_lane/s1_orig[126]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)

The estimate was 25% low at that pin, against the 10% margin; routed, the
net gave 364.6 ps before the ECO and 348.7 ps after it (``5_3_eco.log``). How
the routed tree orders the pins was not looked at. The ECO can only swap
thresholds, and the driver is SLVT already, so nothing after routing can
mend it. The fix belongs before routing: split the scan-enable loads, or
repair their slew with a margin drawn from this net. The first is in
f61d89b and judged at global route only (dev4, below); the item is in
signoff/pending.

The f9fd705 build had no slew miss. Its global route used the platform's
unit RC, whose M2 resistance is 36% above the fit; whether that is why its
repair treated these loads differently was not checked.

Own checks on the final database
--------------------------------

From the step list of ``make signoff``:

- ``make check-layout``: utilization 50.0%, keep-out, 1,701 pins, SRAM
  places, bump map, power shapes, layers, 10,635 scan flops, 15 ``core_clk``
  chains of 666 to 667 and the ``hclk`` chain of 631.
- ``make vt-share``: 336 of 59,181 logic cells SLVT (0.57%); 779 of 146,412
  instances (0.53%).
- ``make clock-report`` with the final SPEF: register spread 55.7 ps at SS,
  53.0 ps at TT and 52.7 ps at FF (f9fd705: 75.9, 67.6, 64.7); insertion
  397.8, 300.6 and 247.5 ps; the SRAM clock pins -76.3 to -30.1 ps from the
  mean register arrival at SS; ``hclk`` spread 17.4 ps.
- The rest of the list is in "Own checks, end of the run" below.

By class
--------

.. list-table:: Each class before and after, with the run and commit of
   each figure
   :header-rows: 1

   * - class
     - before (clean build of f9fd705 unless named)
     - after (this run unless named)
     - state
   * - 1 global route against extraction
     - SS setup +15.2 ps at global route, -24.6 ps routed; FF hold +7.2
       and -3.8 ps; 100 worst setup endpoints 25.6 ps worse routed
     - SS setup +30.2 and +12.1 ps; FF hold +10.0 and -7.6 ps on one
       endpoint; 100 worst setup endpoints 12.8 ps worse routed, none
       failing (global_route_gap.rst, "After the correction")
     - setup closed with its derived 30 ps margin; hold closed by the ECO on
       one endpoint. The clock nets' estimate is the part left.
   * - 2 hold before routing
     - 4,551 + 833 hold buffers; 15 routed hold misses; the ``scan_in[11]``
       buffer 18 ps of wire from its flop
     - 2,421 + 239 hold buffers; one routed miss (-7.6 ps, a scan link whose
       launch clock the estimate put 33 ps late), mended by one swap; every
       ``scan_in`` buffer beside its first flop. ``make hold-buffers`` on
       the global-route database: 1,550 left, none on SRAM write data, 50
       from logic to register D, 1,153 on scan links, 333 at input ports,
       14 at ``scan_in``, the same as dev2 (hold_buffers.rst)
     - closed: the ECO mends one endpoint
   * - 3 the ECO's timing
     - ECO session -971.9 ps where the final stage read +5.4 ps
     - ECO session against sign-off: 12.067 against 12.067 ps SS setup,
       0.815 against 0.815 ps FF hold (``5_3_eco_worst.txt``,
       runs/signoff.csv). The final stage reads 1.6 ps less setup
       (10.5 ps), below
     - the ECO's decisions are made on sign-off's timing. The final stage's
       extraction was off by the fitted via resistance: fixed in 7a59084,
       not yet built
   * - 4 clock tree constants
     - 20 ps gate threshold and 45 ps SRAM feed, tuned; spread 75.9 ps at
       SS (final SPEF)
     - 55 ps SRAM lead derived, feed delay measured, gate buffer by rule
       (08da573, clock_constants.rst); spread 55.7 ps at SS, SRAM pins
       -76.3 to -30.1 ps
     - closed
   * - 5 detailed routing
     - iteration 0: 26,621; six iterations, 1 h 36 min
     - iteration 0: 26,239; five iterations, 1 h 54 min on a shared
       machine. Keeping the five pin-dense masters out of synthesis (dev3,
       below) costs 17 ps of setup at global route
     - not closed. ``-droute_end_iter 10`` stays as a bound that only stops
       a run that does not converge
   * - 6 scan chain balance
     - the pending row
     - the rule in doc/plan.rst, check-layout holds it (afd8248), and this
       run passes it
     - closed
   * - 7 SLVT share
     - 317 of 148,432 instances
     - 336 of 59,181 logic cells (0.57%)
     - closed
   * - 8 layout picture
     - routing hatch over the banks
     - doc/images/routed.png from this run's final DEF
     - closed
   * - new: slew at scan enable
     - none at f9fd705
     - 53 pins over 320 ps at SS: 38 SE pins (348.7 ps worst) and 15 B1 pins of ``u_motion_store`` (327.8 ps)
     - open, in signoff/pending

The final stage's extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage read SS setup 1.6 ps below the ECO session and sign-off. A
probe timed the final database with both extractions and got 10.5 ps with
``6_final.spef`` and 12.1 ps with ``5_3_eco_routed.spef``, on the same
worst endpoint. The two files have the same capacitance on every net but
two, and 1.8% more resistance on nearly every net. The cause is in the
database: ``set_layer_rc`` writes into the technology of the database, so
the fitted values of ``flow/global_route.tcl`` travel with it from
``5_1_global_route.odb`` on (M2 resistance per square 0.535 against 0.832 in
``4_cts.odb``, V2 17.742 against 17.2 ohm). The extraction takes each
via's resistance from there, since the technology LEF gives none. The ECO
sources the platform's ``setRC.tcl`` before it extracts and so uses the
platform's via values, as sign-off does; the final stage does not. The
final SPEF, the clock report that reads it and the SPEF views carry the
fitted via values. A probe that sourced ``setRC.tcl`` on the final database
before extracting it read sign-off's figures:

.. code-block:: text

   V2 resistance after setRC.tcl: 17.2
   fixA slow setup: worst path 12.1 ps
   fixA fast hold: worst path 0.8 ps

Commit 7a59084 puts the platform's values back at the end of
``flow/global_route.tcl``, before the database is written. No build has it
yet.

Class 5, third attempt: the pin-dense masters left out (dev3)
-------------------------------------------------------------

The development build dev3 ran the flow of 750888b with ``AO221x*``,
``AO222x2*``, ``OA222x2*`` and ``AO32x*`` added to ``DONT_USE_CELLS``, on
three threads beside the clean run. With the computed outline the die grew
(cells 7,434.2 against 7,265.5 um2), and the power grid failed its
connectivity check on an east-edge M8 stub, so the trial fixed the outline
at 178.200 x 142.560 um (utilization 50.7%).

.. code-block:: text

   Repaired global route slow setup: worst 13.1 ps, total 0.0 ps
   Repaired global route fast hold: worst 10.0 ps, total 0.0 ps
   [INFO RSZ-0032] Inserted 222 hold buffers.

Global route had no overflow, but the setup repair stopped at +13.1 ps
against the clean run's +30.2 ps, on the lane output lists
(``g_lane[0].u_lane/out_list[174]``), the logic that the AO and OA cells
had served; 64,338 nets against 60,411. Its iteration 0 is given below.

Its detailed routing with ``-droute_end_iter 0`` (iteration 0 only), four
threads beside the clean run's sign-off, took 1 h 14 min and left 21,390
violations, against 26,239 in the clean run's iteration 0: 18% fewer, near
the 16% that the marker rates had predicted (detail_route_markers.rst).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21390.
   [INFO DRT-0267] cpu time = 04:28:29, elapsed time = 01:14:27, memory = 20349.06 (MB), peak = 20996.73 (MB)

So the masters cause what the map said, but leaving them out costs 2.3% of
cell area, a fixed outline at 50.7% utilization and 17 ps of setup at
global route, while the clean run converged without it in five iterations.
The change is not adopted. Class 5 stays open with three attempts on record
(cell padding, detail_route_markers.rst; the global-route layer
adjustments, routing_layers.rst; and this one), and the bound
``-droute_end_iter 10`` stays only to stop a run that does not converge.

The scan-enable split at global route (dev4)
--------------------------------------------

The first attempt at the slew miss splits, at placement, every net whose
loads are all SE pins into parts of at most 32 loads (f61d89b,
``flow/place.tcl``; doc/plan.rst, "Repair margins before routing"). The
development build dev4 ran the placement, clock tree and global route of
f61d89b, with the platform RC put back at the end of global route
(7a59084), on eight threads from the clean run's stitched database
(``3_2_scan_stitch.odb``):

.. code-block:: text

   Scan enable: 119 nets of more than 32 SE loads split into 253, at most 32 loads each
   [INFO RSZ-0032] Inserted 2466 hold buffers.
   Repaired clock tree slow setup: worst 13.6 ps, total 0.0 ps
   Global route slow setup: worst -42.5 ps, total -12972.4 ps
   [INFO RSZ-0032] Inserted 300 hold buffers.
   Repaired global route slow setup: worst 26.6 ps, total 0.0 ps
   Repaired global route fast hold: worst 10.0 ps, total 0.0 ps

.. list-table:: dev4 against the clean run at placement and global route
   :header-rows: 1

   * - figure
     - clean run of 750888b
     - dev4 (f61d89b)
   * - placement WNS, ideal clocks
     - +46.2 ps
     - +46.2 ps
   * - design area after placement
     - 13,207 um2
     - 13,237 um2
   * - hold buffers, tree and global route
     - 2,421 + 239
     - 2,466 + 300
   * - SS setup after global-route repair (margin 30 ps)
     - +30.2 ps
     - +26.6 ps
   * - FF hold after global-route repair (margin 10 ps)
     - +10.0 ps
     - +10.0 ps
   * - overflow
     - 0
     - 0
   * - nets whose loads are all SE pins, largest
     - 295 nets, up to 78 loads
     - 339 nets, up to 32 loads

Every net whose loads are all SE pins now has at most 32 of them. The split
leaves alone a net that also feeds a buffer of the scan-enable tree or an
ICG's SE pin, and 57 such nets keep 33 to 76 SE loads in dev4.
Global route stopped 3.4 ps
short of its setup margin, at ``g_lane[0].u_lane/s1_orig[65]``, a register
among those whose SE net was split; the 253 new buffers sit in the lane's
register rows. By the gap measured above (worst setup endpoints 12.8 ps
worse routed, at most 26.1 ps), timing is nearly met for routing, but not
with the full margin. dev4 was not routed, so whether the split clears the
routed slews is not shown; the nets that keep 32 loads on a BUFx3 are the
ones to watch.

Slew, estimate against routed
-----------------------------

``scripts/net_slew.tcl`` writes the SS slew at load pins, either the scan
flops' SE pins (``PINS=scan_enable``) or every load of each net with at least
8 loads (``PINS=fanout``), from global route's estimate with the stage's unit
RC or from a routed database and its SPEF. ``scripts/net_slew.py`` compares
the two net by net, on the nets that have the same loads in both. On the
clean run of 7b5017b, global route's database against the final database
with sign-off's SS extraction, every net of 8 loads or more:

.. code-block:: text

   net                          driver                 loads  estimate   routed  ratio
   net7454                      BUFx5_ASAP7_75t_SL        53     284.3    348.7   1.23
   u_motion_store/net5674       BUFx6f_ASAP7_75t_SL       45     236.3    327.8   1.39
   u_motion_store/net5675       BUFx6f_ASAP7_75t_SL       34     232.2    318.3   1.37
   u_temporal/net5568           BUFx10_ASAP7_75t_L        76     237.3    299.6   1.26
   g_lane[1].u_lane/_0383_      SDFHx1_ASAP7_75t_L         8     271.6    296.9   1.09
   u_motion_store/net5679       BUFx5_ASAP7_75t_L         44     212.0    288.2   1.36
   net7573                      BUFx10_ASAP7_75t_L        12     231.2    279.5   1.21
   loads 1 to 16: 492 nets, routed/estimate median 0.97, 95th percentile 1.09, largest 1.26
   loads 17 to 24: 229 nets, routed/estimate median 1.01, 95th percentile 1.16, largest 1.32
   loads 25 to 32: 257 nets, routed/estimate median 1.06, 95th percentile 1.25, largest 1.43
   loads 33 to 48: 296 nets, routed/estimate median 1.02, 95th percentile 1.27, largest 1.60
   loads 49 or more: 186 nets, routed/estimate median 1.10, 95th percentile 1.36, largest 1.63
   routed: worst 348.7 ps on net7454, 2 nets over 320 ps, largest estimate 284.3 ps

The routed figures of the two failing nets are sign-off's. Here the
estimate is the worst pin over both edges (284.3 ps on net7454), where the
path above gave one pin on one edge (251.2 ps). The estimate's error grows
with the load count. On nets of at most 24 loads, routed slew exceeded the
estimate by at most 48.3 ps, and by at most 1.21 times where the estimate
was 150 ps or more (net7573, 231 to 280 ps); above 24 loads, by up to 95.4
ps and 1.63 times. The scan-enable nets alone (``PINS=scan_enable``) give
the same picture, with a largest ratio of 1.42 on a net of 69 loads. A
margin that covered every net at global route would be 39%, four times the
stage's 10%.

Taken over dev4's global-route database with the same script, the worst
estimated scan-enable slew is 263.4 ps, on net7630 (BUFx2, 23 loads), a net
the split does not touch and which routed at 254.2 ps in the clean run.
Scaled by its own ratio where the clean run has the same net with the same
loads, and by the largest ratio (1.42) where it has not, the worst dev4 net
comes to 259.0 ps (net7544, 58 loads on a BUFx10, 204.8 ps estimated), 61 ps
under the limit. This is a prediction from one build's ratios, not a routed
figure; the next clean run decides it.

The split did not reach the second net. Global route of 953c420, whose
flow equals dev4's, gave ``u_motion_store/net5674`` and ``net5675`` the same
45 and 34 loads on BUFx6f drivers as in the 7b5017b build, estimated at
226.0 and 236.6 ps, against the 236.3 and 232.2 ps that routed to 327.8 and
318.3 ps there. The clean-clone ``make signoff`` of 953c420 was therefore
stopped in detailed routing, 30 minutes in.

Fanout bound and derived slew margin (dev5)
-------------------------------------------

The second attempt holds every net to 24 loads (``set_max_fanout 24``
before ``repair_design`` at placement and global route) and repairs slew at
global route with an 18% margin in place of 10% (doc/plan.rst, "Repair
margins before routing"). The scan-enable split is removed, since under
the fanout bound it has nothing left to split. The development build dev5
ran placement, the tree and global route of 378e7da, on three threads, from
the stitched database of 953c420, which is that of 7b5017b:

.. code-block:: text

   [INFO RSZ-0035] Found 776 fanout violations.
   [INFO RSZ-0038] Inserted 1368 buffers in 780 nets.
   [INFO RSZ-0032] Inserted 2553 hold buffers.
   Repaired clock tree slow setup: worst 11.9 ps, total 0.0 ps
   Global route slow setup: worst -171.4 ps, total -27861.4 ps
   [INFO RSZ-0034] Found 33 slew violations.
   [INFO RSZ-0035] Found 11 fanout violations.
   [INFO RSZ-0032] Inserted 300 hold buffers.
   Repaired global route slow setup: worst 20.8 ps, total 0.0 ps
   Repaired global route fast hold: worst 10.0 ps, total 0.0 ps

.. list-table:: dev5 against dev4 (and the killed clean run of 953c420, equal to dev4 through global route)
   :header-rows: 1

   * - figure
     - dev4 (f61d89b)
     - dev5 (378e7da)
   * - placement WNS, ideal clocks
     - +46.2 ps
     - +29.4 ps
   * - design area after placement
     - 13,237 um2
     - 13,307 um2
   * - hold buffers, tree and global route
     - 2,466 + 300
     - 2,553 + 300
   * - SS setup after the tree's repair
     - +13.6 ps
     - +11.9 ps
   * - SS setup after global-route repair (margin 30 ps)
     - +26.6 ps
     - +20.8 ps
   * - FF hold after global-route repair (margin 10 ps)
     - +10.0 ps
     - +10.0 ps
   * - overflow
     - 0
     - 0
   * - design area after global route
     - 13,762 um2
     - 13,849 um2
   * - largest load count of a net
     - 130 (``u_motion_store/net6523``, global route of 953c420)
     - 24
   * - worst estimated slew at global route
     - 265.6 ps (net7630, BUFx2, 24 loads)
     - 265.8 ps (net8874, BUFx2, 24 loads)

The bound cost 17 ps of setup at placement and 6 ps after global-route
repair, which stopped 9.2 ps short of its 30 ps margin. Setup is nearly met
for routing: on the 7b5017b build the worst 100 setup endpoints lost 12.8
ps once routed, and the ECO's threshold swaps stand behind it.

The worst estimated slews of dev5 are on the BUFx2 drivers that the
fanout repair put in, each with 24 loads. The five worst are 265.8, 258.3,
250.9, 250.9 and 247.3 ps, a little over the repair's 262.4 ps target for
the first, since hold buffers and legalization came after the slew repair.
With the largest ratio of the nets of up to 24 loads (1.21) the first comes
to 321.6 ps, and with the largest excess (48.3 ps) to 314.1 ps. A net of
the same kind in the 7b5017b build (net7630, BUFx2, 24 loads) routed 2%
under its estimate, since its slew is the driver's, not the wire's, and
the ECO can swap such a driver to SLVT. This is a prediction, and the clean
run of 378e7da decides it.

Own checks, end of the run
--------------------------

After sign-off, the step list ran the drop map and the project's own checks,
each with its bad input, and ended ``17 passed, 1 failed``, the failure
being sign-off's verdict. The run took 4 h 04 min 47 s of wall time
(``time``), and ``make signoff`` exited with an error, as it must on a
failed step.

- Passed on the final database: the drop map (10.5 mV VDD, 10.2 mV VSS),
  ``check-layout``, ``vt-share``, ``clock-report`` at SS, TT and FF,
  ``scan-sim`` (all sixteen chains shift, ``SCAN PASS``), ``four-state``
  (all seven control outputs known) and ``check-views``.
- Seen to fail on their bad inputs, as they must: ``check-layout-bad``,
  ``vt-share-bad``, ``clock-report-bad``, ``scan-sim-bad``,
  ``four-state-bad``, ``eco-guard-bad``, ``eco-summary-bad`` (the
  one-session ECO's stale summary) and ``check-views-bad`` (3 of 5 checks
  failing on the five planted faults).

After the run, in the same clone: ``make views`` (17 files, sums in the
release notes draft) and ``make liberty-arcs``, whose models agree with the
block within 1.4 ps on every arc at every corner in both modes (largest:
``core_clk`` to ``col_ready`` at 10 fF, 431.6 ps in the model against 433.0
ps in the block at SS), and ``signoff run --release -j 6 --out
build/signoff_release`` (38 min 36 s): ``SIGNOFF FAIL guttera_mrg (not signed
off): 28 passed; failed: electrical``, the same failure, with the record
check passing 22 of 22 against the plain run's figures.

What failed or went unchecked
-----------------------------

- Sign-off failed electrical on the scan-enable slew (above).
- The final stage's extraction uses the fitted via resistance (above).
- The first ``make views -j2`` call in the clone stopped after the SPEF
  views without building the Liberty and SDC views or reporting an error;
  a second call built them.
- The run shared the machine with dev3, the gap measurement and probes, so
  its stage times are not a clean measure.
- The ECO's hold swap made the launching register of a scan link slower;
  its setup paths were judged by the ECO's keep rule only.
