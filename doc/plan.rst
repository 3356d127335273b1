Guttera-MRG plan
================

Guttera-MRG is the merge candidate unit of one encoder core. For each 32x32
merge estimation region it derives the HEVC merge lists of the 41 prediction
units of the encoder's partition set and hands them to the mode-decision
engine (MD). The MD later writes back the motion it chose, and that motion is
the spatial neighbourhood of the next region. The block is one flat level in
ASAP7 at 943 ps (SS, 0.63 V, 100 C), with 13 SRAM macros and three lanes.

The ports, registers and the exact list derivation are in the interface
document (doc/interface.rst). This document gives the structure, the budgets
and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - sequencer
     - ``mrg_sequencer``
     - accepts commands, orders gather, write-back and lists, owns the CTU
       half swap and the corner registers
   * - motion store
     - ``mrg_motion_store``
     - write-back input register, eight skewed 64x64 banks, row and column
       reads
   * - line store
     - ``mrg_line_store``
     - four 256x64 above-row line buffers, the bottom-row copy
   * - boundary gather
     - ``mrg_gather``
     - 17 neighbour entries in registers, with their position availability
   * - neighbour crossbar
     - ``mrg_crossbar``
     - per lane and beat, selects A1, B1, B0, A0 and B2
   * - lanes
     - ``mrg_lane`` x LANES
     - availability, pruning, temporal, combined bi-predictive and zero
       candidates
   * - temporal unit
     - ``mrg_temporal``
     - scales the nine collocated blocks of the next region ahead of need
   * - collocated window
     - ``mrg_col_window``
     - fill link, ring of eight tagged CTU slots in one 128x64 register file
   * - list output
     - ``mrg_list_out``
     - output register loaded by ``list_ready``, two-entry skid buffer
   * - register port
     - ``mrg_regs``
     - AHB-Lite registers in the ``hclk`` domain, commit request
   * - configuration
     - ``mrg_config``
     - ``next`` and ``active`` register sets with scale factors and POC tables
   * - wrappers
     - ``mrg_sram_bank``, ``mrg_sram_line``, ``mrg_sram_col``,
       ``mrg_clock_gate``, ``mrg_sync``, ``mrg_reset_sync``
     - macros, ICG cells, synchronizers

Neighbour set
-------------

Only 17 positions outside a region are ever named by its PUs: seven in the
left column (y = 4 to 31), the below-left block at y = 32, seven in the above
row (x = 4 to 31), the above-right block at x = 32, and the corner. The block
at x = -1, y = 0 to 3 and the one at y = -1, x = 0 to 3 are never an A1, B1,
B0, A0 or B2 position, and below-left or above-right positions beyond the first
block never arise, because no PU is wider or taller than the region. We keep
the 17 and no more. The left group is the column of eight 4x4 blocks at
y = 4 to 35 and the above group the row at x = 4 to 35, so each group is one
read of eight consecutive blocks.

Motion banks hold two CTUs at 4x4 granularity (X 0 to 31, Y 0 to 15). Entry
(X, Y) lives in bank (X + Y) mod 8 at address 16 (X div 8) + Y, so eight
consecutive blocks of a row or of a column touch each bank once. The halves
swap when a command names a new CTU.

.. list-table:: Sources of the neighbour groups
   :header-rows: 1

   * - region
     - left group
     - above group
     - corner
     - waits for the last write-back
   * - 0
     - banks, left CTU, X = 15, Y = 1 to 8
     - line buffers
     - register from region 1 of the left CTU
     - left group
   * - 1
     - banks, X = 7, Y = 1 to 8
     - line buffers
     - register from region 0
     - left group
   * - 2
     - banks, left CTU, X = 15, Y = 9 to 16
     - banks, Y = 7, X = 1 to 8
     - register from region 0's left group
     - above group
   * - 3
     - banks, X = 7, Y = 9 to 16
     - banks, Y = 7, X = 9 to 16
     - register from region 1's left group
     - left group

The corner of every region was read by an earlier region of the same or the
left CTU, so corners come from three registers and cost no extra read. This
also covers the corner of region 0 that the bottom-row copy of the left CTU
overwrites in the line buffers.

Line buffers hold row 15 of every CTU of the previous CTU row, entry x in
buffer x mod 4 at address x div 4, 960 entries for 3840 samples. Row 7 of
regions 2 and 3 is copied into them from the write-back input register, four
entries a cycle. With at least two CTUs in a row, every above-row read is at
least three regions behind the copy that it needs.

Lane schedule
-------------

PU p goes to beat p div 3 and lane p mod 3, in the PU order of the interface
document. Beats 0 to 12 carry three PUs each, and beat 13 carries PUs 39 and
40 with a zero third lane. Because the schedule is fixed, each lane's
crossbar multiplexer holds only the neighbour entries that its own 14 PUs
name, and each lane's geometry tables are constants of its beat number.

Loop budget
-----------

The loop runs from the edge that accepts the previous region's last
write-back beat (edge 0) to the edge that accepts this region's last list
beat. The specification allows ``ceil(41/LANES) + 8`` cycles, 22 at three
lanes.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - 0
     - last write-back row captured in the east-edge input register
   * - 1
     - bank write, first half of the line-buffer copy
   * - 2
     - bank read of the one group that depends on the previous region
   * - 3
     - read data un-rotated into the neighbour registers
   * - 4
     - crossbar register, beat 0
   * - 5
     - lane stage 1: availability and pruning
   * - 6
     - lane stage 2: temporal, combined bi-predictive and zero candidates
   * - 7
     - output register, ``list_valid`` high
   * - 8 to 21
     - fourteen beats accepted

