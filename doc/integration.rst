Guttera-MRG integration notes
=============================

Guttera-MRG is handed to the chip as a routed hard macro of 178.200 x 142.560
um in ASAP7. It has two clocks (``clk`` for the core, ``hclk`` at 2.0 ns for
the AHB-Lite register port), 1,701 signal pins on the east, west and north
edges, 13 SRAM macros inside, and its own power mesh on M8 and M9, fed by
twelve flip-chip bumps that land on pads of M9 straps inside the outline.
These notes are for the engineers who place, feed, clock and time it at the
chip level.

This edition covers release 1.2, a faster grade of the block. The unchanged
RTL is built with ``core_clk`` at 870 ps (1.149 GHz at SS), against 943 ps in
release 1.1, and the same final database is also signed off at 943 ps. The
outline, pins, bumps, macro placement, obstructions and port budgets in
picoseconds are release 1.1's. The release 1.2 build's abstract equals
release 1.1's in outline, pins and obstructions (``make compare-abstract``).

The figures in these notes come from the release 1.2 build, which is the
grade's fifth build. It is a clean clone of commit 381219f, built from
synthesis to the final database with ``make signoff NUM_CORES=12
SIGNOFF_RECORD=1`` (run record "Speed grade at 870 ps", section "Fifth build:
input buffers at their pins, clock leaves beside their sinks"). Its sign-off
steps ran first at ae813ab and then again at 2168b8e, on the same final
database with every stage up to date. The sign-off verdicts and the 870 ps
sign-off figures are those of the second run, at 2168b8e. The 943 ps
sign-off figures, the views, the project's own checks and the clock report
are those of the first run. The 943 ps sign-off of the second run read the
same set-up, hold, power and drop figures as the first. For this edition we
read the steps logs of both runs, the reports of both sign-offs of the
second run, the report of the 943 ps sign-off of the first run, the views,
the stage and check logs, the clock reports and the scan chain report. ``make
liberty-arcs`` is not a step of ``make signoff`` and was not run on the
fifth build. Its figures below are those of the grade's third build (stages
from global route on at a8aec6a, earlier stages at cdef21b, sign-off steps
at bc8702b), measured on that build's views, and the text says so wherever
they appear. Where a figure was measured on release 1.0's build and not
again, the text says so too.

The 870 ps sign-off of the second run passed (``SIGNOFF PASS
guttera_mrg_1g15``, 28 checks passed). It met timing with +12.14 ps of
set-up at SS in ``func`` (+5,158 ps in ``shift``) and +6.41 ps of hold at
FF in both modes. Its worst slew was 285 ps against 320 ps, and its worst
clock slew 25.8 ps at TT against 60 ps.

The 943 ps sign-off of the same database passed in the second run too
(``SIGNOFF PASS guttera_mrg``, 28 checks passed), with +85.14 ps of set-up
at SS and +6.41 ps of hold at FF. Sign-off of both configurations therefore
passed on this build. In the first run both had failed only on the stale
pending rows of ``electrical`` and ``clocks``, which were removed at
2168b8e. The project's clock report passed at all three corners in both
runs. Both runs failed ``make gates``, the project's own check of the stage
targets, on global route's set-up (Known limits), so release 1.2 is not
yet declared and release 1.1 remains the released part.

