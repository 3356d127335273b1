Speed grade at 870 ps
=====================

Runs of the 1.15 GHz grade: 870 ps at SS on ``core_clk``, with scan flops,
clock gates, 5% derates (10% on the SRAM views), 25 ps of setup uncertainty
and release 1.1's RTL. Timing is at SS in the functional mode unless a line
says otherwise.

Placement trial
---------------

Synthesis and placement at 870 ps ran at 75121af (``make place
FLOW_BUILD=build/trial_a NUM_CORES=6``, 7 min), with the placement repair
margin at 42 ps. Before repair the worst slack was -192.5 ps against the
margin. ``repair_timing`` then stopped early:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -192.493 |   -12214.6 |  -120869.0 |   2202 | g_lane\[2\].u_lane/out_list\[288\]$_DFF_P_/D
    final |      10 |     796 |       11 |      0 |     5 |    +0.0% |   15.295 |    -6000.0 |        0.0 |     76 | u_col_window/used\[1\]$_SDFF_PN0_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

After detailed placement the worst slack was +15.7 ps, 76 endpoints lay
inside the margin, and 0.9% of the cells were SLVT. The worst 100 endpoints
(``make worst-paths``) fell into four classes:

::

   west input                               5 endpoints, worst     15.7 ps
   reg to reg u_crossbar to lane           38 endpoints, worst     26.7 ps
   reg to reg u_config to lane             48 endpoints, worst     28.9 ps
   reg to reg u_sequencer to u_motion_store     7 endpoints, worst     32.9 ps

The worst path, ``col_valid`` into ``u_col_window/used[1]``, ran through six
RVT gates, which a threshold swap speeds up, so the repair itself had stopped
short. Three variants of the repair step ran on the trial's stitched
database, each a session of its own:

.. list-table::
   :header-rows: 1

   * - variant
     - after repair
     - after detailed placement
     - SLVT
   * - ``-max_passes 10000 -max_iterations 100000``
     - +15.3 ps, unchanged
     - +15.7 ps
     - 0.9%
   * - a second ``repair_timing`` call at the same margin
     - +42.2 ps (45 more resizes)
     - +41.8 ps
     - 1.0%
   * - ``repair_setup 44``: calls again while a call gains 0.5 ps, at a
       44 ps margin (the 42 ps gate and 2 ps for detailed placement)
     - two calls
     - +43.6 ps
     - 1.0%

The third went into the flow (cdef21b), at placement, after the clock tree
and at global route. No RTL change was called for: threshold swaps closed
every class to the gate.

First build
-----------

The clean clone of cdef21b ran ``make signoff NUM_CORES=12
SIGNOFF_RECORD=1``.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - SS setup
     - FF hold
     - SLVT
   * - placement
     - 75 s
     - +43.6 ps (calls: +15.3, +44.1)
     - 
     - 1.0%
   * - clock tree and repair
     - 924 s
     - -262.5 ps before repair, +33.7 ps after (calls: +15.9, +34.0); 3,132
       hold buffers
     - +6.6 ps
     - 2.5%
   * - global route and repair
     - 791 s
     - -46.8 ps before repair, +28.3 ps after (calls: +18.8, +28.3, +28.3);
       197 hold buffers
     - +10.0 ps
     - 

Placement passed its +42 ps gate. Global route missed its +34 ps gate by
5.7 ps at one endpoint: every other endpoint had +34.1 ps or more.

::

   Startpoint: list_ready (input port clocked by core_clk)
   Endpoint: u_list_out/u_out_gate/u_icg
             (rising clock gating-check end-point clocked by core_clk)
                         407.4  407.4   clock network delay (propagated)
                         377.0  784.4 ^ input external delay
        1   20.0  161.6   78.7  863.1 ^ list_ready (in)
        2    2.7   17.3   26.6  889.7 ^ input754/Y (BUFx12f_ASAP7_75t_SL)
        4    4.0   32.2   16.6  906.3 v u_list_out/_4079_/Y (NOR2x2_ASAP7_75t_SL)
        2    1.9   18.8   13.3  919.6 ^ u_list_out/_4080_/Y (INVx2_ASAP7_75t_SL)
        1   10.9   37.0   27.4  947.0 ^ u_list_out/_4084_/Y (AND2x4_ASAP7_75t_SL)
                   41.1    6.8  953.8 ^ u_list_out/u_out_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
                         186.1 1056.1   clock network delay (propagated)
                         -49.0  982.0   library setup time
                                 28.3   slack (MET)