That is 21 of 22 cycles at three lanes (18 of 19 at four and 16 of 17 at
five), so one stage is spare for list assembly. The workload run measures 21.
The trial synthesis set ``LANES`` to 3, the count nearest 50,000 instances
(runs/trial_synthesis.rst). Everything that does not depend
on the previous region is done before edge 0: the command is accepted early,
the temporal unit scales the next region's collocated vectors into a work
buffer, and the independent neighbour group is loaded as soon as the previous
region's last beat has left the crossbar.

A region's list cycles cannot overlap the previous region's, because its
neighbours come from that region's write-back. In steady state a region takes
30 cycles: 14 list beats, the cycle in which ``wb_ready`` rises after the edge
that takes the last of them, 8 write-back beats and the 7 cycles from edge 0
to ``list_valid``. The lanes therefore issue in 14 of 30 cycles, and sign-off
takes its power window from one list burst of the workload run, in which they
issue every cycle.

List output
-----------

``list_ready`` loads the output register directly. A registered copy would
let a beat advance in the cycle where the MD refused it, or halve the rate.
Everything behind the output register advances on a registered copy of
``list_ready``, so after ``list_ready`` falls one more beat can arrive, and a
skid entry holds it. One entry is enough. While beats are held, one leaves on
every edge with ``list_ready`` high, and a new one arrives only on the edge
after such an edge, so the output register and the skid entry never hold more
than two beats. An assertion in ``mrg_list_out`` checks that no beat arrives
while the skid entry is full.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``core_clk``
     - ``clk``
     - 943 ps
     - everything but the register port
   * - ``hclk``
     - ``hclk``
     - 2.0 ns
     - ``mrg_regs``

Set-up uncertainty is 25 ps and hold 10 ps on both clocks in both modes. In
``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high.