The views of the release 1.2 build are written for the 870 ps grade. Their
SDC views set ``core_clk`` at 870 ps, and the Liberty models were written
from those SDC views.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die (the LEF's size)
     - 178.200 x 142.560 um, 25,404.2 um2, origin at the lower-left corner
   * - core
     - 176.040 x 140.400 um, 1.080 um inside the die on every side
   * - orientation
     - R0 only. The LEF declares no symmetry.
   * - place
     - the origin 25 um west and 25 um south of a VDD bump of the chip's
       50 um grid

The block must not be mirrored or rotated. The pads would then leave the
chip's bump grid, and the pin edges would face other neighbours than planned.

Pins
----

Every signal pin is a rectangle 0.200 um deep from the die edge, 0.024 um wide
on M4 and M5 and 0.032 um on M6, centred on a track of its layer. Neighbouring
pins on one layer stand at least two tracks apart: 0.096 um on M4 and M5 and
0.128 um on M6. No pin is on the south edge. Spans are pin centres in um. The counts are
those of the release 1.2 build's ``make check-views``, and the spans were
measured on release 1.0's build and are unchanged, since the abstract equals
release 1.1's.

.. list-table:: Pins of the final DEF, as ``make check-views`` counts them
   :header-rows: 1

   * - edge
     - layers
     - pins
     - span
     - signals
   * - east
     - M4, M6
     - 960
     - y 2.220 to 140.460
     - ``list_data`` in lane order with lane 0 to the north
   * - east
     - M6
     - 3
     - y 94.096 to 94.480
     - ``list_ready``, ``list_last``, ``list_valid``, in the middle of the
       list bus
   * - east
     - M4
     - 536
     - y 36.108 to 113.964
     - ``wb_*`` and ``cmd_*``, over the rows of motion banks
   * - west
     - M4 (56), M6 (22)
     - 78
     - y 67.856 to 75.536
     - ``col_*``, beside the collocated window
   * - north
     - M5
     - 122
     - x 24.012 to 38.604
     - ``hclk``, ``hresetn``, the other AHB-Lite pins, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
   * - north
     - M5
     - 2
     - x 88.620 and 89.100
     - ``clk``, ``rst_n``

The east edge holds 1,499 pins in all, 849 on M4 and 650 on M6.

Obstructions and the monitor keep-out
-------------------------------------

Inside the block, signals use M2 to M7, and M8 and M9 carry only the power
mesh. The abstract therefore obstructs M1 to M7 over the whole outline but
the monitor keep-out, M8 over the whole outline, and M9 everywhere except on
the 75 boxes of the supply pins. The chip routes nothing over the block.

The north-west corner, x 0 to 20 um and y 122.560 to 142.560 um, is kept out
for the core's process and voltage monitor. Inside the block it holds a hard
placement blockage and routing blockages on M1 to M7, and no cell, no M1 to
M7 shape and no via (``make check-layout`` on the final database of the
release 1.2 build). The
abstract leaves it open on M1 to M7, so the monitor can be placed there and
wired on those layers across the north or west edge. Only the monitor and
its own wiring belong there: the chip must not route other nets through the
corner. The block's mesh crosses the keep-out on M8 and M9 with no via down
into it, and the M9 pad of bump C1 reaches 3.25 um into it (x 16.75 to
20.00 um), so the abstract obstructs it on M8, and on M9 everywhere but that
pad. Nothing in the keep-out can take supply or a route from the block's M8
and M9.

``make check-views`` takes the keep-out from the blockages of the final DEF
and fails unless the abstract leaves it open on each of M1 to M7, covers it
on M8, and covers it on M9 but for the supply pin boxes. Release 1.0's
abstract, which obstructed M1 to M7 there too, is one of the faults that
``make check-views-bad`` plants.

Bumps and power feed
--------------------

Bumps sit on a 50 um grid offset 25 um from the origin, VDD and VSS in a
checkerboard with VDD at A1. Rows are lettered from the south and columns
numbered from the west. Each pad is a window of 1.5 um M9 straps of its own
rail on a 2.5 um pitch, seven to a pad. The three pads at x = 175 um keep only
the four straps that fit inside the die, so they are 9.0 um wide and no longer
centred on their bumps. The table is ``guttera_mrg_bumps.txt`` of the views.

.. list-table:: Bump map (um)
   :header-rows: 1

   * - bump
     - net
     - centre
     - pad, lower-left to upper-right
     - pad size
   * - A1
     - VDD
     - 25, 25
     - 16.75, 16.75 to 33.25, 33.25
     - 16.5 x 16.5
   * - A2
     - VSS
     - 75, 25
     - 66.75, 16.75 to 83.25, 33.25
     - 16.5 x 16.5
   * - A3
     - VDD
     - 125, 25
     - 116.75, 16.75 to 133.25, 33.25
     - 16.5 x 16.5
   * - A4
     - VSS
     - 175, 25
     - 166.75, 16.75 to 175.75, 33.25
     - 9.0 x 16.5
   * - B1
     - VSS
     - 25, 75
     - 16.75, 66.75 to 33.25, 83.25
     - 16.5 x 16.5
   * - B2
     - VDD
     - 75, 75
     - 66.75, 66.75 to 83.25, 83.25
     - 16.5 x 16.5
   * - B3
     - VSS
     - 125, 75
     - 116.75, 66.75 to 133.25, 83.25
     - 16.5 x 16.5
   * - B4
     - VDD
     - 175, 75
     - 166.75, 66.75 to 175.75, 83.25
     - 9.0 x 16.5
   * - C1
     - VDD
     - 25, 125
     - 16.75, 116.75 to 33.25, 133.25
     - 16.5 x 16.5
   * - C2
     - VSS
     - 75, 125
     - 66.75, 116.75 to 83.25, 133.25
     - 16.5 x 16.5
   * - C3
     - VDD
     - 125, 125
     - 116.75, 116.75 to 133.25, 133.25
     - 16.5 x 16.5
   * - C4
     - VSS
     - 175, 125
     - 166.75, 116.75 to 175.75, 133.25
     - 9.0 x 16.5

Every pad is on M9. The LEF gives VDD 39 pin boxes and VSS 36, one on each
strap of a pad. Sign-off feeds each rail at nine points on the strap centres
of each of its own pads (x offsets of -5, 0 and +5 um and y offsets of -6, 0
and +6 um from the bump, fewer where a pad is cut), at 0.70 V, and holds those
points at the supply. Drop ahead of the pads, in the bumps, the package and
the chip, is not in these figures.

At the workload's burst, with the lanes issuing every cycle, the 870 ps
sign-off of the release 1.2 build (second run of the steps, at 2168b8e)
read 52.65 mW at TT, as did the first run. Of it, 30.64 mW is the macros'
power, which sign-off takes as 943/870 times their specified figures for
the shorter period. The limit is 3% of static drop per rail at
1.25 times that power, which sign-off checks as 2.4% at the burst. Static
drop is linear in current, so the 1.25 times figures are the burst's drop
scaled.

.. list-table:: Static drop from the 870 ps sign-off's ir, release 1.2
   build, first run of the steps, an estimate (macro power scaled from the
   specified figures, macro views typical only)
   :header-rows: 1

   * - rail
     - at the burst
     - at 1.25 times the burst
     - share of the 3%
     - worst place (um)
   * - VDD
     - 11.56 mV, 1.65%
     - 14.46 mV, 2.07%
     - 69%
     - 104.706, 61.290, ``clkbuf_sram_leaf_9``
   * - VSS
     - 11.17 mV, 1.60%
     - 13.96 mV, 1.99%
     - 66%
     - 104.706, 111.780, ``clkbuf_sram_leaf_5``

Both worst places are SRAM clock leaf buffers beside the westernmost motion
banks, one in each row of banks. The drop map of the views
(``guttera_mrg_drop_map.png``) shows both rails with the pads outlined.

The 943 ps sign-off of the same database (first run of the steps) read
48.60 mW at the burst, 28.26 mW of it the macros' specified power, and a
drop of 10.67 mV (1.52%) on VDD and 10.3 mV (1.47%) on VSS at the same two
places. These are estimates for the same reasons.

Clocks
------

``core_clk`` enters at ``clk`` and ``hclk`` at ``hclk``. In ``func``,
``core_clk`` runs at 870 ps in this grade (943 ps in release 1.1 and in the
943 ps sign-off of the same database) and ``hclk`` at 2.0 ns. Both trees are
BUFx12 trees built inside the block, with the SRAM clock pins hung on the
register tree. Set-up uncertainty is 25 ps and hold uncertainty 10 ps in both
modes. In ``shift`` both clocks run at 10 ns.

The port budgets count from the clock edge at the mean arrival over the
block's registers. So that they hold at the chip level, a neighbour's
registers must see the clock edge when the block's registers see it on
average. The chip's tree must therefore reach the block's ``clk`` pin earlier
than the neighbours' registers by the block's mean latency from its pin,
and likewise for ``hclk``. That latency was measured on the grade's third
build (296.1 ps at SS, 182.1 ps at FF) and not on this build. The registers on
port paths lie within the port skew below of that mean.

.. list-table:: Clock latency and port skew (ps). The sign-off columns are
   the release 1.2 build's, and the column from the pin is the third
   build's. The figures are the same in ``func`` and ``shift`` except where
   two are given.
   :header-rows: 1

   * - clock, corner
     - mean register arrival, sign-off
     - port register skew, sign-off, func / shift
     - from the pin, earliest, mean, latest
   * - ``core_clk``, SS
     - 347.8
     - 28.8
     - 211.4, 296.1, 327.3
   * - ``core_clk``, TT
     - 252.4
     - 25.0
     - 159.7, 223.6, 258.8
   * - ``core_clk``, FF
     - 198.9
     - 23.2 / 24.0
     - 130.1, 182.1, 220.6
   * - ``hclk``, SS
     - 196.8
     - 9.9
     - 143.6, 161.0, 167.8
   * - ``hclk``, TT
     - 141.9
     - 7.4
     - 107.6, 120.2, 126.1
   * - ``hclk``, FF
     - 111.0
     - 5.9
     - 87.2, 97.0, 102.6

The sign-off columns are those of the 870 ps sign-off in the second run of the
steps, at 2168b8e. The 943 ps sign-off of the same database, in the first run,
read the same arrivals and skews. Sign-off times the clock ports through the
SDC's BUFx2 driving cell and takes the midpoint of the early and late derates.
On the third build, where both were measured, its mean arrival was about 54 ps
later at SS than the block's own latency from the pin. The port skew limit is
5% of the period. For ``core_clk`` in ``func`` that is 43.5 ps at 870 ps
(47.15 ps in the 943 ps sign-off), for ``hclk`` 100 ps, and in ``shift``
500 ps. No port register was over its limit. The figures from the pin come from
``make liberty-arcs`` on the third build's views (the grade's third build),
with no driving cell, derate or uncertainty, and were not measured on this
build. Earliest and latest include the SRAM clock pins, and the mean counts
the 10,004 ``core_clk`` and 631 ``hclk`` registers.

