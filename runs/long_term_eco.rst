Long-term ECO (release 1.3)
===========================

Release 1.3 adds long-term reference pictures as an ECO on release 1.2's
routed final database (doc/plan.rst, "Long-term references (release 1.3)").
This record keeps the runs that decided the ECO's method, the failed ones
first.

Release 1.2 rebuilt
-------------------

A clean clone of 8932f0e (release 1.2) built its final database with
``make hold-eco-final NUM_CORES=12`` in an empty environment, from synthesis
to ``7_final`` in one run. Every stage repeated the sixth build of
runs/speed_grade.rst: global route +34.1 ps SS setup and 10.0 ps FF hold,
detailed route 0 violations, final +11.9 ps before the hold ECO. The hold
ECO's route stopped with DRT-1231 three times, at the same four pins as the
sixth build, and passed on its fourth run. Sign-off of that database, run
from the head's configurations with the build folder linked in:

::

   SIGNOFF PASS guttera_mrg_1g15: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guttera_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

SS setup +11.47 ps at 870 ps and +84.47 ps at 943 ps, FF hold +6.81 ps,
52.67 mW and 1.65% drop at 870 ps: the figures of the release.

The lane's fix at the stage 1 registers
---------------------------------------

The first ECO logic ORed the centre block's list into the D pins of
``s1_orig``, ``s1_col`` and the out-of-range flags, gated at ``s1_orig`` by
the candidate's list position, taken from ``orig_valid_next`` (the D nets of
``s1_orig_valid``). Inserted on a copy of the rebuilt release's
``6_final`` database (the working tree after 296e685), with the placement
estimate for new nets:

::

   ECO inserted slow setup: worst path -325.4 ps

   Startpoint: u_crossbar/xbar_beat[1]$_DFF_P_
   Endpoint: g_lane[0].u_lane/s1_outside_l1[2]$_DFF_P_
      1188.5 v g_lane[0].u_lane/_9247_/Y (OR3x1_ASAP7_75t_R)       orig_valid_next
      1201.3 ^ g_lane[0].u_lane/eco_lt_15/Y (INVx1_ASAP7_75t_L)
      1431.5 ^ g_lane[0].u_lane/eco_lt_720/Y (AND3x1_ASAP7_75t_L)  position, fanout 68

The position is the end of the spatial candidates' count, the tightest
class of the grade, so no sizing of the new cells could bring it back. The
fix moved ahead of the position muxes, into the temporal candidate's own
nets, where the collocated data has 84.1 ps of SS slack into ``s1_orig`` on
the rebuilt release's ``6_final`` database with its own SPEF
(``u_temporal/tcol`` to ``g_lane[1].u_lane/s1_orig[191]``). ``eco/long_term/match.py`` finds those
nets by simulation.

Equivalence of the first inserted database
------------------------------------------

With the candidate nets (the working tree after 65f622c), the insertion on
the rebuilt ``7_final`` placed at
+10.6 ps SS setup after the repair of the new logic, and sign-off's ``equiv``
and ``rtl`` on the inserted database (``8_1_insert.odb``) failed on nine
out-of-range flags:

::

   FAIL  equiv        5 of 6 items passed, 162 s
           fail registers: 9 of 10690 registers' next states differ from the synthesised netlist:
           g_lane[0].u_lane.s1_col_outside, g_lane[1].u_lane.s1_col_outside, g_lane[2].u_lane.s1_col_outside,
           g_lane[2].u_lane.s1_outside_l0[0], g_lane[2].u_lane.s1_outside_l0[1] and 4 more

Two causes. ``s1_col_outside`` was missing from the registers that a moved
load may reach, so the OR of the two flags into it kept the old value. In
lane 2 synthesis forms the list-0 and list-1 flags only at each register's
AND3 gate, as the product of the list flag and the out-of-range term, so no
net carries the flag, and the list flag's net had been moved into that gate,
which gives a wrong flag where the bottom-right block's empty list held an
out-of-range vector. The search now counts ``s1_col_outside``, and for an
out-of-range flag it also finds AND3 gates whose two inputs give the flag
wherever the third is high; both inputs then take one new net with their
product and the fix ORed in (six gates, all in lane 2). On the second
inserted database:

::

   PASS  equiv        6 of 6 items passed, 99 s
   PASS  frozen       5 of 5 items passed, 136 s
   PASS  rtl          7 of 7 items passed, 218 s

