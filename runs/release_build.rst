The release build: clean run of d45fe39
=======================================

This is the clean-clone ``make signoff`` whose sign-off release 1.0 rests
on; the views of release 1.0 come from its rebuild (last section), whose
sign-off figures are the same. It is the first clean run of the slew fix (every net held to 24 loads, an 18% slew
margin at global route) and of the platform RC put back at the end of global
route. Sign-off passed.

The run
-------

``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` ran in a fresh clone of
378e7da with an empty build folder and an empty environment (``env -i`` with
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and a new ``HOME``).
Once the ECO had ended, and while the final stage ran, the clone was
fast-forwarded to d45fe39. The two commits between change only runs/ and
``signoff/pending`` (emptied after the ECO's figures below), so no input of
any flow stage differs, the build is that of d45fe39, and the sign-off step
and the own checks ran at d45fe39. Beside it ran the development build dev5
(closure.rst) on three threads until global route, two slew probes, the views,
``make liberty-arcs`` and, during the own checks, the release sign-off, so the
sign-off time is that of a shared machine.

.. list-table:: Stage times, twelve threads
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 156
   * - floorplan, power grid, scan flop swap
     - 79
   * - global placement
     - 448
   * - chain stitching and detailed placement
     - 98
   * - clock tree with its repair
     - 700
   * - global route with its repair
     - 1,309
   * - detailed route with fill
     - 4,886
   * - ECO (choice, hold step, apply)
     - 505
   * - final stage
     - 282
   * - sign-off (``signoff run -j 8 --record``)
     - 2,722

.. list-table:: Worst slack (ps) along the flow
   :header-rows: 1

   * - point
     - SS setup
     - FF hold
     - source
   * - placement, ideal clocks
     - +29.4
     -
     - ``3_3_place.log``
   * - after the tree's repair (2,553 hold buffers)
     - +11.9
     - +6.9
     - ``4_cts.log``
   * - after global-route repair (300 hold buffers, no overflow)
     - +20.8
     - +10.0
     - ``5_1_global_route.log``
   * - routed, before the ECO
     - -4.8 (one endpoint)
     - -5.9 (one endpoint)
     - ``5_3_eco.log``
   * - after the ECO (19 setup swaps, 1 hold swap)
     - +10.6
     - +0.3
     - ``5_3_eco_hold.log``
   * - final stage
     - +10.6
     - +0.3
     - ``6_final.log``
   * - sign-off, func and shift
     - +10.59
     - +0.33
     - ``report.json``

Detailed routing converged in six iterations: 19,497 violations after
iteration 0, then 4,329, 3,771, 160, 6 and 0, in 1 h 21 min. The ECO's slew
step found no pin over the limit and swapped nothing. Its hold step swapped
``u_config/core_in_reset`` back to RVT, the register whose scan link missed
hold in the 7b5017b build too. The final stage now reads the ECO session's
figures to the 0.1 ps:

.. code-block:: text

   ECO session against final, slow setup: 10.6 against 10.6 ps
   ECO session against final, fast hold: 0.3 against 0.3 ps

Sign-off
--------

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 306 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  drc          3 of 3 items passed, 1354 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  mutants      2 of 2 items passed, 1506 s
   PASS  clocks       16 of 16 items passed, 2710 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guttera_mrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures (``build/signoff/guttera_mrg/report.json``)
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +10.59 / +137.8 / +202.7 ps
   * - hold slack, func, SS / TT / FF
     - +16.78 / +10.57 / +0.33 ps
   * - setup slack, shift, SS
     - +5,071.0 ps
   * - clock skew, port register skew
     - 52.7 ps, 25.4 ps
   * - static drop, VDD (estimate)
     - 10.50 mV, 1.50%
   * - power at the workload's burst, TT (estimate)
     - 48.3 mW, 28.3 mW of it the macros'
   * - cell area, utilization
     - 8,768.8 um2, 56.0%
   * - wire length, vias
     - 569,370 um, 717,139
   * - drc markers judged in the 54 windows drawn
     - 0
   * - loop overhead beyond the list beats
     - 7 cycles

runs/signoff.csv is this run's record.

Slew, estimate against routed
-----------------------------

``scripts/net_slew.tcl`` with ``PINS=fanout`` on global route's database and
on the final database with the final stage's extraction, compared by
``scripts/net_slew.py``:

.. code-block:: text

   net                          driver                 loads  estimate   routed  ratio
   net7573                      BUFx10_ASAP7_75t_L        12     237.5    297.2   1.25
   u_crossbar/net8498           BUFx2_ASAP7_75t_L         24     227.7    264.1   1.16
   u_config/net9025             BUFx2_ASAP7_75t_L         24     223.2    253.0   1.13
   net8593                      BUFx2_ASAP7_75t_L         24     258.3    246.0   0.95
   u_line_store/_0486_          INVx2_ASAP7_75t_L         14     220.8    245.8   1.11
   loads 1 to 16: 574 nets, routed/estimate median 0.96, 95th percentile 1.11, largest 1.31
   loads 17 to 24: 1286 nets, routed/estimate median 0.98, 95th percentile 1.13, largest 1.34
   routed: worst 297.2 ps on net7573, 0 nets over 320 ps, largest estimate 265.8 ps

No net has more than 24 loads, and the worst routed slew is 297.2 ps, 22.8
ps under the limit. The net with the worst estimate (net8874, 265.8 ps, a
BUFx2 that the fanout repair put in) routed lower, as the 7b5017b build's
net7630 of the same kind had. The worst routed net, net7573, came out 1.25
times its estimate, above the 1.21 from which the margin was derived, and
still under the limit because its estimate was 25 ps under the margin's
262.4 ps. The margin rests on one build's ratios; this build adds a second
sample in which the largest ratio above an estimate of 150 ps is 1.25.

Closure by class
----------------

.. list-table::
   :header-rows: 1

   * - class
     - before (f9fd705)
     - clean run of 7b5017b
     - this run (d45fe39)
     - state
   * - 1 global route against extraction
     - +15.2 ps at global route, -24.6 ps routed
     - +30.2 ps, +12.1 ps routed
     - +20.8 ps, -4.8 ps routed on one endpoint, +10.59 ps after the ECO
     - closed for setup; the clock-net estimate still sets the spread
   * - 2 hold before routing
     - 5,384 hold buffers, routed hold misses
     - 2,660 buffers, one routed miss
     - 2,853 buffers, one routed miss (-5.9 ps), mended by one swap
     - closed
   * - 3 ECO timing
     - ECO session -971.9 ps against +5.4 ps
     - within 0.01 ps of sign-off; final stage 1.6 ps off
     - ECO session, final stage and sign-off agree to 0.1 ps
     - closed
   * - 4 clock tree constants
     - 75.9 ps spread at SS
     - 55.7 ps
     - 57.5 ps spread at SS (``make clock-report``)
     - closed
   * - 5 detailed routing
     - 26,621 after iteration 0, 1 h 36 min
     - 26,239, five iterations, 1 h 59 min
     - 19,497, six iterations, 1 h 21 min
     - converges under the bound of 10 iterations, which stays; the pin-access cause is not fixed
   * - 6 to 8 scan chain rule, SLVT count, layout picture
     - open
     - closed
     - SLVT 1.17% (711 of 60,791); picture redrawn from this run's DEF
     - closed
   * - slew at the far pins of large nets
     - none
     - 53 pins over 320 ps on two nets
     - none over; worst 297.2 ps
     - closed by the fanout bound and the 18% margin

The fanout bound cost setup before routing (+20.8 ps after global-route
repair against the 30 ps margin, where dev4 reached +26.6 ps), and routed
setup came out at -4.8 ps on one endpoint before the ECO. The ECO's swaps
closed it with 19 cells, so the setup margin after routing rests on the ECO
again, which class 1 set out to avoid. Hold at FF is +0.33 ps at sign-off,
met but thin, after one hold swap.

Own checks, end of the run
--------------------------

After sign-off, the step list ran the drop map and the project's own checks,
each with its bad input, and ended ``18 passed, 0 failed``. ``make signoff``
took 211 min 2 s of wall time (``time``).

- Passed on the final database: the drop map (VDD 10.50 mV, VSS 10.46 mV),
  ``check-layout`` (utilization 50.0%, 15 ``core_clk`` chains of 666 to 667
  flops and the ``hclk`` chain of 631), ``vt-share`` (1.17%),
  ``clock-report`` at SS, TT and FF (``core_clk`` spread 57.5, 55.0 and 55.6
  ps, insertion 398.3, 301.1 and 247.9 ps), ``scan-sim`` (all sixteen chains
  shift, ``SCAN PASS``), ``four-state`` (all seven control outputs known) and
  ``check-views``.
- Seen to fail on their bad inputs, as they must: ``check-layout-bad``,
  ``vt-share-bad``, ``clock-report-bad``, ``scan-sim-bad``,
  ``four-state-bad``, ``eco-guard-bad``, ``eco-summary-bad`` and
  ``check-views-bad``.

After sign-off, in the same clone: ``make views`` (17 files, sums in the
release notes) and ``make liberty-arcs``, whose models agree with the block
within 1.6 ps on every arc at every corner in both modes (largest:
``core_clk`` to ``list_valid`` at 3 fF, 455.4 ps in the model against 457.0
ps in the block at SS). The SPEF views equal sign-off's SS extraction in
every value; only the divider character and the escaping of names in the
name map differ.

Release sign-off
----------------

``signoff run signoff/guttera_mrg.toml --release -j 6 --out
build/signoff_release`` on the same build, in the same clone at d45fe39,
34 min 22 s beside the own checks:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS guttera_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed its 22 items against the 20 figures that the plain
run had just written to runs/signoff.csv; the check holds the main figures
within 2% of that file.

What failed or went unchecked
-----------------------------

- Setup after routing needed the ECO's 19 threshold swaps, and FF hold ends
  at +0.33 ps.
- The slew margin and the fanout bound come from the ratios of one build;
  this build's largest ratio on a net of 150 ps or more estimate (1.25) is
  above the one the margin was derived from (1.21).
- The run shared the machine with the development build dev5, probes, the
  views and the release sign-off, so its sign-off time is not a clean
  measure.

Rebuild of 6e5682f
------------------

The build folder of the run above was lost with its machine, and with it
the views. ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` ran again in a
fresh clone of 6e5682f (the commits since d45fe39 change only the README,
doc/ and runs/) with an empty build folder and an empty environment, on the
replaced machine, with nothing else running but one CI dry run during
synthesis and placement. It took 98 min 31 s of wall time (``time``).