The project's clock report (``make clock-report`` in the first run of the
steps on the release 1.2 build) puts the 22 ``core_clk`` SRAM clock pins
70.5 to 33.9 ps before the mean register arrival at SS, 54.2 to 24.6 ps
before it at TT and 44.9 to 19.7 ps before it at FF, all within the
report's own bound of 80 ps. It reads a global skew of the ``core_clk``
registers of 64.7 ps at SS, 61.1 ps at TT and 59.3 ps at FF, and an
insertion delay of at most 405.1 ps at SS, against its limits of 100 ps and
500 ps, and it passed at all three corners. The report measures with its
own settings, so its arrivals are not those of the table. The SRAM
clock pins' load comes from the typical-only macro views, so these offsets
are estimates.

The Liberty models carry the earliest and the latest arrival of each clock as
its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. On the third
build's views they agreed with the block to 0.1 ps, and that agreement was
not measured on this build. They do not carry the mean or the skew. Every
clock-to-output, setup and hold arc of a model counts from the edge at its
clock pin, so the block's latency is inside those arcs, and a top that times
the block through its models needs no latency of its own for it.

Port budgets
------------

The block was closed to these budgets in ``func`` at 870 ps. Delays count
from the clock edge at the block's mean register arrival (the reference
register that the SDC view names). The budgets are release 1.1's in
picoseconds and did not scale with the period. The neighbours keep the same
time as before, and the block's own share of each ``core_clk`` port path is
73 ps shorter. Only the scan budgets of chains 0 to 14, at 40% of the period,
and the reset bound, at one period, follow the period. Sign-off met the
budgets everywhere, at 870 ps and at 943 ps.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
     - load, driver
   * - east, mode-decision engine
     - ``cmd_*``, ``wb_*``, ``list_*``
     - ``core_clk``
     - 377 / 0
     - 424 / 0
     - 3 fF, BUFx2 RVT
   * - west, collocated fill from the motion DMA
     - ``col_*``
     - ``core_clk``
     - 519 / 0
     - 519 / 0
     - 10 fF, BUFx2 RVT
   * - north, AHB-Lite
     - ``h*``, ``hresetn``
     - ``hclk``
     - 1,000 / 0
     - 1,000 / 0
     - 5 fF, BUFx2 RVT
   * - scan, chains 0 to 14
     - ``scan_in[0:14]``, ``scan_out[0:14]``
     - ``core_clk``
     - 348 / 0 (40%)
     - 348 / 0 (40%)
     - 5 fF, BUFx2 RVT
   * - scan, chain 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``hclk``
     - 800 / 0 (40%)
     - 800 / 0 (40%)
     - 5 fF, BUFx2 RVT
   * - core reset
     - ``rst_n``
     - ``core_clk``
     - at most 870 ps to the synchronizer (943 ps in the 943 ps sign-off),
       ignoring clock latency, no hold check
     -
     - BUFx2 RVT
   * - test controls
     - ``scan_en``, ``test_mode``
     -
     - held at 0
     -
     - BUFx2 RVT