.. list-table:: The second insertion (58dbe5a) on the rebuilt 7_final
   :header-rows: 1

   * - figure
     - value
   * - cells added (new logic, OR and AO gates, repair buffers)
     - 1,594
   * - new registers (scan flops)
     - 55
   * - candidate loads moved (lanes)
     - 1,002, with 10 loads kept on the old nets
   * - release cells swapped to another threshold voltage by the repair
     - 321; 78 resized cells set back
   * - nets to route (new, changed, clock leaves, scan)
     - 2,392
   * - SS setup, new nets estimated: inserted, repaired
     - -154.4 ps, +12.0 ps
   * - FF hold, new nets estimated
     - -15.1 ps, left to the hold ECO
   * - scan chains
     - core 667 to 671, ``hclk`` 649

Pins without access points
--------------------------

Every incremental route of the routed database had stopped with DRT-1231 at
pins of nets it did not touch. On the rebuilt release's hold ECO route the
four pins were ``skid_data[812]`` SE, ``cfg_active[510]`` D,
``skid_data[380]`` SI and ``g_lane[0].u_lane/out_list[87]`` SI, all on
SDFHx1 flops. Each net reaches its pin with a horizontal M2 wire that the
full route cut at a worker boundary lying on the pin, and stored with a
truncated end (extension 0) at the cut. All access points of the pin lie
across that boundary. A later route that starts a worker ending at that edge
adds the pin to the net from the truncated end and finds no access point in
the worker's box:

::

   skid_data[812]/SE   wire 171.405 -> 171.570 (ext 0); cut on an iteration-0 edge; access points at x >= 171.585
   cfg_active[510]/D   wire  88.677 ->  88.920 (ext 0); cut on an offset -5 edge; access points at 88.929 to 89.001

Ruled out: the pins' access points and pin access indices are the same in
``6_final``, in the hold ECO's database and after a fresh ``pin_access``
(31, 3 and 4 points, ``#stdCellPinNoAp = 0``); no swapped cell, new buffer
or net without wires lies within 2 um and one row of any of the pins; and
the same cuts are in ``6_final``, before any ECO. A cut on an offset -5 edge
fires only where the second optimization iteration still has markers there,
which is why the pins came one or two at a time. A scan of every routed net
for truncated ends on its own pins on a gcell line finds eleven nets on the
rebuilt release, the four above and seven that have not fired yet.

``eco/long_term/route.tcl`` now unroutes such nets before its detailed route
(``eco/long_term/split_ends.tcl``), and the router routes them again from
their guides. The rule came in while the ECO's first route run (at 58dbe5a,
without it) was running. That run stopped in its second optimization
iteration at one of the seven predicted pins:

::

   [ERROR DRT-1231] Pin u_gather/nb_motion\[664\]$_DFF_P_/D does not have access point

The second run, with the rule, unrouted that net and the six other predicted
nets before it started:

::

   ECO route: u_gather/_0058_ unrouted for u_gather/nb_motion\[664\]$_DFF_P_/D
   ECO route: g_lane\[1\].u_lane/_0580_ unrouted for its split end at g_lane\[1\].u_lane/out_list\[254\]$_DFF_P_/SI (116850 60597 M2)
   ECO route: net9591 unrouted for its split end at u_list_out/skid_data\[13\]$_DFF_P_/SE (144780 134415 M2)
   ECO route: net9217 unrouted for its split end at u_temporal/tcol\[17\]$_DFF_P_/SE (104880 5445 M2)
   ECO route: u_list_out/_0784_ unrouted for its split end at u_list_out/list_data\[805\]$_DFF_P_/D (172710 20943 M2)
   ECO route: net8652 unrouted for its split end at g_lane\[1\].u_lane/out_list\[209\]$_DFF_P_/SE (144780 56205 M2)
   ECO route: u_sequencer/_0045_ unrouted for its split end at u_config/product_l0\[12\]$_SDFFE_PP0P_/SI (53010 103023 M2)

The other four of the eleven had been routed again by release 1.2's hold ECO
route. The second run went through the second optimization iteration, where
the first had stopped, with no DRT-1231 (violations 33,116, 8,569 and 6,538
after iterations 0 to 2, against 33,080 and 8,504 in the first run), and was
in its third iteration when the last session stopped, which ended the run.
Release 1.2's own hold ECO route (``eco/route.tcl``) is frozen and keeps its
retry rule; the long-term ECO's build runs release 1.2's hold ECO stages with
their route replaced by ``eco/long_term/route.tcl``, which also unroutes the
split-end nets first. Not done: why the router writes such cuts on pins
in the first place, and a full route of the hold ECO's database with the
eleven nets unrouted (a trial at four threads passed the first stop's point
of iteration 0 and was then killed for memory).