Every flip-flop is reset synchronously, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` passes a two-stage synchronizer, which
``test_mode`` bypasses. Its output resets the four port flops (``cmd_ready``,
``wb_ready``, ``col_ready`` and ``list_valid``), and one more flop after it
resets the rest of the core. The ports therefore drop one edge before the
logic behind them enters reset, and no transfer is taken by logic in reset.
``list_last`` is reset with ``list_valid``. ``hresetn`` is deasserted on an
``hclk`` edge, as AHB requires, so it is timed as a synchronous input and a
transfer in the first cycle after it is served.

The register set crosses by a four-phase request and acknowledge. The shadow
registers are held stable while the request is open, so the core copies them
as a qualified crossing behind the synchronized request. Acknowledge, the
core's reset state and the write-back error bit return through two-stage
synchronizers. Each crossing path is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period, with ``set_false_path -hold``.
These are the only exceptions in the functional constraints besides the
core reset input. The scan ports are timed as ordinary ports there, since
``scan_en`` is held low and the chains carry nothing.

Clock tree
~~~~~~~~~~

Both trees are built by OpenROAD from BUFx12 cells, with clock wires
estimated on M5. The SRAM clock pins are taken off the clock before the tree
is built, because the tree builder would give the macros a tree of their own,
balanced apart from the registers. Each SRAM then gets two BUFx12: a trunk
buffer beside the driver of the tree net that feeds it, and a leaf buffer
beside its clock pins, so that the long wire between them loads neither the
tree net nor the SRAM's pins.

The SRAMs are clocked ahead of the registers, because every fakeram input has
a hold time of 50 ps at every corner. The lead follows from the fast corner,
where a register launching into an SRAM has a clock-to-QN of 28.7 ps and the
check adds 10 ps of hold uncertainty. A lead of 50 + 10 - 28.7 = 31 ps at FF
lets a short write path meet hold without buffers. The tree's insertion delay
is 1.75 times larger at SS (360.9 ps) than at FF (206.0 ps), so the lead is
55 ps at SS. The SRAMs can pay for it, because their inputs had 160 ps of
set-up slack at SS and their outputs 450 ps. These figures come from the
final database of the clean-clone build of f9fd705, whose lead was 20 ps.

The delay of an SRAM's feed (trunk, long wire and leaf) is not a constant. On
that build it was 74 to 123 ps at placement estimates, against the 45 ps that
the flow then assumed. Each SRAM is therefore hooked first to the nearest tree
net that arrives at the target, its feed delay is measured, and the feed is
chosen again as the nearest net that arrives that much earlier. The step
repeats until no SRAM moves or three rounds have passed.

The tree builder clocks the registers behind the clock gates 26 to 30 ps
ahead of the ungated ones. A gate whose registers arrive ahead of the ungated
mean gets a BUFx12 on its output, and the buffer stays only where it brings
the branch's mean arrival nearer the ungated mean. A branch ahead by less
than half a buffer's delay therefore keeps none. This replaces the fixed
20 ps threshold of the earlier builds.

The chains are stitched by location before the tree exists. After the tree,
each chain keeps its flops and ends and is regrouped by clock leaf, visiting
the leaves from the latest arrival to the earliest, so that no shift step
runs from an early-clocked flop into a later one.

The limits that ``make clock-report`` applies at SS are 100 ps of spread
between register clock arrivals, 500 ps of insertion delay to any register
or SRAM clock pin, and 80 ps between an SRAM clock pin and the mean register
arrival. The spread limit is four times the set-up uncertainty. A spread of
about 100 ps in the first pass cost 12,000 hold buffers, so the limit is not
looser.

Test
----

We use full scan with 16 chains, fifteen on ``core_clk`` and one on ``hclk``,
and no chain mixes clocks. The chains of one clock are balanced within 5% of
each other, and no chain may be longer than the longest ``core_clk`` chain.
The longest chain sets the shift time. The ``hclk`` chain holds every flop of
its domain, which is fewer than a ``core_clk`` chain holds, so its shorter
length costs nothing.

Flops are swapped to SDFH and stitched by location with
our own OpenDB script, because scan_replace fails on ASAP7. No chain ends on a
synchronizer's first stage. The ``scan_in`` ports stand together on the north
edge, up to 140 um from the first flops of their chains, so each port's buffer
is placed beside its chain's first flop. The link into that flop's SI, a hold
path at the fast corner, is then short, and the long wire lies on the port's
side of the buffer. Clock gates are ICGx1 cells behind
``mrg_clock_gate``, with SE on ``scan_en`` so that capture still tests the
enables.

Floorplan
---------

The outline follows from the synthesized design (``make floorplan`` prints
the derivation). The figures below are those of the RTL proposed for freeze
(commit 58e0e2c, 54,034 instances after synthesis), and the die area is
25,404.2 um2:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis
     - 7,265.5 um2
   * - SRAM macros (8 x 234.1, 4 x 702.2, 1 x 280.9)
     - 4,962.5 um2
   * - tap cells, estimate
     - 138.5 um2
   * - core at 50% utilization
     - 24,729 um2
   * - core, on the 0.054 x 0.270 um site grid
     - 176.040 x 140.400 um
   * - die, with a 1.08 um margin
     - 178.200 x 142.560 um (1.25:1)

Twelve bumps fall on the die. The three at x = 175 lie 3.2 um from the east
edge, so their pads keep only the straps that fit inside it, up to
x = 175.75 um.

.. list-table:: Macro places (lower-left and upper-right corners, um)
   :header-rows: 1

   * - macros
     - places
   * - collocated window
     - (1.08, 33.22) to (9.44, 66.82), pins facing east
   * - line buffers, two mirrored pairs
     - x 26.72 to 43.44 and 60.72 to 77.44, y 24.38 to 66.38 and 83.66 to
       125.66
   * - motion banks, two rows of four
     - x 94.72, 120.36, 128.72 and 154.36 (8.36 wide), y 36.00 to 64.00 and
       86.02 to 114.02; each pair's pins face a 17.3 um channel

The bank rows are centred on y = 50 and y = 100, between the bump rows at
y = 25, 75 and 125.

The outline is a rectangle 1.25 to 1 wide to high at 50% utilization of
cells, taps and macros over the core. A 20 x 20 um keep-out at the north-west
corner holds the core's process and voltage monitor: a hard placement
blockage and routing blockages on M1 to M7, with M8 and M9 crossing it without
vias.

- The eight motion banks form two rows of four in the east half, centred
  between bump rows, mirrored in pairs so that each pair's pins face a shared
  channel of at least 14 um.
- The four line buffers form two mirrored pairs west of the banks, also
  between bump rows. The collocated window sits on the west edge with its pins
  facing east, next to the fill pins.
- The list bus uses the whole east edge in lane order, on M4 and M6. Write-back
  and command pins sit nearest the banks. The register port, clocks, resets
  and test pins are on the north edge east of the keep-out.

Power
-----

Supply enters from flip-chip bumps on a 50 um grid offset 25 um from the
lower-left corner, VDD and VSS alternating in a checkerboard with VDD at
(25, 25). Each bump lands on a pad inside the die, a 16.5 um square window
of M9 straps that all belong to the bump's rail. The kit allows no M9 wider
than 2 um, so a pad is not one solid shape: it keeps the 1.5 um straps of the
mesh, the other rail's straps stop 1 um short of the window, and strap pieces
of the pad's rail take their place inside it, each joined by V8 vias to the
rail's M8 straps below. The supply pin has one box on each strap of a pad,
and sign-off feeds each rail at points on the strap centres of its own pads
(x offsets of -5, 0 and +5 um, y offsets of -6, 0 and +6 um from the bump).
The grid has M1 and M2 rails, M5, M6 and M7 straps, and a dense M8 and M9
mesh of alternating rails. The macros get M5 straps onto their M4 supply
pins.

The limit is 3% static drop per rail at 1.25 times the peak workload's power.
Static drop is linear in current, so this is 2.4% at the workload's own power,
the figure that sign-off checks. Macro power at the peak rate is 2.5 mW per
line buffer, 2.0 mW per bank and 2.2 mW for the collocated window, 28.2 mW in
all. Results that rest on these figures, or on the typical-only macro views,
are estimates.

Repair margins before routing
-----------------------------

Global route times the block with the global router's wires, and the margins
of its repair stand for the difference between that estimate and the routed
extraction. We measured it on the f9fd705 build, net by net and on the worst
endpoints (``make global-route-gap``, runs/global_route_gap.rst).

- The unit resistance and capacitance of each layer and the via resistances
  are fitted to the extracted nets. The platform's values read M2's
  resistance 36% high and the capacitance of M3 to M7 7% to 31% low.
- With the fitted values, routed setup slack still spread 20 ps about the
  estimate, mostly because the routed clock nets are 17% lighter than
  estimated and speed up unevenly by branch. Endpoints that failed once
  routed had up to 29 ps in the corrected estimate, so setup is repaired to
  30 ps.
- On the worst hold endpoints, routed slack was 11.3 ps below the estimate
  (deviation 2.7 ps), again from the clock arrivals, which the layer values
  cannot correct. A flat hold margin of 20 ps would put 10,674 endpoints under
  it, against 17 at 10 ps, so hold is repaired to 10 ps. The causes that made
  the routed hold misses (SRAM write data and the scan inputs) are removed
  before routing instead (runs/hold_buffers.rst), and the ECO's hold step
  mends what is left on the routed database.
- Slew is repaired at global route with an 18% margin and no net keeps
  more than 24 loads. On the clean build of 7b5017b two nets broke the
  320 ps limit once routed, under the former 10% margin: a scan-enable net
  of 53 SE pins on a BUFx5 at 348.7 ps, and a functional net of
  ``u_motion_store``, 45 loads on a BUFx6f, at 327.8 ps. Over every net of 8
  loads or more, routed slew exceeded the estimate by up to 48.3 ps on nets
  of at most 24 loads, or 1.21 times where the estimate was 150 ps or more,
  and by up to 95.4 ps or 1.63 times on larger nets (runs/closure.rst,
  "Slew, estimate against routed"). The estimate is not to be trusted on
  the larger nets, so the placement and global-route repairs hold every net
  to 24 loads. On the smaller nets, an estimate held to 320 ps less 18%
  (262.4 ps) stays under the limit by either measure: 310.7 ps with the
  largest excess and 317.5 ps with the largest ratio. The capacitance margin
  stays at 10%. The bound of 24 loads is the class edge of one build's
  measurement, where the largest ratio rose from 1.32 to 1.43.
- The fitted unit RC is for the global-route estimate only. ``set_layer_rc``
  writes into the database's technology, where extraction takes its via
  resistances, so the stage puts the platform's values back before it
  writes the database.

Hold margin for the chip
------------------------

The chip times the block flat, and the sign-off command's notes on closing
(``signoff help closing``, section "asap7, at 20,000 cells and more") report
hold inside a block of this size 4 to 6 ps worse there than in the block
alone. From release 1.1 the block keeps at least 6 ps of FF hold at every
endpoint of both modes at sign-off, on top of the 10 ps hold uncertainty and
the 5% derates, and at least 8 ps of SS setup.

The release database had ten endpoints under 6 ps in each mode, so the margin
is put in by an ECO on the routed database (runs/hold_eco.rst), not by larger
repair margins before routing, which would move every stage from global
route on.

- The ECO's session agreed with the final stage and sign-off to 0.1 ps on
  the release database, on nets that keep their wires. Its new nets are
  estimated from placement until they are routed, so hold is mended to 8 ps
  in that session and every touched pin keeps 10 ps of setup: 2 ps above
  each goal for the routing of the new nets. The clean run of release 1.1
  shows what those 2 ps covered (runs/hold_eco.rst, "Result").
- Threshold swaps go first. An LVT launching register swapped to RVT adds
  7 to 10 ps of clock-to-output at FF and moves no wire. Buffers mend only
  what the swaps cannot reach, such as a scan input port with no LVT cell on
  its path.

Speed grade at 1.15 GHz (release 1.2)
-------------------------------------

Release 1.2 is a faster grade of the same block: 870 ps at SS, 0.63 V,
100 C (1.149 GHz), a drop-in part for release 1.1. The outline, pins, layers,
macro placement, bump map and monitor keep-out are release 1.1's, and
``make compare-abstract`` holds the grade's abstract to release 1.1's in
outline, pins and obstructions. The function is unchanged: release 1.1's
testbench runs unchanged at ``+period_ns=0.870``.

One database serves both grades. ``constraints/func.sdc`` reads the core
period from ``CORE_PERIOD_PS``, which signoff/guttera_mrg_1g15.toml sets to
870 and signoff/guttera_mrg.toml to 943 in their functional modes; each has
its own design file, so the workload of the power check runs at the period of
its grade. make exports 870, so the flow builds the faster grade. The port
budgets stay in picoseconds, since the neighbours are unchanged parts: the
943 ps sign-off of the same database then sees the same port delays and a
longer period.

Budget by path class
~~~~~~~~~~~~~~~~~~~~

Timing at SS with 25 ps of setup uncertainty, 5% late derates on cells and
nets (10% on the SRAM views) and the scan flop ``SDFHx1`` (66 ps clock to
output, 28 to 31 ps setup on the routes read). The budget is what a class
leaves for logic and wire in one cycle; the figures beside it are the
grade's first placement (clean build of cdef21b, ``make worst-paths
COUNT=20000`` on 3_3_place.odb, ideal clocks, placement estimate), in which
repair had already used its 44 ps margin.

.. list-table::
   :header-rows: 1

   * - class
     - budget at 870 ps
     - worst slack placed
   * - register to register, crossbar to lanes and within the lanes
     - 870 - 25 - 31 - 66 = 748 ps, less the clock tree's spread against the
       path (55.7 ps at SS in release 1.0)
     - +43.6 (crossbar to lane), +46.7 (lane to lane), +43.8 (configuration
       to lane)
   * - other register to register
     - the same 748 ps
     - +49.3 (sequencer to motion store), +59.6 (temporal unit)
   * - SRAM read: the macro's fixed 218 ps access, 239.8 ps with the 10%
       derate, from its clock pin, which the tree puts 55 ps ahead of the
       registers at SS
     - 870 - 25 - 31 - 240 - 55 = 519 ps
     - +513.1
   * - SRAM write: the macro's fixed 50 ps setup, at a clock pin 55 ps
       early
     - 870 - 25 - 50 - 66 - 55 = 674 ps
     - +110.1 (+69.3 after the tree, placement estimate)
   * - east inputs, 377 ps outside
     - 870 - 377 - 25 - 31 = 437 ps to a register; less where the endpoint
       is a clock gate, whose clock pin is ahead of the mean register
       arrival that the port delay counts from
     - +121.2
   * - east input into a clock gate's enable (``list_ready`` into the
       output register's gate)
     - 870 - 377 - 25 - 49 = 419 ps, less the gate's clock lead over the
       mean register arrival (221 ps on the first build): 198 ps
     - hidden with ideal clocks; +28.3 after global route on the first
       build
   * - east outputs, 424 ps outside
     - 870 - 424 - 25 - 66 = 355 ps
     - +156.7
   * - west inputs and ``col_ready``, 519 ps outside
     - 870 - 519 - 25 - 31 = 295 ps in, 260 ps out
     - +45.6 in, +174.9 out
   * - AHB side, 1.0 ns each way at hclk (2 ns)
     - unchanged by the grade
     - +197.3
   * - scan ports in the functional mode, 40% of the period
     - 348 ps outside
     - +225.6
   * - core_clk to hclk and back, bounded by one core period
     - 870 ps less the launch and capture registers
     - +76.7 (fabric registers into the configuration unit)

Every class left placement at +42 ps or better. The SRAM reads, the AHB side
and the output ports keep well over 100 ps. The grade is set by register to
register paths from the crossbar and the configuration unit into the lanes,
by the west inputs, and by inputs into a clock gate's enable. The last class
is invisible at placement, since a clock gate's check moves with its clock
lead only once the tree is built, so it is judged from the clock tree stage
on (``make worst-paths PROPAGATED=1``, which names the class "to clock
gate").

Gates and repair margins
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 lost 34.2 ps from placement to routing: +29.4 ps placed,
+20.8 ps after global route and -4.8 ps routed before its ECO. The grade goes
past placement only at +42 ps or better at SS (the 8 ps goal plus that loss)
and past global route only at +34 ps or better (the goal plus 25.6 ps,
rounded up), until its own first routed build gives the losses again. These
losses are differences of worst slacks, which may sit at different endpoints.
On the fitted RC, single endpoints that failed once routed had up to 29 ps in
the estimate ("Repair margins before routing"), so a path that passes the
global-route gate by little can route under the goal. The routed ECO's
threshold swaps to a 10 ps margin cover that spread; a path that no swap can
speed up (every cell SLVT already) has to pass the gates with room. The
grade's first routed build gives the per-endpoint losses (``make
global-route-gap``, runs/speed_grade.rst), and the gates are set again from
them.

- No stage stops itself on a missed gate. ``make gates``, a step of ``make
  signoff``, reads the gates from the stage logs (+43 ps placed, +34 ps of
  SS setup and 10 ps of FF hold after global route) and fails on a miss.
- The third build, the first to route, lost 34.8 ps from placement and
  25.2 ps from global route to the routed layout, so the gates derived from
  it are +43 ps placed and +34 ps after global route. The 44 ps placement
  margin covers the first. Its single endpoints lost up to 36.6 ps, which
  the routed ECO's swaps took (runs/speed_grade.rst, "Gates and settings
  from the third build").

- Placement repairs setup to 44 ps: the 42 ps gate and 2 ps for detailed
  placement, which took 0.4 ps on the trial.
- The clock tree stage and global route repair setup to 34 ps, the
  global-route gate, so that global route starts at its margin.
- ``repair_timing`` stopped early on the trial: at +15.3 ps with 76
  endpoints inside the 42 ps margin and RSZ-0062, where a second call reached
  +42.2 ps with 45 more resizes. The flow's ``repair_setup`` therefore calls
  it again while a call gains 0.5 ps or more, four calls at most
  (runs/speed_grade.rst, "Placement trial").
- Global placement puts the first buffer of every input at its pin before
  legalization, since the SDC's BUFx2 drives the pin's own net and no repair
  buffers a net that a port drives. The third build's global placement had
  left ``cmd_ctu_x[1]``'s buffer 128 um from its pin (329.2 ps of slew at
  sign-off, limit 320 ps). This replaced the earlier rule of global route,
  which moved the buffer of an input under 60 ps of setup slack to its pin:
  a chosen bound, which left that slow pin net alone because its slack was
  ample. The input buffers that scan stitching adds for ``scan_in`` are not
  moved (the third build's longest, 141 um, passed sign-off's slew check).
- Global route repairs hold with a 34 ps setup margin, so that hold buffers
  leave the gate standing.
- After its last setup repair, global route removes setup repair's own
  buffers (``rebuffer*``) on the worst path of every endpoint still under
  34 ps, and routes the change again. On the fifth build one BUFx3 that
  repair had put after an OA211 held the all-SLVT ``col_valid`` to
  ``col_ready`` path at +22.9 ps, and further repair calls did not take it
  out. Removing it gave +34.1 ps on the sixth build, with FF hold at 10 ps.
- The routed ECO swaps threshold flavours to a 10 ps setup margin: the 8 ps
  goal and 2 ps for the routed hold ECO's new nets. Its hold swaps keep the
  same 10 ps.

Clock slew and SRAM clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third build failed sign-off's clock slew at TT (71.8 ps against 60 ps)
on two leaves below the gather's region2 and region3 clock gates. The tree
builder had placed their buffers at branch points that fell on line buffer
3, and legalization put them on the macro's west edge while their registers
stood east of it; the routed leaf nets went round the macro on M3. The clock
tree stage now moves every leaf buffer that stands more than 10 um from the
centre of its sinks to the sink nearest that centre, before the gated
branches are balanced and the SRAMs hung, so that the long wire lies on the
net above, which drives buffer inputs only.

The SRAM clock pins aim at 55 ps ahead of the mean register arrival at SS.
The feed search accepted the first tree buffer within 30 ps of the wanted
arrival, which let ``g_bank[4]`` stand 84 ps ahead at sign-off against the
project's own 80 ps bound; it now opens at 10 ps, widens by 10 ps, and runs
up to five rounds.

SLVT budget
~~~~~~~~~~~

The limit is 25% of the instances that ``make vt-share`` counts: every cell
with a signal pin, so fill, taps and decaps are left out. Synthesis still
maps to LVT and RVT only (with SLVT allowed, ABC made 30% of the cells SLVT
at 943 ps, over the limit), and only repair and the routed ECO swap to SLVT,
on the paths that need it. The budget splits the limit so that no stage can
take it alone:

- placement repair: 5% of the counted cells;
- the clock tree stage and global route, with their repair: 10% more;
- the routed ECO, setup and slew swaps: 5% more;
- 5% kept for ECOs on the released database. Release 1.1's hold ECO made
  48 changes in about 66,000 cells (0.07%, and all of them to RVT), so 5%
  covers an ECO about seventy times that size.

The split is an allocation, not a measured need. Each stage reports its
share (``report_vt_share``, whose count includes taps and, at the end, fill,
so it reads lower than ``make vt-share``), and ``make vt-share`` judges the
final database against the 25% limit. No stage stops on its share; ``make
gates`` fails when a stage's logged share exceeds the split so far (5% at
placement, 15% at the clock tree stage and global route, 20% after). Measured on the first
build: 1.0% after placement and 2.5% after the clock tree stage; the later
figures are in runs/speed_grade.rst.

RTL changes
~~~~~~~~~~~

None. The order of cost was threshold swaps, then RTL changes only where a
placed report shows a path that swaps cannot close against the +42 ps gate,
then flow settings. With repair called again, every class left placement at
+43.6 ps or better, so no placed path calls for an RTL change, and the RTL,
the locked testbench, the mutants, coverage and equivalence of release 1.1
stand unchanged. The loop stays at 7 cycles beyond the list beats (21 of the
22 allowed at three lanes).

The first known candidate was prepared and not adopted: a registered
one-hot copy of the crossbar's beat number in each lane, loaded with the
crossbar register, which removes the beat select's buffer tree of about 140
ps between the crossbar and each lane's stage-1 logic (``xbar_beat[3]`` to
``g_lane[2].u_lane/s1_orig[20]``, +34.2 ps after global route). It adds 42
flops and three clock gates and keeps the loop at 7 cycles. The locked
testbench passed on it at 870 ps (16 of 16 items); placement, mutants and
equivalence were not run on it. It stays the first change should a routed
build show that class short.

Routed hold ECO
~~~~~~~~~~~~~~~

Global route repairs hold to 10 ps, as in release 1.0. Carrying +6 ps of FF
hold through routing would take a margin near 22 ps, and release 1.0's
measurements counted 10,674 endpoints under 20 ps, so the routed hold ECO of
release 1.1 (threshold swaps first, then buffers; eco/hold_swaps.tcl,
eco/hold.tcl, eco/route.tcl and eco/final.tcl) is a planned stage of the
flow. It takes FF hold to +6 ps and keeps SS setup at +8 ps, each with the
2 ps for new nets of the "Hold margin for the chip" section, and both are
goals of the grade's configuration in both modes. Its route finds pins
without access points from the router's own DRT-1231 messages and runs
again with their nets unrouted; no flow input names a pin or net of one
build. ``make hold-endpoints`` counts the endpoints under 6 ps before and
after the stage.

Power and drop
~~~~~~~~~~~~~~

Each SRAM access costs the same energy at 870 ps, so the grade's limits
scale the specified macro power by 943/870: 30.6 mW for the thirteen macros,
against 28.2 mW. The workload of the grade's power check runs at
``+period_ns=0.870``. Static drop scales with the current, so release 1.1's
1.50% would read about 1.63% at the grade's rate, under the 2.4% limit at
the workload's power; this is an estimate until sign-off's ``ir`` reads the
grade's database.

Scan enable in the flow
~~~~~~~~~~~~~~~~~~~~~~~

The flow times ``scan_en`` and ``test_mode`` as live inputs with no
multicycle, so that shift paths get hold repair. That makes every scan-enable
pin a one-cycle path at 870 ps in the flow, which sign-off never times
(``func`` holds ``scan_en`` at 0, ``shift`` runs at 10 ns). Repair therefore
spends swaps on these pins: the worst endpoint before repair at the clock
tree stage of the first build was a scan-enable pin (-262.5 ps). It costs
area and SLVT, not sign-off timing, and is left as it is for this release.

Crossing mends (release 1.3)
----------------------------

Release 1.3 mends the commit and reset crossings between the register port and
the core, as the interface describes under "Commit and register sets",
"Registers" and "Reset", and changes nothing else in the function. It is made
as an ECO on release 1.2's routed final database, so that both grades keep
their closure. Release 1.2's RTL, constraints, flow scripts and testbench stay
as they are and make rebuilds its database from them. The RTL change is
``eco/crossing/rtl.patch``, followed by ``eco/col_window/rtl.patch``, which
mends the collocated window's fill assertion and so adds nothing to the
netlist. The testbench changes are ``eco/crossing/tb.patch`` and
``eco/col_window/tb.patch``. Make applies all four to copies under
``build/eco``.

Change by unit
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - RTL change
     - new flops
     - ECO logic
   * - ``u_regs``
     - commit tag toggled by each COMMIT and cleared by a core reset, tag
       returned with the acknowledge, core signals' synchronizer without
       ``hresetn``
     - 3
     - tag register and the acknowledge tag's two stages, the tag compare at
       the D pin of ``commit_req``, the raw values ORed into the
       synchronizers' D pins while ``hresetn`` is low (28 cells)
   * - ``u_config``
     - tag of the copied request, no acknowledge for a request whose tag
       changed, reset indication held until CORE_RESET is seen
     - 5
     - two-stage synchronizer of the tag and of CORE_RESET, the copied tag,
       the tag compare at the D pins of ``commit_ack`` and ``dropped``, the
       hold at ``core_in_reset`` (28 cells)

The tag is one bit. The fabric opens no new request until COMMIT_OPEN reads 0
or ``hresetn`` has cut the old one, so a stale acknowledge meets the tag of
the request after the one it answers. It could meet its own tag again only
after two COMMITs, each cut by ``hresetn``, while it stands. The acknowledge
of a cut request stands only until the core sees the request low, two to
three ``clk`` cycles after ``hresetn``, where two COMMITs with ``hresetn``
between them take at least five ``hclk`` cycles. That bound rests on the
clocks' ratio and is not covered by a run.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

Every new path starts and ends at a register of one clock, or crosses
between the clocks through a two-stage synchronizer that the existing
``set_max_delay`` of one core period bounds. On ``hclk`` the tag compare
and the OR at the synchronizers' D pins have 2.0 ns. On ``core_clk`` the
deepest new term is the tag compare into ``commit_ack`` and ``dropped``,
two gates behind the synchronizer's output. ``make cr-paths
CR_PATHS_NETLIST=1`` (the script of 79fb3fc) on release 1.3's routed
database (its netlist, with its SPEF) reads:

.. list-table::
   :header-rows: 1

   * - register group
     - SS setup
     - FF hold
   * - configuration, handshake (``commit_ack``, ``dropped``, ``core_in_reset``)
     - +127.2 ps
     - +32.4 ps
   * - configuration, fabric synchronizer
     - +325.4 ps
     - +35.6 ps
   * - register port, commit (``commit_req``, ``commit_tag``)
     - +581.2 ps
     - +12.1 ps
   * - register port, core synchronizer
     - +508.1 ps
     - +9.3 ps

The netlist is read in place of the database because the four
``u_config/u_sync_fabric`` registers stand at the top of the database's
module tree, where a SPEF read onto the database leaves their nets
unannotated (run record "Crossing ECO (release 1.3)", "Database hierarchy of
the new u_config registers").

ECO steps
~~~~~~~~~

- ``make cr-logic`` maps ``eco/crossing/logic.sv`` to the kit's LVT and RVT
  cells, one module per unit, with the new registers named as synthesis
  names the patched RTL's.
- ``eco/crossing/insert.tcl`` takes the fill out, locks every cell, adds the
  cells and ties them to register pins and buffered ports
  (``eco/crossing/anchors.tcl``), places them at the relaxed mean of what
  they connect to, legalizes them, gives each new register the nearest clock
  leaf of its own root, stitches it into a chain of its clock, and repairs
  the new logic with the release's untouched nets marked don't-touch. A
  release cell that the repair resizes is set back; only its threshold
  voltage may change.
- ``eco/crossing/route.tcl`` routes the changed nets, first unrouting every
  net that has a split wire end on one of its own pins (the cause of
  DRT-1231), keeps release 1.2's rule for pins without access points, stops
  if violations remain, and puts the fill back.
- Release 1.2's post-route stages (routed ECO, final views, routed hold ECO)
  then run on the result in ``build/flow_cr``. Their hold ECO route there is
  ``eco/crossing/route.tcl`` too, run from and to the hold ECO's databases.

The [frozen] table of the crossing configurations keeps ports, pins, pin
order, outline and placement. It leaves out netlist and logic (the change is
functional), clock_tree (its leaves gain the new registers), base_layers
(new cells fill free sites) and the wire layers (changed nets are routed
again).

Each new register goes in behind the nearest register of a chain of its own
clock whose successor reads its output directly, at most three to a core
chain. A new synchronizer's first stage goes in together with its second
stage behind it, and no register goes in behind a first stage, so that every
first stage is followed by its second. The core chains grow from 666 to 668
flops to 666 to 670, and the ``hclk`` chain from 631 to 634, below the
longest core chain.

Long-term references (deferred)
-------------------------------

This change is planned and not in any release. Its patches and ECO scripts
stay in ``eco/long_term`` and run at commit d981da5, where the make targets
``lt-logic`` to ``lt-final`` and its sign-off configurations stand. No
insertion of it has routed clean (runs/long_term_eco.rst).

The change adds long-term reference pictures to the temporal candidate, with
the register LONG_TERM and the cut-commit rule that the interface describes at
that commit. It is made as an
ECO on release 1.2's routed final database, so that both grades keep their
closure. Release 1.2's RTL, constraints, flow scripts and testbench stay as
they are and make rebuilds its database from them. The RTL change is
``eco/long_term/rtl.patch`` and the testbench change ``eco/long_term/tb.patch``,
both applied by make to copies under ``build/eco``.

Change by unit
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - RTL change
     - new flops
     - ECO logic
   * - ``u_regs``
     - LONG_TERM at word 7 on ``hclk``, reset by ``hresetn``, in the protected
       and bypassed addresses and the read mux
     - 18
     - decode, ERROR, the register's load and the read path, ORed into the D
       pins of ``hrdata``, ``hreadyout``, ``hresp`` and ``data_write``
   * - ``u_config``
     - long-term flags in the next and active sets (no reset), unscaled
       vectors between two long-term pictures, the cut-commit flag
       ``next_cut``
     - 37
     - the copy and arm terms of a cut set at the D pins of ``arm``,
       ``compute``, ``select_step``, ``entry``, ``next_no_backward`` and the
       direct fields' clock gate, the long-term term at ``unscaled_l0/l1``
   * - ``u_temporal``
     - per-list flag cleared when exactly one reference is long-term
     - 0
     - the flags' 32:1 select and compare, ANDed into the D pins of
       ``select_avail``
   * - ``mrg_lane`` (three)
     - bottom-right or centre block chosen per list
     - 0
     - the centre block's list where release 1.2 left it empty, ORed into the
       temporal candidate's own nets
   * - ``u_regs``, crossing mends
     - commit tag, tag returned with the acknowledge, synchronizers on
       ``hclk`` without ``hresetn``
     - 3
     - tag register and its synchronizer, the tag compare at the D pin of
       ``commit_req``, the raw values ORed into the synchronizers' D pins
       while ``hresetn`` is low
   * - ``u_config``, crossing mends
     - tag of the copied request, reset indication held until CORE_RESET is seen
     - 5
     - synchronizer of the tag and CORE_RESET, the copied tag, the tag
       compare at the D pins of ``commit_ack`` and ``dropped`` and in the cut
       term, the hold at ``core_in_reset``

We carry the 18 flags into the sets and decide in ``u_temporal``, not 32
usable bits per set as first planned: 36 flops against 64, and the flag
select has the depth of the factor select beside it. The new ``cfg_t``
fields lead the structure, so that every older field keeps its bits and
every register of the sets its name.

The cut-commit rule keeps ``arm`` high after a computation that ends without
acknowledge, so ``next_busy`` stays high and a slice start waits, and lets
the next copy start under ``slice_hold`` while ``next_cut`` is set, since the
waiting slice start is what raised it. ``next_busy`` and the sequencer are
untouched, which keeps the ECO away from the sequencer's ``start`` term.

The lane
~~~~~~~~

Release 1.2 takes the bottom-right block for both lists when it is usable
for either. The lists of 1.3 differ from that only where the bottom-right
block gives one list and not the other. Release 1.2's candidate then carries
that list empty, so the new candidate is release 1.2's candidate ORed with
the centre block's list for that case. A first trial ORed it in at the D
pins of the stage 1 registers, gated by the candidate's list position. The
position comes from the count of spatial candidates, the end of the grade's
tightest class, and the trial on the rebuilt release's ``6_final`` database
placed the lane at -325.4 ps at SS. The ECO therefore ORs the fix into the
temporal candidate's own nets ahead of the position muxes, where the
collocated data has about 84 ps of slack (``u_temporal/tcol`` to
``s1_orig``, release 1.2's final database). Synthesis keeps no name on those
nets, so ``eco/long_term/match.py`` finds them: it simulates the release's
netlist from 512 random register states, compares every net with the
candidate as release 1.2's RTL defines it, and moves to the new net only the
loads whose logic ends at the candidate's stage 1 registers of the same lane
without passing another candidate net. On the rebuilt release (58dbe5a) it found 410
nets for the 68 signals of the three lanes and moves 1,002 loads, six pairs
of AND3 inputs in lane 2 among them, where synthesis forms an out-of-range
flag only at its register's gate; 10 loads that also reach other registers
keep the old value. Sign-off's ``equiv`` and ``rtl`` passed on that inserted
netlist (runs/long_term_eco.rst).

ECO steps
~~~~~~~~~

- ``make lt-logic`` maps ``eco/long_term/logic.sv`` to the kit's LVT and RVT
  cells, one module per unit, with the new registers named as synthesis
  names the patched RTL's.
- ``eco/long_term/match.py`` finds the lanes' candidate nets.
- ``eco/long_term/insert.tcl`` takes the fill out, locks every cell, adds the
  cells and ties them to register pins and buffered ports
  (``eco/long_term/anchors.tcl``), places them at the relaxed mean of what
  they connect to, spreads them so that a 10 um square takes new logic
  only while it stays within 70% of its row area and within the start
  database's 90th percentile of signal pins per square (the gates on
  candidate nets stay put; insertions without these limits did not route),
  legalizes them, gives each new register the nearest
  clock leaf of its own root, stitches it into a chain of its clock, and
  repairs the new logic with the release's untouched nets marked
  don't-touch. A release cell that the repair resizes is set back; only its
  threshold voltage may change.
- ``eco/long_term/route.tcl`` routes the changed nets, first unrouting every
  net that has a split wire end on one of its own pins (the cause of
  DRT-1231), keeps release 1.2's rule for pins without access points, stops
  if violations remain, and puts the fill back.
- Release 1.2's post-route stages (routed ECO, final views, routed hold ECO)
  then run on the result in ``build/flow_lt``. Their hold ECO route there
  is ``eco/long_term/route.tcl`` too, run from and to the hold ECO's
  databases, so that it has the split-end rule.

The [frozen] table of the long-term configurations keeps ports, pins, pin
order, outline and placement. It leaves out netlist and logic (the change is
functional), clock_tree (its leaves gain the new registers), base_layers
(new cells fill free sites) and the wire layers (changed nets are routed
again).

Scan chains
~~~~~~~~~~~

Each new register goes in behind the nearest register of a chain of its own
clock whose successor reads its output directly, at most three to a core
chain. The core chains grow from 666 to 668 flops to 667 to 671, and the
``hclk`` chain from 631 to 652, below the longest core chain.