In ``shift`` every port has 40% of the 10 ns period on each side against its
own clock, ``scan_en`` and ``test_mode`` are held at 1, and ``rst_n`` is timed
as a synchronous input.

What the neighbours must meet:

- The mode-decision engine must bring each east input to its pin at most
  377 ps after the shared clock edge, and change it no earlier than that edge.
  It keeps 424 ps of the cycle after each east output for its wire and
  set-up. Of an 870 ps period these are 43% and 49%, against 40% and 45% of
  943 ps.
- The motion DMA has 519 ps for each west input, and 519 ps of the cycle
  after ``col_ready``, which is 60% of an 870 ps period against 55% of
  943 ps.
- The AHB-Lite manager has 1,000 ps of the 2,000 ps ``hclk`` period on each
  side.
- No neighbour may need hold time after the shared edge on a block output.
  In the 870 ps sign-off (second run of the steps) the output hold slack at
  FF was at least 40.3 ps in ``func`` (``list_data[726]``) and 41.3 ps in
  ``shift`` (``col_ready``). The least output set-up slack at SS in
  ``func`` was 145.7 ps (``list_data[344]``), and 218.7 ps in the 943 ps
  sign-off (first run).

Resets
------

The resets act on clock edges only, since no flip-flop has an asynchronous
reset, so each clock must run while its reset is low. The interface document
(Guttera-MRG interface, section Reset) defines each reset on its own and sets
no order between them. The
bench's reset run applies each alone, the core reset with a commit open and
with a region's last beat held, and an access in the first cycle after each.
At power-up both resets are applied, and after their release software writes
every shadow register and commits before the first slice-start command.