Crowded ECO logic
-----------------

The second route run was started again on the same inserted database of
58dbe5a (8 threads, with the split-end rule). It met no DRT-1231, but it did
not converge: 33,116 violations after iteration 0, then 8,569, 6,538, 3,980,
3,355, 3,158, 3,053, 3,013, 2,970, 2,858 and 2,570 after iteration 10, the
last that ``-droute_end_iter 10`` allows. Each iteration took about ten
minutes. The run then failed to write its database, because
``eco/long_term/route.tcl`` was edited while the run was reading it. The
database would not have served in any case, since it had 2,570 violations.

Of the 2,570 markers in ``reports/8_2_route_drc.rpt``, 1,881 lie in the
10 um square at x 80 to 90 um, y 40 to 50 um, and 447 in the square above it.
The rest lie next to those two squares. The markers are shorts, end-of-line
keep-outs and spacing errors on M2 to M5, most of them between the ECO's new
nets. The inserted database explains why. The relaxation places each new
cell at the mean of what it connects to. For all three lanes, the new lane
logic (OA222, OA21 and NOR2 gates, about 400 cells) lies between the
collocated data and the lanes' stage 1 registers, so that logic met in one
spot. Legalization then filled the free sites there:

::

   10 um square (x, y)   new cells   cell area / square
   80-90, 40-50          171         90%
   80-90, 50-60          151         76%
   release 1.2, any square  -        73% at most

The insertion now has a spreading step (``eco/long_term/insert.tcl``,
"SPREADING"). Each new cell goes to the nearest 10 um square, measured from
its relaxed point, whose row area stays within 70% when the cell is added.
The OR and AO21 gates on the candidate nets keep their relaxed points. On
the third insertion (the working tree after 82d675d, committed as
2a4dc8f), 615 of the 1,391 new logic cells moved. Legalization then moved
no cell more than 13.7 um from its point. A square stands above 70% only
through its own cells and the candidate gates. Two results of this
insertion:

- Sign-off's ``equiv`` passed 6 of 6, ``rtl`` 7 of 7 and ``frozen`` 5 of 5
  (``signoff run --only equiv,rtl,frozen`` on its ``8_1_insert.odb``).
- Its own repair reports -26.4 ps SS setup with new nets estimated, against
  +12.0 ps for the crowded insertion. Both figures rest on the placement
  estimate for new nets and on the release SPEF for the nets whose pins
  changed. A session that timed both databases the same way read -57.5 ps
  crowded and -41.5 ps spread, so these estimates cannot rank the two; the
  routed extraction decides. The worst paths in both are the lanes'
  ``s1_orig`` inputs from the collocated data.

The ECO routes now stop when the router ends with violations
(``detailed_route_num_drvs``), before the database is written. No route has
reached that check yet, so it has not yet been seen to fail. The same
script now also serves as the hold ECO route of the long-term build
(``ECO_ROUTE_FROM=7_1_hold_eco ECO_ROUTE_TO=7_2_hold_route``). It was run in
that mode and in its own mode, with ``detailed_route`` replaced by a stub
that stops, on release 1.2's hold ECO database and on the fourth insertion.
Both runs read their database and guides, unrouted the seven split-end nets
and stopped at the stub with the stage's own report name. A bad
``ECO_ROUTE_TO`` stops it with an error. Neither mode has routed to its end.

The third insertion's route, spread by fill (2a4dc8f's ``route.tcl``, 8 threads) went down
as release 1.2's full route did at first, then slowed. Violations after
each iteration:

::

   iteration                 0        1       2       3      4      5      6      7      8
   release 1.2, full route   26,059   4,969   4,287   207    14     0
   crowded insertion         33,116   8,569   6,538   3,980  3,355  3,158  3,053  3,013  2,970
   spread by fill            27,285   6,266   5,032   2,132  1,309  1,147  902    671    636

It was stopped after iteration 8 (636 violations) to free memory for the
next insertion's route, so its markers were not written. Counting signal pins in
each 10 um square shows where the fill limit fell short. The lanes' own
logic already makes the column of squares at x 80 to 90 um dense. Without
the new logic, the squares at y 30 to 80 um hold 1,431 to 1,610 pins. The
median square holds 974, and the 90th percentile is 1,548 (the spread
database with its ``eco_lt`` cells left out). Release 1.2's ``7_final``
has no square above 1,758. Under the fill limit, the lane logic stayed in
that column: OA222 gates have seven pins and OA21 gates four. Two squares
reached 2,166 pins each.