Every cell on the path is SLVT already. The port delay counts from the mean
register arrival (407.4 ps) while the output clock gate's clock pin sits
221 ps earlier in the tree, and the input buffer stands 61 um from the port
(port at x = 178.0 um, buffer at 116.8 um), so the port's own net carries
20 fF. Neither a swap nor repair at global route reaches it. The run went
on into detailed routing, which was stopped in its third iteration (3,612
violations) once the cause was read, so the first build has no routed
database.

Second build
------------

The fix went into global route (9423687): the first buffer of each input with
less than 60 ps of setup slack after the tree is placed beside its pin, and
hold repair keeps a 34 ps setup margin. On the first build's tree database a
trial session read ``list_ready``'s slack at 38.7 ps with its buffer upsized
in place and 73.4 ps with the buffer at the pin. The clean clone pulled the
commit and rebuilt from global route, which moved five buffers:

::

   Input buffer input708 of col_valid (32.8 ps) moved from (1.2, 68.0) to its pin at (1.1, 67.9) um
   Input buffer input754 of list_ready (40.6 ps) moved from (116.8, 98.8) to its pin at (176.8, 94.1) um
   Input buffer input755 of rst_n (12.4 ps) moved from (88.7, 140.9) to its pin at (89.1, 141.2) um
   Input buffer input756 of scan_en (28.2 ps) moved from (34.4, 132.3) to its pin at (34.8, 141.2) um
   Input buffer u_sequencer/_0617_ of wb_valid (37.4 ps) moved from (115.9, 100.7) to its pin at (176.8, 110.9) um

Setup repair reached +34.2 ps in two calls, and hold repair added 243
buffers. The stage still ended under its gate, at one endpoint:

::

   Repaired global route slow setup: worst -0.8 ps, total -0.8 ps
   Repaired global route fast hold: worst 10.0 ps, total 0.0 ps

        2    2.0   37.2   69.0  479.4 v u_crossbar/xbar_slot[465]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        2   10.2  158.4   83.7  563.1 ^ u_crossbar/_2212_/Y (INVx1_ASAP7_75t_R)
        1    1.2   19.9   94.7  657.9 v g_lane[1].u_lane/_6400_/Y (XNOR2x2_ASAP7_75t_R)
   ...
                                 -0.8   slack (VIOLATED)

The list_ready path no longer appears among the 20 worst. The miss came after
the repairs, when the hold buffers were legalized and routed incrementally: an
RVT inverter of the crossbar now drove a 10 fF net at a 158 ps slew. The stage
has no setup repair after that step, so a8aec6a adds one (``repair_setup
34`` on the re-routed estimate, then an incremental route of its changes).
Detailed routing had started and was stopped again; the third build rebuilt
from global route.

Third build
-----------

The clean clone pulled a8aec6a and rebuilt from global route. The extra
setup repair after the hold buffers took one call:

::

   Setup repair call 1 at a 34 ps margin: worst slack 10.1 ps
   Setup repair call 2 at a 34 ps margin: worst slack 34.2 ps
   [INFO RSZ-0032] Inserted 243 hold buffers.
   Setup repair call 1 at a 34 ps margin: worst slack 34.0 ps
   Repaired global route slow setup: worst 34.0 ps, total 0.0 ps
   Repaired global route fast hold: worst 10.0 ps, total 0.0 ps
   Threshold SLVT: 2367 of 65801 cells (3.6%)

Global route passed its +34 ps gate with no overflow, in 941 s. The worst
endpoints lie at +34.0 to +34.9 ps: ``col_valid`` into ``col_ready``, lane
stage 2 and the crossbar into lane stage 1, the configuration unit into the
lane outputs, and ``list_ready`` into the output clock gate at +34.9 ps
(+28.3 ps on the first build).

Detailed routing converged in 2,630 s: 19,825 violations after iteration 0,
4,386 after iteration 1, then 3,499, 121, 3 and 0. The routed ECO read the
routed extraction and needed one swap:

::

   Routed slow setup: worst 8.8 ps, total 0.0 ps
   Routed fast hold: worst 1.4 ps, total 0.0 ps
   ECO setup and slew slow setup: worst 14.8 ps, total 0.0 ps
   ECO: 1 cells swapped for setup and slew, no cell moved, added or resized
   ECO: hold round 0, 0 fast-corner hold misses, 0 cells swapped to RVT