.. list-table::
   :header-rows: 1

   * - reset
     - asserted
     - released
     - first cycle after
   * - ``rst_n``, core, active low
     - asynchronously. With k the first ``clk`` edge that sees it low,
       ``cmd_ready``, ``wb_ready``, ``col_ready``, ``list_valid`` and
       ``list_last`` are low after edge k+2 and the core is in reset at edge
       k+3
     - through a two-stage synchronizer. With m the first edge that sees it
       high, the ports may rise after edge m+2 and the core leaves reset at
       edge m+3
     - a transfer at edge m+3 is served. The mode-decision engine and the DMA
       start again as after power-up, with a slice-start command
   * - ``hresetn``, fabric, active low
     - AHB transfers are ignored with ``hreadyout`` high, and the commit
       request and sticky status bits are cleared. The shadow registers keep
       their values
     - on an ``hclk`` edge, since it is timed as an AHB input
     - a transfer in the first ``hclk`` cycle after release is served

- A commit request that is open when ``rst_n`` falls stays open and is served
  after the core reset, and STATUS.CORE_RESET is set.
- If ``hresetn`` cuts a commit before the acknowledge has risen, the core
  finishes its computation without acknowledging, and the next request is
  served from a new copy.
- ``test_mode`` high bypasses the core reset synchronizer, so ``rst_n`` then
  acts on the next edge.
- On the final netlist all seven control outputs are 0 or 1 after both resets
  with idle inputs (``make four-state`` on the release 1.2 build, ``rst_n``
  held for 16 ``clk`` cycles and ``hresetn`` for 8 ``hclk`` cycles).

Test
----

Every flip-flop is a scan flop (10,635 SDFH cells), in 16 chains that never
mix clocks.

.. list-table:: Chains of the final database of the release 1.2 build, from
   ``scan_in[i]`` to ``scan_out[i]``
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk``
     - 666
     - true
   * - 1
     - ``clk``
     - 668
     - true
   * - 2
     - ``clk``
     - 666
     - true
   * - 3 to 14
     - ``clk``
     - 667
     - inverted
   * - 15
     - ``hclk``
     - 631
     - inverted

- Shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns
  (100 MHz). No faster shift rate is timed.
- Capture runs with ``scan_en`` at 0. No capture mode is timed apart from
  ``func``, which holds ``test_mode`` at 0.
- Clock gates are ICGx1 cells whose SE pin is driven by ``scan_en``. They pass
  the clock through the whole shift, and in capture they follow their own
  enables, so the enables are tested.
- No chain ends on the first stage of a synchronizer.
- All sixteen chains shift a pattern through the final netlist, with the
  lengths and polarities above (the scan shift simulation of ``make
  scan-sim``, run on this database by ``make signoff`` in the release 1.2
  build). The lengths and polarities of chains 1 and 2 differ from release
  1.1's, so a test program must take them from this table.
- The chains are balanced within 0.3% among the ``clk`` chains, and 5.5%
  over all sixteen, against the plan's 5% (open items). The layout check of
  the release 1.2 build, which holds each clock's chains within 5%, passed.

Register commit across the clocks
---------------------------------

The register set is written on ``hclk`` and used on ``clk``. Software sees
this as a commit:

- Write every shadow register before the first commit, since they are not
  reset.
- Write COMMIT[0] = 1, then wait until STATUS.COMMIT_OPEN reads 0. While it is
  high, a shadow or COMMIT write gets ERROR and changes nothing. A write
  directly behind the COMMIT write counts as one made while it is open.
- Commit the set of a slice only after the command that starts the previous
  slice has been accepted, because ``next`` holds one set.
- After a core reset, write 1 to STATUS.CORE_RESET and commit again before the
  next slice-start command.

For the chip's crossing checks, every port of the block belongs to one clock:
``clk`` for ``cmd_*``, ``wb_*``, ``list_*``, ``col_*`` and chains 0 to 14,
``hclk`` for the AHB-Lite pins, ``hresetn`` and chain 15. ``rst_n`` may be
asynchronous, and ``scan_en`` and ``test_mode`` are static in functional
operation. The crossings are all inside the block:

.. list-table::
   :header-rows: 1

   * - crossing
     - from
     - scheme
   * - commit request, acknowledge, core reset state, write-back error
     - ``u_regs.commit_req``, ``u_config.commit_ack``,
       ``u_config.core_in_reset``, ``u_sequencer.wb_error``
     - level signals through two-stage synchronizers
   * - shadow registers into the core's ``next`` set
     - ``u_regs.picture_q``, ``u_regs.slice_q``, ``u_regs.poc_q``,
       ``u_regs.g_table[*].word_q``
     - qualified: read only between the synchronized request and the
       acknowledge, while the fabric holds them still
   * - core reset
     - ``rst_n``
     - asynchronous assertion, released through ``u_reset_sync``

Each path between the clocks is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (870 ps in the SDC views, 943 ps
in the 943 ps sign-off) and has no hold check. On the release 1.2 build the
crossings check of the 870 ps sign-off (second run of the steps) and of the
943 ps sign-off (first run) each found 1 reset, 4 synchronizer and 2,382
qualified crossings in ``func`` and none unlisted. The Liberty models have no arc
between ``clk`` and ``hclk``, so a check that sees the block through them
sees no crossing. A flat check through the netlist meets these crossings and
needs the table above.