The insertion now also caps each square's signal pins at the start
database's 90th percentile before a square takes new logic: 1,533 pins on
the rebuilt release's ``7_final``. The candidate gates stay where they are, and their pins count
first. A trial of the rule on the spread database, counting its cells as the start
(90th percentile 1,548), moved 696 cells, at most 24 um.
After it, only the start database's own cells and the candidate gates put
a square above the cap. The densest was (80 to 90, 60 to 70 um), with
1,660 pins.

The fourth insertion, with both limits (``insert.tcl`` of d21f9f0), gave
these results:

.. list-table:: The second, third and fourth insertions on the rebuilt 7_final
   :header-rows: 1

   * - figure
     - second, crowded (58dbe5a)
     - third, spread by fill (2a4dc8f)
     - fourth, spread by fill and pins
   * - new cells (logic, design repair, timing repair)
     - 1,594
     - 1,593
     - 1,644 (1,391, 200, 53)
   * - new logic cells moved by the spreading
     - none
     - 615
     - 824 (cap 1,533 pins)
   * - release cells swapped to another threshold voltage; resizes set back
     - 321; 78
     - 310; 73
     - 416; 90
   * - SS setup after the stage's own repair, new nets estimated
     - +12.0 ps
     - -26.4 ps
     - -65.3 ps
   * - SS setup, every database timed alike afterwards (endpoints under +8 ps)
     - -57.5 ps (91)
     - -41.5 ps (62)
     - -36.5 ps (48)
   * - equiv, rtl, frozen
     - 6/6, 7/7, 5/5
     - 6/6, 7/7, 5/5
     - 6/6, 7/7, 5/5
   * - detailed route
     - 2,570 violations after iteration 10
     - 636 after iteration 8, stopped
     - 28,258 after iteration 0; running at this record

Every setup figure here is an estimate, and the two rows disagree. The
stage's own figure comes from the repair session: after an incremental
repair, that session re-estimates only the nets it changed. The row below it
comes from a fresh session run from a script that is not committed. That
script does ``read_db``, puts the placement estimate on every net, and then
reads release 1.2's SPEF over it, as the stage does before its repair. The
pin and fill counts per square also come from scripts that are not
committed. There, the nets whose pins changed keep part of
their old extraction (STA-1651). The two disagree by up to 100 ps and
rank the insertions in opposite orders, so neither decides. The routed
extraction does. In every database, the endpoints under +8 ps are the
lanes' ``s1_orig`` and ``s1_col`` inputs.

What the lanes' paths leave for the fix was read on release 1.2's rebuilt
``7_final`` with its own SPEF, in a fresh session of the same kind. The
``s1_orig`` inputs are the release's tightest class at SS: +11.5 ps at the
worst, and +27.4 ps at ``g_lane[0].u_lane/s1_orig[92]``. Those paths start
at the crossbar's beat register, not at the collocated data. In the fourth
insertion, that endpoint reads -36.5 ps. Its path is the release's up to the
candidate net, then the new OR2 (33 ps), then the release's AO221 (35 ps).
So the OR that each candidate net takes uses about its own delay out of a
class with 11 to 27 ps to spare. The ECO must win the difference back on
release cells of those paths. It has only threshold-voltage swaps for that,
because the stage keeps every release cell's size and place. The SLVT share is 3.83% against the 25%
limit. Whether the routed hold and setup stages of release 1.2 do that in
the ECO's build has not been run.

The fourth insertion's route was started on 8 threads at this record. It
left 28,258 violations after iteration 0, against 27,285 for the third
insertion and 26,059 for release 1.2's full route. Iteration 0 routes every
net again from its guide, so that count says little about the ECO logic.
The later iterations, where the third insertion slowed, had not run when
this record was written. The
session's stop ends it.

Gates on the candidate nets
---------------------------

The insertion with the crossing mends (eco/long_term at 5f9af8b) was run on
release 1.2's rebuilt ``7_final`` (``make lt-insert NUM_CORES=12``, 1,972 s).
It added 1,716 new nets, swapped 416 release cells to another threshold
voltage, and gave the same estimates as the fourth insertion: -65.3 ps SS
setup by the stage's own figure and -36.5 ps in a fresh session (scratch
script, not committed), with 48 endpoints under +8 ps, all ``s1_orig``
inputs. The full path of the worst one shows where the time goes:

::

   g_lane[0].u_lane/_5830_/Y (AO21x1_ASAP7_75t_R)     75.4   967.4
   g_lane[0].u_lane/_5836_/Y (OA211x2_ASAP7_75t_R)    56.2  1023.6
   place5646/Y (BUFx6f_ASAP7_75t_SL)   27.6 fF         25.6  1049.2
   place5645/Y (BUFx2_ASAP7_75t_L)                     84.0  1133.2
   g_lane[0].u_lane/eco_lt_509/Y (OR2x2_ASAP7_75t_L)   33.1  1166.3
   g_lane[0].u_lane/_6447_/Y (AO221x1_ASAP7_75t_SL)    34.8  1201.2
   slack (VIOLATED)                                           -36.5

The add bits are not critical. Their slack at the OR's B pin is 135 to
325 ps on the 40 worst gates, while the gates' outputs read -36.5 to +12.9
ps. Yet the relaxation placed each gate on a candidate net at the mean of
all its pins' cells, so the add bit, which comes from the new long-term
logic, pulled it. The insertion of e02e645 leaves pin B of those gates out
of the relaxation. The route of the first insertion was stopped in its
iteration 0 (17,365 violations at 60%) to free the machine for the new one.

That change was made on a wrong reading of the path above. ``place5646`` and
``place5645`` are release 1.2's own buffers, not the ECO's. The same
endpoint in release 1.2's ``7_final`` with its SPEF (scratch script, not
committed) reads:

::

   g_lane[0].u_lane/_5836_/Y (OA211x2_ASAP7_75t_R)    45.2  1007.6
   place5646/Y (BUFx6f_ASAP7_75t_L)   27.6 fF          30.5  1038.0
   g_lane[0].u_lane/_6447_/Y (AO221x1_ASAP7_75t_L)    90.4  1128.4
   slack (MET)                                                27.4
   (place5645, on the same net, drives s1_col[18]: 80.0 ps, slack +42.6)

In release 1.2, ``_6447_`` hangs on ``place5646``'s net. The ECO's OR takes
its input from the first net of the candidate that ``match.py`` lists, here
``place5645``'s output, and the loads that move to the OR's output include
``_6447_``. So that load now waits for ``place5645`` (84 ps) as well as the
OR (33 ps), and the endpoint reads 64 ps worse than in release 1.2. The fresh
session's worst path of the next insertion (``s1_orig[151]``) has the same
shape, through ``place5628`` and ``place5627``. The fix of the cause, an OR
fed from the net nearest the signal's driver or one OR for each net of the
candidate, has not been written or run.

The insertion of e02e645 (``make lt-insert NUM_CORES=12``, 4,066 s) gave
these figures against the one before it:

.. list-table::
   :header-rows: 1

   * - figure
     - add bit pulls (5f9af8b)
     - add bit does not pull (e02e645)
   * - new cells spread by fill, largest legalization move
     - 835, 10.4 um
     - 832, 10.7 um
   * - release cells swapped to another threshold voltage
     - 416
     - 551
   * - SS setup, stage's own figure after its repair
     - -65.3 ps
     - -8.1 ps
   * - SS setup, fresh session
     - -36.5 ps, 48 endpoints under +8 ps
     - -86.9 ps, 142 endpoints under +8 ps
   * - FF hold, stage's own figure
     - -14.5 ps
     - -14.5 ps

The two estimates now disagree by 79 ps in the other direction. The fresh
session's worst path (``g_lane[0].u_lane/s1_orig[151]``) starts as before at
the crossbar's beat register, but the stage's repair split that register's
net (``rebuffer13828``, ``rebuffer13827`` and ``split``, 48 ps more before
the lane), because the new logic reads it too. Its candidate net also keeps
release 1.2's extraction of the wire to the loads that moved (STA-1651),
which the stage re-estimates. Neither estimate decides, as before. The
stage's repair ran 1,400 passes and ended with 258 endpoints it could not
repair (RSZ-0062), which is why it took twice as long as before.

On this insertion, ``signoff run signoff/guttera_mrg_1g15_long_term.toml
-D layout=build/flow_lt/8_1_insert.odb --only equiv,rtl,frozen,crossings -j
2`` passed all four:

::

   PASS  crossings    5 of 5 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  frozen       5 of 5 items passed, 254 s
   PASS  rtl          7 of 7 items passed, 429 s

The route of this insertion was started on 12 threads (``make lt-route
NUM_CORES=12``). It unrouted seven split-end nets first, as intended, and
met no DRT-1231. It left 30,514 violations after iteration 0, 7,946 after
iteration 1 and 6,300 after iteration 2, against 33,116, 8,569 and 6,538
for the route of 58dbe5a, which stalled near 2,600, and 2,132 after
iteration 3 for the route of 2a4dc8f. It was in iteration 3 when this
record was written, and the session's stop ends it. Where its violations
lie has not been read.