.. list-table:: Stage times of the rebuild, twelve threads
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 76
   * - floorplan, power grid, scan flop swap
     - 38
   * - global placement
     - 206
   * - chain stitching and detailed placement
     - 57
   * - clock tree with its repair
     - 363
   * - global route with its repair
     - 664
   * - detailed route with fill
     - 2,335
   * - ECO (choice, hold step, apply)
     - 296
   * - final stage
     - 156
   * - sign-off (``signoff run -j 8 --record``)
     - 827

Global-route repair gave the same figures as the run above (+20.8 ps SS
setup, +10.0 ps FF hold, 300 hold buffers). Detailed routing reported
25,438 violations after iteration 0, then 4,869, 4,080, 166, 6 and 0, where
the run above had 19,497, 4,329, 3,771, 160, 6 and 0, so the two routings
are not the same byte for byte. The ECO swapped the same counts (19 cells
for setup, then one to RVT for hold), and the final stage read:

.. code-block:: text

   ECO session against final, slow setup: 10.6 against 10.6 ps
   ECO session against final, fast hold: 0.3 against 0.3 ps

Sign-off ended ``SIGNOFF PASS guttera_mrg: 27 passed``, with ``lock`` not
applicable, because the clone had no lock beside it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 20 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    7 of 7 items passed, 29 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  crossings    5 of 5 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  parasitics   3 of 3 items passed, 122 s
   PASS  electrical   13 of 13 items passed, 122 s
   PASS  corners      11 of 11 items passed, 123 s
   PASS  slack        36 of 36 items passed, 123 s
   PASS  lvs          7 of 7 items passed, 136 s
   PASS  bench        16 of 16 items passed, 323 s
   PASS  coverage     3 of 3 items passed, 336 s
   PASS  macros       15 of 15 items passed, 344 s
   PASS  rtl          7 of 7 items passed, 382 s
   PASS  power        4 of 4 items passed, 496 s
   PASS  routing      5 of 5 items passed, 569 s
   PASS  gatesim      24 of 24 items passed, 612 s
   PASS  drc          3 of 3 items passed, 617 s
   PASS  ir           2 of 2 items passed, 623 s
   PASS  mutants      2 of 2 items passed, 696 s
   PASS  clocks       16 of 16 items passed, 820 s
   PASS  constrained  19 of 19 items passed, 820 s
   PASS  exceptions   3 of 3 items passed, 820 s
   PASS  sdc          21 of 21 items passed, 821 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guttera_mrg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock line, left out above, said that no lock was found beside the
clone. The 20 figures that sign-off
wrote to runs/signoff.csv are those of the run above, digit for digit
(setup 0.010585 ns, hold 0.000331 ns, wire 5.6937e+05 um, power 48.295 mW),
so the file did not change. The project's own checks ended ``18 passed, 0
failed``.

The synthesized netlist's sum differs from the run above's
(2c98e740... against 1b7a8059...), because its source attributes carry the
clone's folder. With the folder's name put back, its sum is the run
above's.

With the lock placed beside the clone, ``signoff run
signoff/guttera_mrg.toml --release -j 6 --out build/signoff_release`` took
15 min 49 s:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS guttera_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make views -j2 NUM_CORES=2`` then completed the 17 views in one call of
4 min 15 s (the abstract and the bump map had been built by ``make
check-views`` within ``make signoff``), and ``make liberty-arcs NUM_CORES=2`` held every model within
1.6 ps of the block, the same largest difference as before. The views'
sums are in the release notes. Drawn from the rebuild's final DEF,
``scripts/layout_picture.py`` wrote doc/images/routed.png byte for byte as
drawn from the release build's DEF, since it draws the placement and not the
routing.