Hand-off views
--------------

``make views`` writes every view into ``views`` of the build folder, from the
final database and committed files. Nothing built is committed. In the
release 1.2 build (first run of the steps) the six Liberty sessions took 50 to
52 s and the two SDC sessions 60 and 70 s, run side by side. The views are
those of the 870 ps grade, and no separate views were written for the 943 ps
sign-off.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - built by
     - checked by
   * - GDS
     - ``guttera_mrg.gds``
     - the final stage: the routed DEF with filler and decap cells, merged
       with the kit's cell GDS by KLayout with the platform's layer map, and
       copied
     - sign-off's drc, which found no wire, via or pin of the database
       missing from it and no cell differing, and ran the deck on 54 of the
       die's 270 windows. ``make gds-readback``: one top cell, the die as its
       extent, the three SRAM cells empty, every other cell drawn, and as
       many instances of each cell as the final DEF places
   * - LEF abstract
     - ``guttera_mrg.lef``
     - ``write_abstract_lef``, with its obstructions replaced as described
       above
     - ``make check-views``: outline, every signal pin's side, layer and box,
       the supply pins, the obstructions and the open monitor keep-out
       against the final DEF. ``make compare-abstract``: outline, pins and
       obstructions equal to release 1.1's abstract. Read by OpenROAD in
       ``make liberty-arcs``
   * - Liberty
     - ``guttera_mrg_MODE_CORNER.lib``, ``func`` and ``shift`` at SS, TT and
       FF
     - ``write_timing_model``, one mode and corner a session, from the mode's
       SDC without any driving cell, then supply pins and die area written in
     - ``make liberty-arcs``, below, run on the third build's views and not
       on this build's
   * - netlist
     - ``guttera_mrg.v``
     - the final stage's ``write_verilog``, without physical-only cells, the
       SRAMs as instances
     - ``make four-state`` on it in ``make signoff``. Timed flat with the SDC
       and SPEF views by ``make flat-timing`` (below)
   * - SPEF
     - ``guttera_mrg_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one extraction of the routed layout with the kit's only rule set,
       written once for each corner that sign-off times
     - ``make spef-compare``: net by net against sign-off's own extraction,
       total capacitance and resistance within 0.1%
   * - SDC
     - ``guttera_mrg_func.sdc``, ``guttera_mrg_shift.sdc``
     - ``write_sdc`` after the committed SDC of the mode at the grade's
       period (``core_clk`` at 870 ps), with the port budgets' reference
       registers written out by name and the driving cells kept
     - read with the netlist and SPEF views, no warning. See the limits below
   * - bump map
     - ``guttera_mrg_bumps.txt``
     - ``flow/bumps.py`` for the fixed outline
     - ``make check-views``: every bump's pad against the M9 supply pins of
       the final DEF
   * - IR map
     - ``guttera_mrg_drop_map.png``, ``guttera_mrg_drop.txt``
     - ``flow/drop_map.py`` from the voltages of sign-off's ir
     - the worst drops equal sign-off's ir figures

ASAP7 has one extraction rule set, so sign-off extracts the same parasitics
for its SS, TT and FF corners, and the three SPEF views are one extraction
under three names. Global route puts the platform's RC back before it writes
its database, so the final database holds the platform's via resistances (V2
17.2 ohm), and the final stage, the SPEF views and sign-off extract with the
same values.

``make check-views``, ``make flat-timing``, ``make spef-compare`` and ``make
gds-readback`` are the project's own checks, not sign-off checks, and ``make
signoff`` runs each on the views and then on a bad input. In the first run of
the steps on the release 1.2 build each passed on the views and failed on its
bad input, naming the fault, and so did ``make compare-abstract`` on a copy
with ``list_valid`` moved by 0.144 um. ``make check-views-bad`` plants six
faults in copies (``list_valid`` on the west edge, ``cmd_valid`` on M5, M1 to
M7 closed over the monitor keep-out, no M3 obstruction, bump B2 on VSS and
bump C1 missing). ``make flat-timing-bad`` cuts the FF SPEF view to its first
thousand nets, ``make spef-compare-bad`` scales one net's capacitance by 1.1
and drops another, and ``make gds-readback-bad`` deletes one cell instance
and, in a second copy, renames the top cell. Each check must fail and name its
fault.

Timed flat from the netlist, SPEF and SDC views of the release 1.2 build
(``make flat-timing`` in the first run of the steps, one mode at one corner a
session), the block reads the same worst set-up at SS in ``func`` as the 870
ps sign-off, +12.14 ps, and the same worst hold at FF in both modes, +6.41 ps.
No endpoint is under 6 ps of hold at any corner. The project's hold endpoint
report on the final database of the same run counts no endpoint under 6 ps at
FF in either mode, where the database before the routed hold ECO had five in
each mode. In ``shift`` the script moves the case analysis from ``scan_en`` to
the scan flops' SE pins, since OpenSTA passes no clock edge through a clock
gate whose SE is held at 1; a timer that keeps the SDC view's case analysis on
the port leaves the registers behind the clock gates untimed.

