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

Release 1.3 is a functional ECO on release 1.2's routed database that mends
the commit and reset crossings (Release 1.3 crossing mends). It is signed
off at 870 ps and at 943 ps, from a clean-checkout ``make signoff`` of
1f2a072. The sections Resets and Register commit across the clocks
give release 1.3's behaviour. The figures of these notes are release 1.2's,
except in the section Release 1.3 crossing mends.

The figures in these notes come from the release 1.2 build, which is the
grade's sixth build. It is a clean clone of commit 16d9927, built from
synthesis to the final database and then through the sign-off steps in one run
of ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` (run record "Speed grade at
870 ps", section "Sixth build: repair buffers removed under the gate (release
1.2)"). Against the fifth build, global route is the only stage whose script
changed. After its last setup repair it now removes setup repair's own buffers
from the paths of endpoints under its 34 ps margin. The stages up to the clock
tree run the same scripts as before. For this edition we read the log of that
run with the project's own checks, the reports of both sign-offs, the views,
the stage and check logs, the clock reports and the scan chain report. ``make
liberty-arcs`` and ``make global-route-gap`` are not steps of ``make
signoff``. Both were run on this build outside it, ``make liberty-arcs`` on
the views that its ``make signoff`` had written, and their figures below are
this build's. Where a figure comes from an earlier build or from release 1.0's
build, the text says so.

The 870 ps sign-off passed (``SIGNOFF PASS guttera_mrg_1g15``, 28 checks
passed). It met timing with +11.47 ps of set-up at SS in ``func`` (+5,159 ps
in ``shift``) and +6.81 ps of hold at FF in both modes. Its worst slew was
279 ps against 320 ps, and its worst clock slew 24.8 ps at TT against 60 ps.

The 943 ps sign-off of the same database passed too (``SIGNOFF PASS
guttera_mrg``, 28 checks passed), with +84.47 ps of set-up at SS and
+6.81 ps of hold at FF. The project's clock report passed at all three
corners, and so did ``make gates``, the project's own check of the stage
targets. Every step of ``make signoff`` passed on this build (``32 passed,
0 failed``).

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
sign-off of the release 1.2 build read 52.67 mW at TT. Of it, 30.64 mW is
the macros' power, which sign-off takes as 943/870 times their specified
figures for the shorter period. The limit is 3% of static drop per rail at
1.25 times that power, which sign-off checks as 2.4% at the burst. Static
drop is linear in current, so the 1.25 times figures are the burst's drop
scaled.

.. list-table:: Static drop from the 870 ps sign-off's ir, release 1.2
   build, an estimate (macro power scaled from the specified figures, macro
   views typical only)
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
     - 13.97 mV, 2.00%
     - 67%
     - 104.706, 111.780, ``clkbuf_sram_leaf_5``

Both worst places are SRAM clock leaf buffers beside the westernmost motion
banks, one in each row of banks. The drop map of the views
(``guttera_mrg_drop_map.png``) shows both rails with the pads outlined.

The 943 ps sign-off of the same database read 48.61 mW at the burst, 28.26 mW
of it the macros' specified power, and a drop of 10.67 mV (1.52%) on VDD and
10.3 mV (1.47%) on VSS at the same two places. These are estimates for the
same reasons.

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
and likewise for ``hclk``. For ``core_clk`` that latency is 294.1 ps at SS
and 180.7 ps at FF. The registers on port paths lie within the port skew
below of that mean.

.. list-table:: Clock latency and port skew of the release 1.2 build (ps).
   The figures are the same in ``func`` and ``shift`` except where two are
   given.
   :header-rows: 1

   * - clock, corner
     - mean register arrival, sign-off
     - port register skew, sign-off, func / shift
     - from the pin, earliest, mean, latest
   * - ``core_clk``, SS
     - 348.5
     - 29.2
     - 221.4, 294.1, 325.1
   * - ``core_clk``, TT
     - 252.7
     - 25.2
     - 166.1, 222.0, 255.5
   * - ``core_clk``, FF
     - 199.0
     - 23.3 / 24.6
     - 134.6, 180.7, 217.7
   * - ``hclk``, SS
     - 197.3
     - 10.0
     - 144.4, 162.0, 170.4
   * - ``hclk``, TT
     - 142.2
     - 7.4
     - 108.3, 120.8, 127.3
   * - ``hclk``, FF
     - 111.2
     - 5.9
     - 87.8, 97.5, 103.4

The sign-off columns are those of the 870 ps sign-off. The 943 ps sign-off
of the same database read the same arrivals and skews. Sign-off times the
clock ports through the SDC's BUFx2 driving cell and takes the midpoint of
the early and late derates. Its mean arrival of ``core_clk`` at SS is
54.4 ps later than the block's own mean latency from the pin. The port skew
limit is 5% of the period. For ``core_clk`` in ``func`` that is 43.5 ps at
870 ps (47.15 ps in the 943 ps sign-off), for ``hclk`` 100 ps, and in
``shift`` 500 ps. No port register was over its limit. The figures from the
pin come from ``make liberty-arcs`` on this build's views and final
database, with no driving cell, derate or uncertainty. Earliest and latest
include the SRAM clock pins, and the mean counts the 10,004 ``core_clk`` and
631 ``hclk`` registers.

The project's clock report (``make clock-report`` in the release 1.2 build's
``make signoff``) puts the 22 ``core_clk`` SRAM clock pins 69.6 to 31.5 ps
before the mean register arrival at SS, 53.7 to 22.6 ps before it at TT and
44.5 to 17.9 ps before it at FF, all within the report's own bound of 80 ps.
It reads a global skew of the ``core_clk`` registers of 64.8 ps at SS, 61.4 ps
at TT and 59.9 ps at FF, and an insertion delay of at most 406.6 ps at SS,
against its limits of 100 ps and 500 ps, and it passed at all three corners.
The report measures with its own settings, so its arrivals are not those of
the table. The SRAM clock pins' load comes from the typical-only macro views,
so these offsets are estimates.

The Liberty models carry the earliest and the latest arrival of each clock as
its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. On this
build's views they agree with the block within 0.1 ps (Liberty models
against the block). They do not carry the mean or the skew. Every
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
  In the 870 ps sign-off the output hold slack at FF was at least 41.0 ps
  in ``func`` (``list_data[726]``) and 42.1 ps in ``shift``
  (``col_ready``). The least output set-up slack at SS in ``func`` was
  137.2 ps (``list_data[322]``), and 210.2 ps in the 943 ps sign-off.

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
       edge m+3. With ``rst_n`` low at a single edge the ports may rise one
       edge later
     - a transfer at edge m+3 is served. The mode-decision engine and the DMA
       start again as after power-up, with a slice-start command
   * - ``hresetn``, fabric, active low
     - AHB transfers are ignored with ``hreadyout`` high, and the commit
       request, CORE_RESET and BAD_VALUE are cleared. WB_ERROR, the commit tag
       and the shadow registers keep their values
     - on an ``hclk`` edge, since it is timed as an AHB input
     - a transfer in the first ``hclk`` cycle after release is served

- A commit request that is open when ``rst_n`` falls stays open and is served
  after the core reset. STATUS.CORE_RESET is set after every core reset, since
  the core keeps signalling its reset to the register port until it sees the
  bit set.
- A commit that ``hresetn`` cuts never counts as served. The fabric closes a
  request only on an acknowledge that returns the request's tag, so a COMMIT
  after ``hresetn`` is served by a new copy, or gets ERROR while the cut
  request's acknowledge is still high.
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
- Offer a slice-start command only once COMMIT_OPEN has read 0 for the commit
  of its set. One taken earlier may take the set that ``next`` held before,
  which after a core reset is the cleared set.
- Commit the set of a slice only after the command that starts the previous
  slice has been accepted, because ``next`` holds one set.
- After a core reset or ``hresetn``, commit again and see COMMIT_OPEN read 0
  before the next slice-start command. After a core reset, also write 1 to
  STATUS.CORE_RESET.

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
   * - commit request and its tag, acknowledge and the tag it returns, core
       reset indication and the CORE_RESET bit that ends it, write-back error
     - ``u_regs.commit_req``, ``u_regs.commit_tag``, ``u_config.commit_ack``,
       ``u_config.commit_ack_tag``, ``u_config.core_in_reset``,
       ``u_regs.core_reset_flag``, ``u_sequencer.wb_error``
     - level signals through two-stage synchronizers. The synchronizers on
       ``hclk`` are not reset by ``hresetn``
   * - shadow registers into the core's ``next`` set
     - ``u_regs.picture_q``, ``u_regs.slice_q``, ``u_regs.poc_q``,
       ``u_regs.g_table[*].word_q``
     - qualified: a commit that ``hresetn`` does not cut reads them only
       between the synchronized request and the acknowledge, while the
       fabric holds them still. The fabric takes only an acknowledge with the
       request's tag. A computation that ``hresetn`` cuts may read shadows
       that software is changing. It is never acknowledged, and its set is
       never used, because software commits again before the next slice
       start
   * - core reset
     - ``rst_n``
     - asynchronous assertion, released through ``u_reset_sync``

Each path between the clocks is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (870 ps in the SDC views, 943 ps in
the 943 ps sign-off) and has no hold check. On the release 1.2 build the
crossings check of each sign-off found 1 reset, 4 synchronizer and 2,382
qualified crossings in ``func`` and none unlisted. The Liberty models have no
arc between ``clk`` and ``hclk``, so a check that sees the block through them
sees no crossing. A flat check through the netlist meets these crossings and
needs the table above.

Release 1.3 crossing mends
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 mends the commit and reset crossings with the commit tag, with
``hclk`` synchronizers that ``hresetn`` does not reset, and with a reset
signal that the core keeps sending to the register port until it sees
CORE_RESET set (Guttera-MRG interface, "Registers", "Commit and register
sets" and "Reset"). The register map, its fields and ID are release 1.2's.
The mends remove two faults that release 1.2 as signed off has:

- A COMMIT as the first transfer after a one-cycle ``hresetn`` that cut a
  commit near the end of its computation is closed by the cut request's
  acknowledge. COMMIT_OPEN then falls about seven ``hclk`` cycles after the
  COMMIT write, and the slice is listed from shadow values written after that.
  Release 1.2 has no commit tag, and its ``hclk`` synchronizers restart with
  ``hresetn``.
- STATUS.CORE_RESET can stay 0 after a core reset of one or two ``clk``
  edges, and after a core reset that ends while ``hresetn`` is low, because
  the core shows its reset state only while it lasts.

Software that follows the steps at the start of this section needs no change
for release 1.3. The mends add the crossings of the commit tag, of the tag
that the acknowledge returns and of the CORE_RESET bit (table above), and no
port.

The ECO keeps release 1.2's outline, pins, pin order, bumps and placement,
and adds 60 cells in free sites. In the clean-checkout ``make signoff`` of
1f2a072 (run record "Crossing ECO (release 1.3)", "Clean-checkout make
signoff of 1f2a072"), sign-off read these figures on its routed database.
The views of release 1.3 are that run's ``make views`` on the same
database. The Liberty models are
timed from the database with its SPEF, in which the four
``u_config/u_sync_fabric`` registers' nets go unannotated (they stand at the
top of the database's module tree). Their synchronous reset comes from
``rst_n``, among the thousands of registers that it reaches; whether any arc
of the models rests on those nets was not checked. The netlist and SPEF
views themselves are complete: ``make flat-timing`` annotates every loaded
net.

.. list-table::
   :header-rows: 1

   * - figure
     - 870 ps
     - 943 ps
   * - SS setup
     - +11.71 ps
     - +84.71 ps
   * - FF hold, both modes
     - +7.31 ps
     - +7.31 ps
   * - power at the workload's burst (TT)
     - 52.68 mW
     - 48.62 mW
   * - static drop, VDD, at the workload's burst
     - 1.65% (11.6 mV)
     -
   * - port skew at SS, ``core_clk``
     - 29.3 ps
     -

Hand-off views
--------------

``make views`` writes every view into ``views`` of the build folder, from the
final database and committed files. Nothing built is committed. In the release
1.2 build the six Liberty sessions took 49 to 52 s and the two SDC sessions 68
and 84 s, run side by side. The views are those of the 870 ps grade, and no
separate views were written for the 943 ps sign-off.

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
     - ``make liberty-arcs``, below, run on this build's views after its
       ``make signoff``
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
signoff`` runs each on the views and then on a bad input. In the release 1.2
build's ``make signoff`` each passed on the views and failed on its bad
input, naming the fault, and so did ``make compare-abstract`` on a copy
with ``list_valid`` moved by 0.144 um. ``make check-views-bad`` plants six
faults in copies (``list_valid`` on the west edge, ``cmd_valid`` on M5, M1 to
M7 closed over the monitor keep-out, no M3 obstruction, bump B2 on VSS and
bump C1 missing). ``make flat-timing-bad`` cuts the FF SPEF view to its first
thousand nets, ``make spef-compare-bad`` scales one net's capacitance by 1.1
and drops another, and ``make gds-readback-bad`` deletes one cell instance
and, in a second copy, renames the top cell. Each check must fail and name its
fault.

Timed flat from the netlist, SPEF and SDC views of the release 1.2 build
(``make flat-timing`` in its ``make signoff``, one mode at one corner a
session), the block reads the same worst set-up at SS in ``func`` as the 870
ps sign-off, +11.47 ps. Its worst hold at FF is +7.18 ps in ``func`` and +7.93
ps in ``shift``, where sign-off read +6.81 ps in both modes on the input path
from ``wb_data[198]`` to ``u_motion_store/row[454]`` (Known limits). No
endpoint is under 6 ps of hold at any corner. The project's hold endpoint
report on the final database of the same run counts no endpoint under 6 ps at
FF in either mode, where the database before the routed hold ECO had five in
each mode. In ``shift`` the script moves the case analysis from ``scan_en`` to
the scan flops' SE pins, since OpenSTA passes no clock edge through a clock
gate whose SE is held at 1; a timer that keeps the SDC view's case analysis on
the port leaves the registers behind the clock gates untimed.

Liberty models against the block
--------------------------------

``make liberty-arcs`` times a few arcs of each model against the block itself
in the same mode and corner. It is not a step of ``make signoff``. On the
release 1.2 build it was run on the views and the final database after
``make signoff`` had written them, with the scripts of 16d9927.
The block is timed flat from the final database with the corner's SPEF view
and cell libraries, and the model inside a netlist that holds it alone. Both
get the same constraints: the mode's clocks, propagated, the load on each
measured output, zero delays at the measured ports against the edge at the
port, and no driving cell, derate or uncertainty. Set-up and hold are the
window that the worst paths from the input leave around the clock edge at the
pin.

.. list-table:: Block and model in ``func``, release 1.2 build (ps). Where
   the model differs by 0.1 ps or more, its figure follows the block's.
   :header-rows: 1

   * - arc
     - SS
     - TT
     - FF
   * - ``clk`` to ``list_valid``, 3 fF
     - 477.6, model 475.9
     - 348.1, model 346.6
     - 275.3, model 273.5
   * - ``clk`` to ``col_ready``, 10 fF
     - 427.4, model 426.1
     - 309.8, model 308.6
     - 243.5, model 242.3
   * - ``hclk`` to ``hrdata[0]``, 5 fF
     - 279.7, model 279.4
     - 202.1, model 201.7
     - 158.5, model 158.2
   * - ``clk`` to ``scan_out[0]``, 5 fF
     - 460.5, model 460.2
     - 336.3, model 336.0
     - 267.2, model 266.9
   * - ``list_ready`` set-up, hold
     - 76.3, 199.4
     - 49.7, 147.0
     - 39.7, 119.0
   * - ``wb_data[0]`` set-up, hold
     - -2.0, 161.2
     - -26.4, 129.1
     - -40.1, 113.7
   * - ``hwdata[0]`` set-up, hold
     - 218.1, 88.4
     - 149.3, 68.3
     - 113.9, 60.2
   * - ``scan_in[0]`` set-up, hold
     - -109.7, 152.3
     - -102.0, 136.0
     - -97.3, 124.0
   * - ``core_clk`` latency, earliest and latest
     - 221.4, 325.1
     - 166.1, 255.5
     - 134.6, 217.7
   * - ``hclk`` latency, earliest and latest
     - 144.4, 170.4
     - 108.3, 127.3
     - 87.8, 103.4

The table comes from ``make liberty-arcs`` on the models and the final
database of the release 1.2 build, all six sessions. The ``shift`` models
and the block in ``shift`` gave the same figures on every arc. The models'
set-up, hold and latency agree with the block within 0.1 ps, and their
clock-to-output is 0.3 to 1.8 ps early, so every model is within 1.8 ps of
the block.

Against the third build's table, which the previous edition of these notes
carried, the arcs moved by up to 32.2 ps. The largest moves are on
``scan_in[0]`` (32.2 ps more set-up and 31.1 ps less hold at SS), on
``wb_data[0]`` (24.4 ps more set-up and 18.7 ps less hold at SS) and on
``list_ready`` (14.1 ps more hold at SS). A chip that takes the
release 1.2 views must take its models with them.

Things a top-level timer must know about the models:

- They carry no derate. In a probe session at SS on the earlier database of
  578800d, not repeated on d45fe39 or on the third, fifth or sixth build, a
  ``func`` model written with the SDC's derates and one written without them
  differed only in the library's name, so the chip applies its own derates
  to the models' arcs.
- They carry no driving cell, so the chip's clock and data drivers are timed
  once, by the chip.
- An output pin's capacitance in the models is the block's own wire from its
  last buffer to the pin, and the clock-to-output tables are indexed by the
  total net capacitance. OpenSTA adds the pin's capacitance to the load, which
  gives the figures above. In the release 1.2 build's ``func`` model at SS,
  ``list_valid`` has 20.53 fF, and its rise table read at 3 fF alone gives
  423.2 ps by linear interpolation, 52.7 ps earlier than the 475.9 ps of the
  table above. A timer that leaves the pin's capacitance out would be early
  by that much. On the third build's models the pin had 10.95 fF and the
  error was 28.4 ps, and on release 1.0's 15.22 fF and 39 ps.
- Each model holds one mode at one corner, and the SRAMs inside are typical
  only, so every arc through an SRAM is an estimate.

Known limits, estimates and open items
--------------------------------------

Sign-off of both configurations of the release 1.2 build, at 870 ps and at
943 ps, passed, and so did every other step of its ``make signoff``. The
checks that the third and fifth builds of the grade missed read as follows
on it.

.. list-table:: The third and fifth builds' misses, with the release 1.2
   build's figures (sign-off from its 870 ps sign-off, the project's checks
   from the same run)
   :header-rows: 1

   * - check
     - where
     - figure
     - limit
   * - sign-off ``electrical``, slew, ``func`` and ``shift`` at SS
     - worst pin ``g_lane[1].u_lane/out_list[155]$_DFF_P_/SI``. On the third
       build ``input618/A``, the input buffer on the pin net of
       ``cmd_ctu_x[1]``, read 329.2 ps
     - 279 ps, passed
     - 320 ps
   * - sign-off ``clocks``, clock slew, ``func`` and ``shift`` at TT
     - worst pin ``u_gather/corner_region3[58]$_DFF_P_/CLK``, none of the
       10,635 register clock pins over. On the third build 17 pins behind
       ``u_gather``'s region2 clock gate read up to 71.838 ps
     - 24.8 ps, passed
     - 60 ps
   * - ``make clock-report`` at SS, SRAM clock pins from the mean register
       arrival of ``core_clk``
     - all 22 SRAM clock pins. On the third build the pins of
       ``u_motion_store/g_bank[4]`` read -84.0 and -83.0 ps
     - -69.6 to -31.5 ps, passed
     - 80 ps
   * - ``make gates``, set-up at SS after global route
     - worst endpoint. On the fifth build ``col_valid`` to
       ``u_col_window/col_ready`` read +22.9 ps
     - +34.1 ps, passed
     - +34 ps

On the third build the buffer ``input618`` stood 128 um from its pin, so the
specified BUFx2 driver of the pin drove that whole length (run record "Speed
grade at 870 ps", section "Routed hold ECO and sign-off of the third
build"). Since the fifth build, the flow puts every input's first buffer at
its pin after global placement and moves every clock leaf buffer that stood
more than 10 um from the centre of its sinks (section "Fifth build: input
buffers at their pins, clock leaves beside their sinks"). On the release 1.2
build this moved 662 input buffers and 37 clock leaves. After its global
route the longest input pin net is that of ``scan_in[14]``, 140.9 um, and
ten pin nets are over 20 um. On the fifth build, which read the same two
figures, all ten were of ``scan_in``, whose buffers scan stitching puts
beside the first flop of each chain. Every pin's slew passed at sign-off.

``make gates`` checks flow targets, not sign-off limits. On the fifth build
global route had left ``col_valid`` to ``u_col_window/col_ready`` at
+22.9 ps, on a path that carried a buffer of setup repair
(``rebuffer10111``). Global route now removes such buffers from the worst
path of each endpoint under its 34 ps margin, after its last setup repair.
On the release 1.2 build it found ``col_ready`` at +22.5 ps and
``used[2]`` at +30.1 ps, removed that one buffer, and left the worst
endpoint at +34.1 ps and FF hold at +10.0 ps, its 10 ps gate. The
global-route estimate of this build put ``col_ready`` at +39.7 ps at SS
and its routed extraction at +41.7 ps (``make global-route-gap`` with the
stage's unit RC). Sign-off met
+11.47 ps of set-up at SS against the grade's goal of +8 ps.

- The 870 ps sign-off met timing with +11.47 ps of set-up at SS and +6.81 ps
  of hold at FF in both modes, and the 943 ps sign-off with +84.47 ps and
  +6.81 ps. The sign-off command's help on closing (``signoff help closing``,
  section "asap7, at 20,000 cells and more") reports hold inside a block 4 to
  6 ps worse in flat timing at a top than in the block alone, and the block
  keeps at least 6 ps for that. The chip should still time the block flat at
  FF with its netlist and SPEF before its own sign-off, since the 4 to 6 ps
  were seen on another design.
- The port budgets are release 1.1's in picoseconds and did not scale with
  the period, so at 870 ps the block's own share of each ``core_clk`` port
  path is 73 ps shorter than at 943 ps (Port budgets).
- The SDC views fix one reference register for both corners, where sign-off
  picks the register at each corner, so port paths timed flat from them can
  differ from sign-off's. In the release 1.2 build the worst set-up paths of
  the 870 ps sign-off at TT and FF start at the port ``col_valid``, and
  flat timing read a worst set-up within 0.5 ps of sign-off's (+119.51
  against +119.40 ps at TT, +160.03 against +159.57 ps at FF). On the third
  build the two had agreed within 0.1 ps. Sign-off's worst FF hold is also
  a port path, and flat timing read more hold slack than sign-off (+7.18
  against +6.81 ps in ``func``); whether the reference register causes that
  difference was not checked. The
  ``shift`` SDC view needs the same move of its case analysis to the SE pins
  as ``make flat-timing`` makes (Hand-off views).
- The models were checked on 16 figures a mode and corner, in OpenSTA only,
  on the release 1.2 build's views.
- Power, drop and every path through an SRAM rest on the specified macro power
  and the typical-only macro views, and are estimates. At 870 ps the macro
  power is the specified figures scaled by 943/870, not a figure of the
  macros' own.
- The GDS holds the SRAMs as empty cells, since the kit has no layout for
  them. The chip must merge their layout from their own source.
- Sign-off's drc ran on 54 of the die's 270 windows, in both sign-offs of
  the release 1.2 build.
- The scan chains of the release 1.2 build are 5.5% apart, against the
  plan's 5%. Sixteen chains with exactly one on ``hclk`` cannot meet it
  without mixing clocks.
- No chip-level timing, drop or crossing check has been run with these views.