Gates and settings from the third build
---------------------------------------

``make global-route-gap`` compared the third build's global route with its
routed extraction (``GAP_RC`` set to the stage's twelve ``set_layer_rc``
lines, three threads, beside the clean build):

.. list-table::
   :header-rows: 1

   * - figure
     - setup, SS
     - hold, FF
   * - worst slack, global route and routed
     - +34.3 (+34.0 in the stage), +8.8
     - +10.0, +1.4
   * - 100 worst routed endpoints, routed minus estimate: mean, deviation,
       range
     - -17.1, 7.9, -36.6 to -4.8
     - -3.8, 2.2, -13.9 to -1.1
   * - the same, launch, data and required parts (means)
     - +21.3, -13.6, -24.8
     - -14.3, -1.4, +11.9
   * - endpoints failing when routed
     - 0
     - 0

From placement (+43.6 ps) to routing (+8.8 ps) the grade lost 34.8 ps of
worst slack, and from global route (+34.0 ps) 25.2 ps. The gates derived
from its own losses are +43 ps placed (8 + 34.8, rounded up) and +34 ps after
global route (8 + 25.2, rounded up), so the global-route gate stands and the
placement gate moves from 42 to 43 ps, which the placement margin of 44 ps
already covers. Single endpoints lost up to 36.6 ps (``xbar_slot[539]``,
+55.5 to +18.9 ps), more than the gate allows for, and the routed ECO's
threshold swaps take that spread: one swap lifted the worst endpoint from
+8.8 to +14.8 ps. The unit RC fitted again on this build is within 0.3% of
the committed values on M2 to M7 in resistance and within 2.7% in
capacitance (the report's proposed correction).

The settings that rested on one build of release 1.0, measured again:

- Hold margin of 10 ps at global route: the worst routed FF hold was
  +1.4 ps, no endpoint failed, and the worst single loss was 13.9 ps (release
  1.0: 18.6 ps and one miss). The routed hold ECO takes what is left to
  8 ps, so the margin holds on this build.
- Fanout bound of 24: no net of this build has more than 24 loads, so the
  ratio above the bound could not be measured again. Up to 24 loads the
  largest routed-over-estimate slew ratio is 1.31 (1.32 in release 1.0).
- Slew margin of 18%: over 3,603 nets of 8 to 24 loads, the worst routed
  slew is 265.9 ps (``net9599``, 24 loads, estimate 261.2 ps), no net is
  over 320 ps, and the largest excess is 45.4 ps (release 1.0: 48.3 ps), so
  an estimate at the 262.4 ps bound routes at 307.8 ps at most by that
  measure. Where the estimate is 150 ps or more, the largest ratio is 1.255
  (``g_lane[2].u_lane/net8855``, 178.0 to 223.4 ps), above the 1.21 that the
  margin was derived from; by that measure an estimate at the bound would
  route at 329.3 ps, and a margin of 21% would be needed. The margin was not
  changed in this build, since no net came near the bound (the largest
  estimate was 261.2 ps at a ratio of 1.02).

Routed hold ECO and sign-off of the third build
-----------------------------------------------

The routed hold ECO swapped 30 cells to RVT and added one hold buffer, which
took FF hold from +1.4 to +8.0 ps in its session at +14.8 ps of SS setup.
Its first route stopped after 1,268 s on a pin of a net that the ECO had not
touched:

::

   [ERROR DRT-1231] Pin u_config/cfg_active\[285\]$_SDFF_PN0_/D does not have access point

make took the pin from the log and ran the route again with that net
unrouted (``Hold ECO route: u_config/_2018_ unrouted for
u_config/cfg_active\[285\]$_SDFF_PN0_/D``). The second run reached 0
violations in 1,374 s, and the final stage read +14.7 ps of SS setup and
+7.0 ps of FF hold. ``make hold-endpoints`` counted, in each mode, nine
endpoints under 6 ps before the stage (5 register to register, 4 scan links,
no port or SRAM pin) and none after it.

The sign-off steps ran at bc8702b. The 870 ps configuration:

::

   FAIL  electrical   11 of 13 items passed, 128 s
           fail slew/func/SS: 1 pins over; worst input618/A 0.3292 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst input618/A 0.3292 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 948 s
           fail slew/func/TT: 71.838 ps (at most 60), u_gather/corner_region2[27]$_DFF_P_/CLK; 17 of 10635 pins over
           fail slew/shift/TT: 71.838 ps (at most 60), u_gather/corner_region2[27]$_DFF_P_/CLK; 17 of 10635 pins over
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL guttera_mrg_1g15 (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off of ``guttera_mrg_1g15``)
     - value
     - limit or goal
   * - SS setup, ``func`` and ``shift``
     - +14.66 ps, +5,153 ps
     - at least +8 ps
   * - FF hold, both modes
     - +7.04 ps
     - at least +6 ps
   * - static drop at the workload's burst (estimate)
     - 1.65% (11.57 mV)
     - 2.4%
   * - power at the burst, macros at 943/870 of the specified figures
       (estimate)
     - 52.66 mW, of it 30.64 mW in the macros
     -
   * - coverage; mutants, all and control
     - 100% lines, 99.3% branches; 96.7% and 85.0%
     - 90%; 85% and 70%
   * - port register skew, ``core_clk`` at SS
     - 25.1 ps
     -

Every timing goal is met. The slew miss is on the net from the
``cmd_ctu_x[1]`` pin to its input buffer, which global placement put 128 um
away, so the specified BUFx2 driver of the pin drives that whole length. The
flow's slew repair does not buffer a net driven by a port, so no stage saw
it. In all 277 inputs have their first cell more than 30 um from the pin, and all but this one are under
the limit. The clock slew miss lies below the gather's region2 clock gate, on
the leaf net ``clknet_3_3_0_u_gather/region2_clk`` (a BUFx12 driving ten
sinks over 26 x 12 um). The project's clock report failed one item at SS:
the clock pins of ``u_motion_store/g_bank[4]`` stand -84.0 and -83.0 ps from
the mean register arrival, over its own 80 ps bound. All three are in
signoff/pending.

The own checks on this database passed otherwise: the layout check, SLVT
share 3.83% (2,368 of 61,753 cells), clock report at TT and FF, views (17
files), the view check, the abstract comparison with release 1.1
(``ABSTRACT COMPARE PASS``), flat timing at every mode and corner, the SPEF
comparison (63,261 nets) and the GDS read-back (148,550 instances).

A fourth attempt, on the slew miss
----------------------------------

9071d2f let the routed hold ECO move every input buffer whose input slew is
over the flow's 262.4 ps target beside its pin, as BUFx12f, and route its
nets again. It ran on a copy of the third build's database, whose stages
before the hold ECO have the same inputs, and moved three buffers
(``cmd_ctu_x[1]`` at 329.3 ps, ``cmd_ctu_y[3]`` at 273.0 ps and
``cmd_ctu_x[4]`` at 265.2 ps). The hold repair that followed then stopped:

::

   [ERROR EST-0104] inconsistent parasitics state

The buffers had moved after the routed extraction was read, so their nets had
neither that extraction nor an estimate. The change was reverted (b4349c5).
Moving the buffers before placement ends, by their pin net's length, is the
fix that remains; it needs a build from global placement on, which did not
fit in this session.

The steps ended:

::

   failed steps: signoff-1g15 clock-tree-SS eco-summary-rejects-stale signoff-943
   26 passed, 4 failed

``eco-summary-rejects-stale`` replays the one-session ECO of release 1.0 on
``5_route.odb``. On this database it found no setup endpoint under its 5 ps
margin and no hold miss, made no trial swap, and so the stale summary it
must catch never arose (``One-session ECO slow setup: worst path 8.8 ps``).
The 943 ps configuration on the same database passed and failed the same
checks as the 870 ps one (26 passed; ``electrical`` and ``clocks``), with
+87.66 ps of SS setup and +7.04 ps of FF hold. Both configurations wrote
their figures to runs/signoff.csv.

Fifth build: input buffers at their pins, clock leaves beside their sinks
-------------------------------------------------------------------------

The slew misses of the third build had two causes, each read from its
database:

- ``cmd_ctu_x[1]``: global placement left the input's first buffer 128 um
  from its pin, and no repair buffers a net that a port drives. On the third
  build 277 inputs had their first cell more than 30 um from the pin.
- the clock slew at TT: sign-off's 17 pins over 60 ps were the nine sinks of
  ``clknet_3_3_0_u_gather/region2_clk`` (65.8 to 71.8 ps) and eight of
  ``clknet_3_3_0_u_gather/region3_clk`` (60.3 to 64.6 ps), timed on the
  final database and extraction at TT. Both leaf buffers stood at x = 59 um,
  on the west edge of line buffer 3 (x 60.7 to 77.4 um, y 24.4 to 66.4 um),
  and their registers at x = 79 to 85 um east of it; the routed leaf net of
  region2 ran south of the macro to y = 15.8 um and back up on M3. The tree
  builder had placed them at branch points that fell on the macro. The
  placement estimate at the clock tree stage had read 41 ps at most, since
  it does not see the detour.
- ``g_bank[4]``'s SRAM clock: the clock tree stage had already put it at
  302.1 ps against a target of 331.6 ps (the mean register arrival less
  55 ps); the feed search accepted any tree buffer within 30 ps of the
  wanted arrival.

381219f put every input's first buffer at its pin after global placement,
moved every clock leaf buffer more than 10 um from the centre of its sinks
to the sink nearest it, opened the SRAM feed search at 10 ps (in 10 ps
steps, up to five rounds), and dropped global route's move of inputs under
60 ps. The build is a clean clone of 381219f, ``make signoff NUM_CORES=12
SIGNOFF_RECORD=1``, from synthesis on; 0987293 and ae813ab (the planted
hold misses of ``eco-summary-bad`` and ``make gates``, neither read by a
stage) were pulled into the clone before its steps began.

::

   Input buffers put at their pins: 662, the farthest had stood 132.9 um away
   worst slack max 43.6                                      (placement)
   Clock leaf buffers moved beside their sinks: 37
   Repaired clock tree slow setup: worst 31.7 ps, total 0.0 ps
   Repaired global route slow setup: worst 22.9 ps, total 0.0 ps
   Repaired global route fast hold: worst 10.0 ps, total 0.0 ps
   Repaired global route: worst clock pin slew 51.0 ps at SS, u_motion_store/g_bank\[1\].u_bank/u_macro/wclk
   Input pin nets: longest 140.9 um (scan_in[14]), 10 over 20 um
   Routed slow setup: worst 12.1 ps, total 0.0 ps
   Routed fast hold: worst 4.3 ps, total 0.0 ps
   Hold ECO final slow setup: worst path 12.1 ps
   Hold ECO final fast hold: worst path 6.4 ps

The 37 leaves moved lay below the gather's gates (16, by 10.2 to 37.7 um),
the temporal unit's work gates (10), the register file's table gates (10)
and one configuration gate. The SRAM clock pins came out 45.4 to 64.3 ps ahead
of the mean register arrival of 386.8 ps at this stage, against 30.6 to
84.5 ps on the third build.

Global route missed its +34 ps gate. Two endpoints lay under it, both from
``col_valid`` into the collocated window: ``col_ready`` at +22.9 ps and
``used[2]`` at +30.7 ps; every other endpoint was at +34.0 ps or better.
Every cell of the ``col_ready`` path is already SLVT. Against the third
build (+34.0 ps on the same endpoint, with launch and capture clocks of
406.0 and 337.4 ps there, 405.8 and 336.4 ps here), the path carries a BUFx3 that repair inserted after the
OA211 on the way (``rebuffer10111``, 20.7 ps), and the three setup repair
calls could not take it out. The stage does not stop on a missed gate, and
detailed routing had started before its log was read, so the build went on
below the gate. On the third build this endpoint gained 1.0 ps from the
global-route estimate to the routed extraction (+35.4 to +36.4 ps, ``make
global-route-gap`` of that build); on this build it routed at +25.0 ps and
``used[2]`` at +32.0 ps (OpenSTA on ``6_final.odb`` with its SPEF at SS),
and the routed worst was +12.1 ps on a crossbar-to-lane path. ``make
gates`` records the miss.

The ten input pin nets over 20 um after global route are those of
``scan_in``: scan stitching adds their buffers beside the first flop of each
chain, after global placement, and they are not moved. On the third build's
final database ``scan_in[9]`` to ``[14]`` stood at the same lengths (88.6 to
141.0 um), and that build's sign-off passed their slew.

Detailed routing converged in 2,405 s (25,782 violations after iteration 0,
then 4,806, 3,903, 159, 9 and 0). The routed ECO made no swap (+12.1 ps
setup, +4.3 ps hold). The routed hold ECO swapped 69 cells to RVT in three
rounds and added no buffer. Its route stopped with DRT-1231 three times, at
pins of nets that it had not touched (``u_config/cfg_active[312]`` D,
``u_config/cfg_active[285]`` D, ``u_list_out/skid_data[380]`` SI). No
swapped cell stood within 1 um of the first two along their rows or within
0.3 um across them; the third was not looked at. The fourth run passed, in 1,151 to
1,315 s a run. The make rule then allowed four runs; it now allows eight and
keeps the pins found on the same hold ECO database when make is run again.

The first sign-off steps (at ae813ab) found both configurations clean but
for their pending rows: ``electrical`` and ``clocks`` each failed only on
``nothing fails under the pending row ...: remove the row``. The own checks
ended ``29 passed, 3 failed`` (the two sign-offs and ``gates``); the clock
report, the bad-input check of the stale summary with its planted misses,
and every other check passed. With the four rows that no longer failed
removed (2168b8e), ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` ran again
in the clone, found every stage up to date and ran the steps alone:

::

   PASS  electrical   13 of 13 items passed
   PASS  goals        4 of 4 items passed
   SIGNOFF PASS guttera_mrg_1g15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS guttera_mrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL global route setup 22.9 ps, gate 34.0 ps
   failed steps: gates
   31 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - figure (sign-off of ``guttera_mrg_1g15``)
     - third build
     - fifth build
     - limit or goal
   * - SS setup, ``func``
     - +14.66 ps
     - +12.14 ps
     - at least +8 ps
   * - FF hold, both modes
     - +7.04 ps
     - +6.41 ps
     - at least +6 ps
   * - worst data slew at SS
     - 329.2 ps (``input618/A``)
     - 285 ps (an SI pin in lane 1)
     - 320 ps
   * - worst clock slew at TT
     - 71.8 ps, 17 pins over
     - 25.8 ps
     - 60 ps
   * - SRAM clock pins from the mean register arrival at SS (own clock
       report)
     - -84.0 to -25.2 ps
     - -70.5 to -33.9 ps
     - 80 ps
   * - static drop at the burst (estimate)
     - 1.65%
     - 1.65%
     - 2.4%
   * - power at the burst, TT (estimate)
     - 52.66 mW
     - 52.65 mW
     -
   * - SLVT share (``make vt-share``)
     - 3.83%
     - 3.82%
     - 25%
   * - endpoints under 6 ps of FF hold before the routed hold ECO
     - nine a mode
     - five a mode
     -

What was not run on this build: ``make liberty-arcs`` (not a step of ``make
signoff``), and ``make global-route-gap``, so the 18% slew margin, the
fanout bound and the gates were not derived again from it.

Trial at global route: repair buffers on paths under the gate
-------------------------------------------------------------

Global route of the fifth build was run again from its clock tree database
(12 threads, scratch build folder, the head's ``flow/global_route.tcl`` at
47e27dd), with one step added after the last setup repair and before the
antenna repair. It collects the repair buffers (``rebuffer*``) on the worst
path of every endpoint under 34 ps of SS setup, removes them, and routes
the change incrementally:

::

   set names {}
   foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 34 -group_path_count 50 -endpoint_path_count 1] {
     foreach point [get_property $path points] {
       set pin [get_property $point pin]
       if {[get_property $pin direction] ne "output"} continue
       set name [get_full_name [get_cells -of_objects $pin]]
       if {[string match *rebuffer* $name] && [lsearch -exact $names $name] < 0} {
         lappend names $name
       }
     }
   }
   if {[llength $names]} {
     remove_buffers {*}$names
     global_route -start_incremental
     detailed_placement
     global_route -end_incremental
   }

Before the step the stage read the same two endpoints at the same slacks
as the build's global route; only those lines were compared. The step found
one buffer:

::

   Under the gate: u_col_window/col_ready$_SDFF_PN0_/D 22.9 ps
   Under the gate: u_col_window/used[2]$_SDFF_PN0_/D 30.7 ps
   Repair buffers on those paths: u_col_window/rebuffer10111
   After removal slow setup: worst 34.0 ps, total 0.0 ps
   After removal fast hold: worst 10.0 ps, total 0.0 ps

With that buffer gone, neither ``col_valid`` endpoint is among the ten
worst of its path group, the worst endpoint is a crossbar-to-lane path at
+34.0 ps, and FF hold keeps its
10 ps margin, so the stage would pass its gate. The step was not put into
the flow at once, since the head's ``make signoff`` had to build the
database that the records then described. The trial did not go past global
route, so its routed figures are not known. The step went into the flow at 16d9927 (section
"Sixth build").

Sixth build: repair buffers removed under the gate (release 1.2)
----------------------------------------------------------------

16d9927 added the trial's step to ``flow/global_route.tcl``, after the last
setup repair and before the antenna repair, and emptied signoff/pending.
The build is a clean clone of 16d9927 with an empty build folder and an
empty environment, ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` from
synthesis to the sign-off steps in one run (14:07 to 17:42 UTC on
2026-12-23).

Synthesis to the clock tree came out as on the fifth build (662 input
buffers put at their pins, placement +43.6 ps, 37 clock leaves moved, the
repaired tree at +31.7 ps), though not bit for bit: before its repair the
tree stage read totals of -135,668.2 and -5,458.0 ps (setup at SS, hold at
FF) against -135,668.3 and -5,461.4 ps. Global route:

::

   Under the gate: u_col_window/col_ready$_SDFF_PN0_/D 22.5 ps
   Under the gate: u_col_window/used[2]$_SDFF_PN0_/D 30.1 ps
   Repair buffers on those paths: 1 (u_col_window/rebuffer10111)
   Repaired global route slow setup: worst 34.1 ps, total 0.0 ps
   Repaired global route fast hold: worst 10.0 ps, total 0.0 ps
   Repaired global route: worst clock pin slew 51.0 ps at SS, u_motion_store/g_bank\[1\].u_bank/u_macro/wclk
   Input pin nets: longest 140.9 um (scan_in[14]), 10 over 20 um
   Threshold SLVT: 2367 of 65807 cells (3.6%)

The step found the same buffer as the trial and the stage passed its gate.
Detailed routing converged in 2,459 s (26,059 violations after iteration
0, then 4,969, 4,287, 207, 14 and 0). The routed ECO made no swap
(``Routed slow setup: worst 11.9 ps``, fast hold +4.5 ps). The routed hold
ECO swapped 78 cells to RVT in three rounds and added two hold buffers
(fast hold +8.0 ps in its session). Its route stopped with DRT-1231 three
times, at pins of nets that the ECO had not touched
(``u_list_out/skid_data[812]`` SE, ``u_config/cfg_active[510]`` D,
``g_lane[0].u_lane/out_list[87]`` SI; runs of 391, 1,386 and 1,300 s), and
passed on the fourth (1,501 s). The cells around the three pins were listed
(within 3 um along the row) but not compared with the swap list, so whether
a swapped neighbour stood there is not known.

The sign-off steps:

::

   SIGNOFF PASS guttera_mrg_1g15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   GATES PASS
   PASS SLVT share 3.83% (2367 of 61760 cells, fill, taps and decaps left out), limit 25%
   PASS core_clk global skew 64.8 ps, limit 100 ps
   PASS core_clk SRAM clock pins within 80 ps of the mean register arrival
   PASS core_clk insertion delay 406.6 ps, limit 500 ps
   FLAT func FF: setup +160.03 ps, hold +7.18 ps, 0 endpoints under 6 ps hold
   SPEF COMPARE PASS: 63268 nets, C and R within 0.1% with floors of 0.0001 fF and 0.001 ohm
   SIGNOFF PASS guttera_mrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   32 passed, 0 failed

Every own check passed, ``make gates`` among them, and both
configurations gave SIGNOFF PASS on the one database with an empty pending
list. This is the release 1.2 build. ``make hold-endpoints`` counted five
endpoints under 6 ps of FF hold in each mode before the routed hold ECO
(two register to register, one scan link, two SRAM address pins of
``g_bank[1]``) and none after it.

.. list-table::
   :header-rows: 1

   * - figure (sign-off of ``guttera_mrg_1g15`` unless named)
     - fifth build
     - sixth build
     - limit or goal
   * - global route SS setup (``make gates``)
     - +22.9 ps
     - +34.1 ps
     - +34 ps
   * - routed SS setup before the ECOs (flow)
     - +12.1 ps
     - +11.9 ps
     -
   * - SS setup, ``func``
     - +12.14 ps
     - +11.47 ps
     - at least +8 ps
   * - SS setup at 943 ps (``guttera_mrg``)
     - +85.14 ps
     - +84.47 ps
     - at least +8 ps
   * - FF hold, both modes
     - +6.41 ps
     - +6.81 ps
     - at least +6 ps
   * - worst data slew at SS
     - 285 ps
     - 279 ps (the same SI pin in lane 1)
     - 320 ps
   * - worst clock slew at TT
     - 25.8 ps
     - 24.8 ps
     - 60 ps
   * - SRAM clock pins from the mean register arrival at SS (own clock
       report)
     - -70.5 to -33.9 ps
     - -69.6 to -31.5 ps
     - 80 ps
   * - static drop at the burst (estimate)
     - 1.65%
     - 1.65% (11.56 mV), 1.52% at 943 ps
     - 2.4%
   * - power at the burst, TT (estimate)
     - 52.65 mW
     - 52.67 mW (48.61 mW at 943 ps)
     -
   * - SLVT share (``make vt-share``)
     - 3.82%
     - 3.83%
     - 25%
   * - hold ECO
     - 69 RVT swaps, no buffer
     - 78 RVT swaps, 2 buffers
     -
   * - hold ECO route runs (DRT-1231 in all but the last)
     - 4
     - 4
     - 8

Global-route gap, slew margin and Liberty arcs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three measurements that are not steps of ``make signoff`` were run on this
build by hand, with the scripts of 16d9927 and ``FLOW_BUILD`` set to the
clone's build folder.

``make global-route-gap`` compared the global-route estimate with the
routed extraction, with ``GAP_RC`` set to the stage's twelve
``set_layer_rc`` lines as on the third build. A first run without
``GAP_RC`` had timed the estimate with the platform's unit RC, which is not
the stage's, and its figures were discarded.

.. list-table::
   :header-rows: 1

   * - figure
     - third build
     - sixth build
   * - SS setup, worst slack at global route and routed
     - +34.3, +8.8
     - +34.1, +11.9
   * - loss of the worst slack, global route stage to routed
     - 25.2 (from the stage's +34.0)
     - 22.2
   * - 100 worst routed setup endpoints, routed minus estimate: mean,
       deviation, range
     - -17.1, 7.9, -36.6 to -4.8
     - -14.6, 4.9, -26.6 to -5.8
   * - FF hold, worst slack at global route and routed (before the hold
       ECO)
     - +10.0, +1.4
     - +10.0, +4.5
   * - 100 worst routed hold endpoints, routed minus estimate: mean,
       deviation, range
     - -3.8, 2.2, -13.9 to -1.1
     - -4.4, 2.2, -21.9 to -2.0

The worst slack lost 22.2 ps from global route to routing, within the 26 ps
that the +34 ps gate allows above the 8 ps goal, so this build does not
move the gates. The largest single loss, 26.6 ps
(``g_lane[0].u_lane/s1_orig[151]``, +42.3 to +15.7 ps), is over that
allowance; as on the third build, the routed ECO's swaps are what covers
single endpoints, and this one routed 7.7 ps over the goal. ``col_ready`` read +39.7 ps in the
estimate and +41.7 ps routed. The routed clock nets carry 19% less
capacitance than the stage estimated.

``scripts/net_slew.tcl`` (``PINS=fanout``) on global route's database and on
the routed ECO's database with its SPEF, compared by
``scripts/net_slew.py``:

::

   loads 1 to 16: 468 nets, routed/estimate median 0.96, 95th percentile 1.11, largest 1.34
   loads 17 to 24: 1179 nets, routed/estimate median 0.98, 95th percentile 1.14, largest 1.33
   routed: worst 265.8 ps on u_crossbar/net9796, 0 nets over 320 ps, largest estimate 257.7 ps

No net has more than 24 loads. Over the 3,612 nets the largest excess of the
routed slew over the estimate is 47.2 ps (``u_crossbar/net9110``, 208.6 to
255.8 ps), so an estimate at the 262.4 ps bound would route at 309.6 ps by
that measure. Where the estimate is 150 ps or more, the largest ratio is
1.241 (``g_lane[1].u_lane/net8837``, 156.3 to 193.9 ps), above the 1.21 of
the margin's derivation, so a margin of about 20% would be needed by that
measure, as on the third build (1.255). No net came near the bound.

``make liberty-arcs NUM_CORES=2`` timed each Liberty model of this build
against the block in its own mode and corner. The largest difference of a
model from the block was 1.8 ps (``core_clk`` to ``list_valid`` at FF,
model faster), clock-to-output arcs read 0.3 to 1.8 ps early in the model,
and setup, hold and latency arcs agreed within 0.1 ps.

What was not done on this build: the cells beside the three DRT-1231 pins
were not compared with the hold ECO's swaps, and no chip-level timing was
run with the views.