Liberty models against the block
--------------------------------

``make liberty-arcs`` times a few arcs of each model against the block itself
in the same mode and corner. It is not a step of ``make signoff`` and was not
run on the release 1.2 build, so every figure of this section was measured on
the third build's views and final database (the grade's third build). The
block is timed flat from the final database with the corner's SPEF view and
cell libraries, and the model inside a netlist that holds it alone. Both get
the same constraints: the mode's clocks, propagated, the load on each measured
output, zero delays at the measured ports against the edge at the port, and no
driving cell, derate or uncertainty. Set-up and hold are the window that the
worst paths from the input leave around the clock edge at the pin.

.. list-table:: Block and model in ``func``, measured on the third build's
   views, not on the release 1.2 build (ps). Where the model differs by
   0.1 ps or more, its figure follows the block's.
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``clk`` to ``list_valid``, 3 fF
     - 467.1, model 465.1
     - 346.7, model 344.8
     - 278.0, model 276.0
   * - ``clk`` to ``col_ready``, 10 fF
     - 424.3, model 423.0
     - 307.3, model 306.1
     - 241.4, model 240.2
   * - ``hclk`` to ``hrdata[0]``, 5 fF
     - 279.5, model 279.1
     - 201.7, model 201.4
     - 158.2, model 157.9
   * - ``clk`` to ``scan_out[0]``, 5 fF
     - 457.2, model 456.9
     - 333.6, model 333.3
     - 265.0, model 264.7
   * - ``list_ready`` set-up, hold
     - 74.6, 185.3
     - 50.0, 144.6
     - 38.1, 122.5
   * - ``wb_data[0]`` set-up, hold
     - -26.4, 179.9
     - -42.4, 142.5
     - -51.2, 123.7
   * - ``hwdata[0]`` set-up, hold
     - 217.8, 88.2
     - 149.5, 68.5
     - 114.6, 60.5
   * - ``scan_in[0]`` set-up, hold
     - -141.9, 183.4
     - -122.1, 155.2
     - -110.6, 136.5
   * - ``core_clk`` latency, earliest and latest
     - 211.4, 327.3
     - 159.7, 258.8
     - 130.1, 220.6
   * - ``hclk`` latency, earliest and latest
     - 143.6, 167.8
     - 107.6, 126.1
     - 87.2, 102.6

The table comes from ``make liberty-arcs`` on the models and the final
database of the third build, all six sessions. The ``shift`` models
gave the same figures on every arc. The block's own ``scan_in[0]`` set-up at
TT read -122.0 ps in the ``shift`` session against -122.1 ps in ``func``.
The models' set-up, hold and latency agree with the block to 0.1 ps, and
their clock-to-output is 0.3 to 2.0 ps early, so every model is within
2.0 ps of the block.

Against release 1.0's table, which the notes of release 1.1 carried, the third
build's arcs moved by up to 42.9 ps. The largest moves are on ``list_ready``
(35.2 ps less set-up and 42.9 ps less hold at SS), whose input buffer now
stands beside its pin, and on ``clk`` to ``list_valid`` (10.1 ps later at SS).
The release 1.2 build's models were not compared with its block in this way. A
chip that takes the release 1.2 views must take its models with them.

Things a top-level timer must know about the models:

- They carry no derate. In a probe session at SS on the earlier database of
  578800d, not repeated on d45fe39 or on the third or fifth build, a ``func``
  model written with the SDC's derates and one written without them
  differed only in the library's name, so the chip applies its own derates
  to the models' arcs.
- They carry no driving cell, so the chip's clock and data drivers are timed
  once, by the chip.
- An output pin's capacitance in the models is the block's own wire from its
  last buffer to the pin, and the clock-to-output tables are indexed by the
  total net capacitance. OpenSTA adds the pin's capacitance to the load, which
  gives the figures above. In the third build's ``func`` model at SS (not read
  again on the release 1.2 build), ``list_valid`` has 10.95 fF, and its rise
  table read at 3 fF alone gives 436.7 ps by linear interpolation, 28.4 ps
  earlier than the 465.1 ps of the table above. A timer that leaves the pin's
  capacitance out would be early by that much. On release 1.0's models the pin
  had 15.22 fF and the error was 39 ps.
- Each model holds one mode at one corner, and the SRAMs inside are typical
  only, so every arc through an SRAM is an estimate.

Known limits, estimates and open items
--------------------------------------

Sign-off of both configurations of the release 1.2 build, at 870 ps and at
943 ps, passed in the second run of the steps, at 2168b8e. In the first run
both had failed only on the stale pending rows of ``electrical`` and
``clocks``, and every item that those checks measure passed. The steps of
the second run failed only ``make gates``.

.. list-table:: The third build's misses and the gate that the release 1.2
   build missed, with the release 1.2 build's figures (sign-off from the
   870 ps sign-off of the second run of the steps, the project's checks
   from the first run)
   :header-rows: 1

   * - check
     - where
     - figure
     - limit
   * - sign-off ``electrical``, slew, ``func`` and ``shift`` at SS
     - worst pin ``g_lane[1].u_lane/out_list[155]$_DFF_P_/SI``. On the third
       build ``input618/A``, the input buffer on the pin net of
       ``cmd_ctu_x[1]``, read 329.2 ps
     - 285 ps, passed
     - 320 ps
   * - sign-off ``clocks``, clock slew, ``func`` and ``shift`` at TT
     - worst pin ``u_temporal/g_work[4].candidate_q[59]$_DFF_P_/CLK``, none
       of the 10,635 register clock pins over. On the third build 17 pins
       behind ``u_gather``'s region2 clock gate read up to 71.838 ps
     - 25.8 ps, passed
     - 60 ps
   * - ``make clock-report`` at SS, SRAM clock pins from the mean register
       arrival of ``core_clk``
     - all 22 SRAM clock pins. On the third build the pins of
       ``u_motion_store/g_bank[4]`` read -84.0 and -83.0 ps
     - -70.5 to -33.9 ps, passed
     - 80 ps
   * - ``make gates``, set-up at SS after global route
     - ``col_valid`` to ``u_col_window/col_ready``
     - +22.9 ps, failed
     - +34 ps

On the third build the buffer ``input618`` stood 128 um from its pin, so the
specified BUFx2 driver of the pin drove that whole length (run record "Speed
grade at 870 ps", section "Routed hold ECO and sign-off of the third
build"). The release 1.2 build puts every input's first buffer at its pin
after global placement and moves every clock leaf buffer that stood more
than 10 um from the centre of its sinks (section "Fifth build: input buffers
at their pins, clock leaves beside their sinks"). After its global route
the longest input pin net is that of ``scan_in[14]``, 140.9 um, and the ten
pin nets over 20 um are all of ``scan_in``, whose buffers scan stitching
puts beside the first flop of each chain. Their slew passed at sign-off.

The ``make gates`` miss is a flow target and not a sign-off limit. The
``col_ready`` endpoint routed at +25.0 ps (run record "Speed grade at
870 ps", section "Fifth build: input buffers at their pins, clock leaves
beside their sinks"), and sign-off met +12.14 ps of set-up at SS against the
grade's goal of +8 ps. The miss is listed in the
pending rows at 2168b8e.

- The 870 ps sign-off (second run of the steps) met timing with +12.14 ps of
  set-up at SS and +6.41 ps of hold at FF in both modes, and the 943 ps
  sign-off (first run) with +85.14 ps and +6.41 ps. The sign-off
  command's help on closing (``signoff help closing``, section "asap7, at
  20,000 cells and more") reports hold inside a block 4 to 6 ps worse in
  flat timing at a top than in the block alone, and the block keeps at
  least 6 ps for that. The chip should still time the block flat at FF with
  its netlist and SPEF before its own sign-off, since the 4 to 6 ps were seen
  on another design.
- The port budgets are release 1.1's in picoseconds and did not scale with
  the period, so at 870 ps the block's own share of each ``core_clk`` port
  path is 73 ps shorter than at 943 ps (Port budgets).
- The SDC views fix one reference register for both corners, where sign-off
  picks the register at each corner, so port paths timed flat from them can
  differ from sign-off's. In the release 1.2 build the worst set-up paths of
  the 870 ps sign-off at TT and FF start at the port ``col_valid``, and
  flat timing read a worst set-up within 0.6 ps of sign-off's (+108.76
  against +108.43 ps at TT, +151.45 against +152.03 ps at FF). On the third
  build the two had agreed within 0.1 ps. The ``shift`` SDC
  view needs the same move of its case analysis to the SE pins as ``make
  flat-timing`` makes (Hand-off views).
- The models were checked on 16 figures a mode and corner, in OpenSTA only,
  on the third build's views. The release 1.2 build's models were not
  checked against its block.
- Power, drop and every path through an SRAM rest on the specified macro power
  and the typical-only macro views, and are estimates. At 870 ps the macro
  power is the specified figures scaled by 943/870, not a figure of the
  macros' own.
- The GDS holds the SRAMs as empty cells, since the kit has no layout for
  them. The chip must merge their layout from their own source.
- Sign-off's drc ran on 54 of the die's 270 windows, in both sign-offs of
  both runs of the steps on the release 1.2 build.
- The scan chains of the release 1.2 build are 5.5% apart, against the
  plan's 5%. Sixteen chains with exactly one on ``hclk`` cannot meet it
  without mixing clocks.
- No chip-level timing, drop or crossing check has been run with these views.
