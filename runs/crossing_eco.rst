Crossing ECO (release 1.3)
==========================

Release 1.3 puts the mends of the commit and reset crossings on release 1.2's
routed final database (Guttera-MRG plan, "Crossing mends (release 1.3)"). The
start is release 1.2 rebuilt from 8932f0e's RTL and scripts to ``7_final``
(SS setup +11.5 ps, FF hold +7.2 ps, runs/long_term_eco.rst), kept under the
build folder. Every run below is at 8 or 12 threads, as named. The first
sections are the runs of d434bac's insertion: its insertion, route and
post-route stages are those of d434bac's scripts (unchanged up to 3f2100b),
and its sign-offs and own checks ran on the tree of 3f2100b. The insertion
under "Chain rule miss" is that of 8d4c14c, and the last section,
"Release database", is the run of that insertion through route, post-route
stages, sign-off and own checks, on which release 1.3 rests.

Insertion
---------

The first insertion (d434bac's scripts with a 30 ps setup margin, 8 threads)
added 56 cells, 8 of them registers, and resolved 41 input and 10 output
anchors. Its setup repair then worked through release 1.2's own lane paths,
112 endpoints under the 30 ps margin, none of which the ECO touches::

   ECO inserted slow setup: worst path 11.5 ps
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   11.470 | ... | g_lane\[2\].u_lane/s1_orig\[203\]$_DFF_P_/D
         17* |       0 |       8 |        0 |      0 |     0 |    +0.0% |   18.631 | ... | g_lane\[1\].u_lane/s1_orig\[28\]$_DFF_P_/D

The stage is meant to repair the new logic only, and the release's paths
closed at +11.5 ps with the release's own hold ECO after them. We stopped it
there and set the margin to 10 ps, the 8 ps goal and 2 ps for new nets, so
that no release path falls under it.

The second insertion (d434bac, 423 s):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 58 (56 of the logic, 2 buffers of repair_design)
   * - registers
     - 8 (3 on ``hclk``, 5 on ``core_clk``)
   * - nets routed again
     - 114, 58 of them new
   * - release cells swapped or set back
     - 0
   * - largest move in legalization
     - 6.1 um
   * - chains, core
     - 666 to 670 (666 to 668 before)
   * - chain, ``hclk``
     - 634 (631 before)
   * - SS setup, stage estimate
     - +11.5 ps (release 1.2's worst path)
   * - FF hold, stage estimate
     - -7.1 ps

Sign-off's ``equiv`` (6 of 6), ``rtl`` (7 of 7), ``frozen`` (5 of 5) and
``crossings`` (5 of 5) passed on its ``8_1_insert.odb`` (``signoff run
signoff/guttera_mrg_1g15_crossing.toml -D layout=build/flow_cr/8_1_insert.odb
--only equiv,rtl,frozen,crossings -j 2``), against the patched RTL as
release 1.2's synthesis maps it.

Route
-----

``make cr-route NUM_CORES=12`` on the second insertion routed clean at its
first attempt, in 3,310 s, with no DRT-1231. It first unrouted 7 nets with
split wire ends on their own pins (eco/crossing/route.tcl). The violations
fell as in release 1.2's hold ECO routes on the same database, which read
422 to 429 after iteration 0 and 398 after iteration 1:

.. list-table::
   :header-rows: 1

   * - after iteration
     - violations
   * - 0
     - 612
   * - 1
     - 244
   * - 2
     - 247
   * - 3
     - 3
   * - 4
     - 0

Antenna check: 0 net and 0 pin violations. The fill went back in (82,173
filler cells), every supply pin is connected, and the design area reads
13,949 um2 at 56% utilization.

Release 1.2's post-route stages
-------------------------------

``make cr-final NUM_CORES=8`` copies the routed ECO database to
``build/flow_cr/5_route.odb`` and runs release 1.2's routed ECO, final and
hold ECO stages on it, unchanged. The figures, each from the stage's own
report on the routed layout's extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - SS setup (ps)
     - FF hold (ps)
     - change
   * - 5_3_eco, setup and slew
     - +11.8
     - -9.3
     - 0 swaps
   * - 5_3_eco_hold
     - +11.8
     - -1.7
     - 3 registers swapped to RVT (``u_regs/g_table[1].word_q[0]``,
       ``word_q[30]``, ``u_regs/poc_q[16]``)
   * - 7_1_hold_swaps and 7_1_hold_eco
     - +11.8
     - +8.0 (placement estimate of the new nets)
     - 8 more cells to RVT, 3 hold buffers (BUFx2, RVT), 6 nets to route

The three registers swapped in 5_3_eco_hold are those that the three new
``hclk`` registers were stitched behind, 0.5 to 3.9 um away
(``8_1_insert.txt``). ``make hold-endpoints`` on ``6_final`` (after those
swaps) lists the scan links into the new registers as the only endpoints
under 6 ps, in ``shift``::

   shift      -1.72   9364.97  scan link            u_regs/u_sync/q[3]$_SDFF_PN0_/SI <- u_regs/poc_q[16]$_DFF_P_/QN
   shift       1.11   9622.77  scan link            u_regs/commit_tag$_SDFFE_PP0P_/SI <- u_regs/g_table[1].word_q[30]$_DFF_P_/QN
   shift       2.17   9580.33  scan link            u_regs/u_sync/sync_stage1[3]$_SDFF_PN0_/SI <- u_regs/g_table[1].word_q[0]$_DFF_P_/QN

The hold ECO's three buffers went onto those links.

The hold ECO's route (``eco/crossing/route.tcl`` from ``7_1_hold_eco`` to
``7_2_hold_route``) first unrouted 2 nets with split ends and routed clean at
its first attempt in 3,927 s: 185, 171 and 170 violations after iterations 0
to 2, and 0 after iteration 3, with no DRT-1231, where release 1.2's own hold
ECO route on this database needed four attempts. The final stage read:

::

   Hold ECO final slow setup: worst path 11.7 ps
   Hold ECO final slow hold: worst path 11.1 ps
   Hold ECO final fast setup: worst path 159.9 ps
   Hold ECO final fast hold: worst path 7.1 ps

``scripts/layout_picture.py`` drew doc/images/routed_1_3.png from
``build/flow_cr/7_final.def``. It draws placement, not routing. We did not
compare it with release 1.2's picture beyond seeing that the files differ.

Sign-off
--------

Both crossing configurations ran on ``build/flow_cr/7_final`` side by side
(``signoff run signoff/guttera_mrg_1g15_crossing.toml -j 8 --record`` and
``signoff/guttera_mrg_crossing.toml -j 6 --record``, from a copy of
scripts/signoff_steps.sh without release 1.2's two sign-offs, which passed on
the same start database before; 2,025 s for the 870 ps run)::

   SIGNOFF PASS guttera_mrg_1g15_crossing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS guttera_mrg_crossing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 ECO
   * - SS setup, 870 ps
     - +11.47 ps
     - +11.71 ps
   * - SS setup, 943 ps
     - +84.47 ps
     - +84.71 ps
   * - FF hold, both modes
     - +6.81 ps
     - +6.49 ps
   * - power at the workload's burst, 870 ps
     - 52.67 mW
     - 52.68 mW
   * - static drop, VDD
     - 1.65%
     - 1.65% (11.6 mV)
   * - worst data slew, SS
     - 279 ps
     - 279 ps
   * - frozen
     -
     - 61 cells added, 0 removed, 5 resized, 0 moved, 349 nets rerouted
   * - mutants, patched RTL
     - 96.7% all, 85.0% control
     - 96.7% all, 85.0% control

The figures are in runs/signoff.csv under both configurations' names.
``make hold-endpoints`` on the final database finds no endpoint under 6 ps in
either mode (worst FF hold 7.11 ps in the flow's own timing, 6.49 ps in
sign-off's), and ``make cr-paths`` gives the ECO's register groups +126.6 ps
or more of SS setup and +9.3 ps or more of FF hold (Guttera-MRG plan,
"Crossing mends (release 1.3)").

Chain rule miss
---------------

The project's layout check (``make check-layout`` with ``LAYOUT=7_final.odb``
in the ECO's folder and release 1.2's floorplan) failed one of its nine
checks::

   FAIL scan chains
        chain 1: u_config/u_sync/sync_stage1$_SDFF_PN0_ is followed by u_config/u_sync_fabric/sync_stage1\[0\]$_SDFF_PN0_, not its second stage
        chain 1: u_config/u_sync_fabric/sync_stage1\[0\]$_SDFF_PN0_ is followed by u_config/u_sync/q$_SDFF_PN0_, not its second stage
        chain 2: u_config/u_sync_fabric/sync_stage1\[1\]$_SDFF_PN0_ is followed by u_config/dropped$_SDFF_PN0_, not its second stage
        chain 15: u_regs/u_sync/sync_stage1\[3\]$_SDFF_PN0_ is followed by u_regs/g_table\[1\].word_q\[5\]$_DFF_P_, not its second stage
   LAYOUT CHECK FAILED: 1 of 9 checks

The insertion stitched each new register behind the nearest chain register
with a direct successor. It put a new first stage behind a release first
stage, which broke that pair, and left the new first stages apart from their
second stages. Sign-off's ``crossings`` does not judge chain order, and the
long-term insertion, which stitched the same way, never reached this check.
The first run of the check in the ECO's folder also stopped because that
folder holds no floorplan of its own; ``make check-layout`` now takes
``FLOORPLAN``, which scripts/signoff_steps.sh points at release 1.2's. The
run of the own checks, started before that change, ended ``32 passed, 1
failed`` with ``failed steps: layout-check`` on the missing floorplan; the
chain rule failure above is the check run by hand with the floorplan set.
Every other own check passed, each bad input among them.

The insertion script now groups each new first stage with its second stage,
stitches the pair together, and never inserts behind a first stage. Its
insertion (398 s, 108 nets to route against 114) put the three pairs
behind ``u_config/commit_ack``, ``u_config/u_sync/q`` and
``u_regs/g_table[1].word_q[0]``. On that ``8_1_insert.odb`` the layout check
passes (``scan chains: 15 core_clk chains of 666 to 670 flops and the hclk
chain of 634 ... each first synchronizer stage followed by its second``),
and so do ``equiv`` 6 of 6, ``rtl`` 7 of 7, ``frozen`` 5 of 5 and
``crossings`` 5 of 5. Its stage estimate is
the first insertion's (+11.5 ps SS setup, -7.1 ps FF hold). It has not been
routed, taken through the post-route stages or signed off, which at this
build's pace takes about three hours before sign-off.

Release database
----------------

The chain-fixed insertion (8d4c14c's ``insert.tcl``, unchanged at e2216ea;
``8_1_insert.odb`` as above) went through ``make cr-route NUM_CORES=12`` at
e2216ea and ``make cr-final NUM_CORES=12`` at 996a6ac. The first run of
``make cr-final`` did nothing: the post-route stages run with
``5_route.odb`` marked old, so the products of d434bac's database stood
and make took them as current. 996a6ac removes them before the copy; the
second run then took the new route through every stage. The sign-offs and
own checks below ran on the tree of 996a6ac plus the ``NETLIST`` option of
scripts/crossing_paths.tcl, which no sign-off step reads.

Route (3,786 s): 7 nets unrouted first for split wire ends on their own pins,
no DRT-1231, clean at the first attempt.

.. list-table::
   :header-rows: 1

   * - after iteration
     - violations
   * - 0
     - 550
   * - 1
     - 248
   * - 2
     - 241
   * - 3
     - 9
   * - 4
     - 0

Antenna check: 0 net and 0 pin violations; 82,173 filler cells; every
supply pin connected; 13,949 um2 at 56% utilization.

Release 1.2's post-route stages, each figure from the stage's own report:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - SS setup (ps)
     - FF hold (ps)
     - change
   * - 5_3_eco, setup and slew
     - 393
     - +11.8
     - -6.6
     - 0 swaps
   * - 5_3_eco_hold
     - 348
     - +11.8
     - +1.1
     - 2 registers to RVT (``u_regs/g_table[1].word_q[0]``,
       ``word_q[30]``, the two that the new ``hclk`` registers follow in
       the chain)
   * - 6_final
     - 426
     - +11.8
     - +1.1
     -
   * - 7_1_hold_swaps and 7_1_hold_eco
     - 342 and 299
     - +11.8
     - +8.0 (placement estimate of the new nets)
     - 8 more cells to RVT (release registers
       ``g_lane[2].u_lane/out_list[158]`` and ``u_regs/u_sync/sync_stage1[1]``,
       the new ``u_regs/u_sync/sync_stage1[3]`` and five of the ECO's OAI21
       cells), 2 hold buffers (BUFx2, RVT)
   * - 7_2_hold_route
     - 3,197
     -
     -
     - 2 nets unrouted first for split ends; 179, 165 and 164 violations
       after iterations 0 to 2, 0 after iteration 3; no DRT-1231
   * - 7_final
     - 371
     - +11.7
     - +7.1
     - antenna 0; 82,172 filler cells; every supply pin connected

``scripts/layout_picture.py`` on ``build/flow_cr/7_final.def`` wrote a
doc/images/routed_1_3.png equal byte for byte to the one drawn from
d434bac's database. The picture draws cell density in 2 um squares, which
the two insertions leave the same; the placements were not compared cell by
cell.

Sign-off of the release database (``signoff run`` with ``--record``,
``signoff/guttera_mrg_1g15_crossing.toml`` at 8 threads and
``signoff/guttera_mrg_crossing.toml`` at 6, started together by the copy of
the sign-off steps named below; 2,142 s for the 870 ps run)::

   SIGNOFF PASS guttera_mrg_1g15_crossing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS guttera_mrg_crossing: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - d434bac's insertion
     - release database
   * - SS setup, 870 ps
     - +11.47 ps
     - +11.71 ps
     - +11.71 ps
   * - SS setup, 943 ps
     - +84.47 ps
     - +84.71 ps
     - +84.71 ps
   * - FF hold, both modes
     - +6.81 ps
     - +6.49 ps
     - +7.31 ps (``wb_data[198]`` to ``u_motion_store/row[454]``)
   * - power at the workload's burst, 870 ps / 943 ps
     - 52.67 / 48.61 mW
     - 52.68 / 48.62 mW
     - 52.68 / 48.62 mW
   * - static drop, VDD / VSS
     - 1.65%
     - 1.65%
     - 1.65% (11.6 mV) / 1.60% (11.2 mV)
   * - worst data slew, SS
     - 279 ps
     - 279 ps
     - 279 ps
   * - port skew at SS, ``core_clk`` / ``hclk``
     -
     -
     - 29.3 ps (limit 43.5) / 10.0 ps
   * - frozen
     -
     - 61 added, 0 removed, 5 resized, 0 moved, 349 nets rerouted
     - 60 added, 0 removed, 4 resized, 0 moved, 337 nets rerouted
   * - mutants, patched RTL, by the design's own bench alone
     - 96.7% all, 85.0% control
     - 96.7% all, 85.0% control
     - 96.7% all, 85.0% control
   * - coverage, by the design's own bench alone
     - 100% lines, 99.3% branches
     - 100% lines, 99.3% branches
     - 100% lines, 99.3% branches

With the release bars, on the same database and tree, each configuration
into a folder of its own (``signoff run ... --release --out
build/signoff_release_1g15_crossing -j 6``, and ``--out
build/signoff_release_crossing -j 4`` at 943 ps, both beside the own
checks)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS guttera_mrg_1g15_crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS guttera_mrg_crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check held each run's figures to the rows that the plain runs
had just written. Mutants and coverage at the release bars count the
design's own bench alone: 96.7% of all and 85.0% of control mutants, 100%
of lines and 99.3% of branches.

Release 1.2's two configurations ran again on the start database at
e2216ea (3 threads each, held to their rows in runs/signoff.csv) and passed:
``SIGNOFF PASS guttera_mrg_1g15: 29 passed`` and ``SIGNOFF PASS
guttera_mrg: 29 passed``.

Own checks (an uncommitted copy of 996a6ac's scripts/signoff_steps.sh that
leaves out release 1.2's two sign-offs and starts both crossing sign-offs
together, at 8 and 6 threads, where the committed script runs the 870 ps
one alone at 12 first; the layout check given release 1.2's floorplan):
``33 passed, 0 failed``. The layout check passed all nine of its checks::

   PASS scan chains: 15 core_clk chains of 666 to 670 flops and the hclk chain of 634, within 5% on each clock and none over 670, each first synchronizer stage followed by its second
   LAYOUT CHECK PASSED

Further figures: SLVT share 3.83% (2,368 of 61,820); ``core_clk`` 64.8 ps
spread and 406.6 ps insertion at SS, SRAM clock pins -69.6 to -31.5 ps from
the mean register arrival; ``hclk`` 19.7 ps spread and 221.4 ps insertion.
``make hold-endpoints`` on ``6_final`` (before the routed hold ECO) listed
three endpoints under 6 ps in ``func`` and two in ``shift``, the scan links
into ``u_regs/commit_tag`` (1.09 ps) and ``u_regs/u_sync/sync_stage1[3]``
(2.65 ps) and ``hresetn`` into ``u_regs/u_sync/sync_stage1[1]`` (3.30 ps); on
``7_final`` it lists none, with the worst FF hold at 7.11 ps in ``func`` and
7.96 ps in ``shift`` in the flow's own timing.

Database hierarchy of the new ``u_config`` registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every OpenROAD session of this database that reads a SPEF warns that it
cannot find the four ``u_config/u_sync_fabric`` registers and their output
nets (STA-1648, STA-1650: 368 warnings in each session of ``make
hold-endpoints`` on ``7_final``, 352 in each of release 1.2's post-route
stages, 92 in each Liberty view's session; also seen in the logs of
d434bac's database). No warning names another register. The database keeps
synthesis's module tree, and the insertion created those registers at its
top under their full names, as no module instance ``u_config/u_sync_fabric``
exists; that the SPEF reader then fails to find them through the tree is
our reading of the warnings, not traced in the tool's source. The netlist
view is flat, and ``make flat-timing`` reads every loaded net annotated.
Sign-off's logs of both configurations hold no such warning. ``make cr-paths CR_PATHS_NETLIST=1`` (scripts/crossing_paths.tcl
with the netlist linked in place of the database) against ``make
cr-paths``:

.. list-table::
   :header-rows: 1

   * - register group
     - database, SS setup / FF hold
     - netlist, SS setup / FF hold
   * - configuration, handshake
     - +127.0 / +20.9 ps (``core_in_reset``)
     - +127.2 / +32.4 ps (``dropped``)
   * - configuration, fabric synchronizer
     - +328.6 / +29.3 ps
     - +325.4 / +35.6 ps
   * - register port, commit
     - +581.2 / +12.1 ps
     - +581.2 / +12.1 ps
   * - register port, core synchronizer
     - +508.1 / +9.3 ps
     - +508.1 / +9.3 ps

The unannotated nets make the database reading 3.2 ps optimistic in setup
and 11.5 ps pessimistic in hold on these groups; no verdict changes. The
flow's post-route stages timed these registers the same way (the warnings
above), so their setup and hold repair saw them without their wires.

Sign-off with the cut-commit reason (f0b0759)
---------------------------------------------

f0b0759 gives the shadow register set's qualified crossing a new reason in
both crossing configurations: a commit that ``hresetn`` does not cut reads
the set only between the synchronized request and the acknowledge, while the
fabric holds it still, and a computation that ``hresetn`` cuts may read
shadows that software is changing but is never acknowledged, and its set is
never used, because software commits again before the next slice start. The
reason it replaced said that the fabric never opens the shadows under a copy
that it has not seen acknowledged, which is false after a one-cycle
``hresetn`` cuts a commit: the fabric then serves the next transfers at once
while the core goes on computing the cut copy.

Both configurations ran again on the release database above, from the
tree of f0b0759, one after the other at 3 threads each beside the clean
build below, each into a folder of its own (``--out
build/so_f0b0759/NAME``), without ``--record``, so that the record check
held each run to its rows in runs/signoff.csv::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS guttera_mrg_1g15_crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS guttera_mrg_crossing: 30 passed; not applicable: antenna, rebuilt, levels, faults

The 870 ps run took 4,698 s (its log); the 943 ps run about 3,970 s (the
time between the two logs' last writes). The figures
equal the rows: SS setup +11.71 ps and +84.71 ps, FF hold +7.31 ps, 52.68
and 48.62 mW. The reports do not print a crossing's reason, so these runs
show that the configurations with the new text are read and pass, not what
the crossings check made of the words.

A CI dry run of a clean clone of f0b0759 with an empty home (``bash
.ci/run``): ``18 passed, 0 failed`` in 33 min 20 s.

Clean-checkout ``make signoff`` of f0b0759 (not finished)
---------------------------------------------------------

A clean clone of f0b0759, in a folder of its own outside the checkout, ran
``make signoff NUM_CORES=12`` with an empty home and a bare environment
(``env -i HOME=EMPTY PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin``).
It rebuilt release 1.2 from synthesis to ``7_final``, ran the crossing
insertion (``8_1_insert``, 259 s), and was in the ECO's route when this
record was committed; the session's stop ends that route. The insertion's log equals that of the release
database's insertion line for line, but for the folder names and the thread
count (12 here, 6 there): 108 nets to route, 58 of them new, 0 release cells
swapped, moved or resized. The ECO's route and post-route stages and the
sign-off steps have not run from this clone. An earlier clean clone of 79fb3fc reached
placement before its session's runs ended, and was removed.

Stage times of the clone's release 1.2 build (its ``logs/times.txt``):

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 197
   * - floorplan, grid, scan swap
     - 110
   * - global placement, scan stitch, detailed placement
     - 868
   * - clock tree
     - 1,559
   * - global route
     - 1,829
   * - detailed route
     - 4,716
   * - routed ECO (setup, hold, apply)
     - 643
   * - 6_final
     - 367
   * - hold swaps and hold ECO
     - 259 and 275
   * - hold ECO route, four runs
     - 741, 1,991, 2,290 (each stopped by DRT-1231, naming pins whose nets
       the next run unroutes) and 3,080 (clean)
   * - 7_final
     - 337

``7_final``'s stage log: SS setup +11.5 ps, FF hold +7.2 ps, release 1.2's
figures. Its ``7_final.v`` and ``7_final.def`` are byte for byte those of the
build folder's release 1.2 rebuild of 8932f0e, the start of the release
database above (md5 sums); its ``7_final.spef`` differs only in the
``*DATE`` line. The two ``7_final.odb`` files differ in their bytes; they
were not compared further.
The clone took 19,262 s (5.4 h) to release 1.2's final database. The
ECO's stages took about 2.7 h on the release database (insertion, route,
post-route stages and hold route above), and the sign-off steps would take
about two more (an estimate from the sign-off and own-check times above,
not a run), so the whole clean run needs about ten hours at 12 threads, more
than the time between two session stops. It is run in the same clone across
sessions: make takes up at the first stage whose product is missing.

The clone above was lost with its machine before its route ended, and was
not taken up again.

Clean-checkout ``make signoff`` of 1f2a072
------------------------------------------

A clean clone of 1f2a072, in a folder of its own outside the checkout on a
newly started machine, ran ``make signoff NUM_CORES=12`` once, from an empty
build folder to its last step, with an empty home and a bare environment
(``env -i HOME=EMPTY PATH=/usr/local/sbin:/usr/local/bin:/usr/sbin:/usr/bin:/sbin:/bin``),
under ``time``. 1f2a072 differs from f0b0759 only in README.md,
doc/release_notes.rst, runs/crossing_eco.rst and runs/runs.rst (``git diff
--stat``), none of which the build reads. This machine ran each stage in
0.52 to 0.66 times the previous clone's time at the same thread count.

It ended in 5 h 59 min of wall time (``real 358m57.556s``) with every
sign-off passing and every own check passing::

    SIGNOFF PASS guttera_mrg_1g15: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guttera_mrg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guttera_mrg_1g15_crossing: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS guttera_mrg_crossing: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    35 passed, 0 failed

Each sign-off ran without ``--record``, so its record check held it to its
rows of runs/signoff.csv (``record`` 22 of 22 in each). Every figure of the
four reports equals its row to the row's six digits: SS setup +11.47 ps
(870 ps) and +84.47 ps (943 ps), FF hold +6.81 ps, 52.67 and 48.61 mW for
release 1.2; SS setup +11.71 and +84.71 ps, FF hold +7.31 ps, 52.68 and
48.62 mW for the crossing ECO. The crossing ECO's ``frozen`` read 60 cells
added, 0 removed, 4 resized, 0 moved and 337 nets rerouted, and ``ir`` 1.65%
(11.6 mV) on VDD and 1.60% (11.2 mV) on VSS. ``lock`` was not applicable,
since the clone's folder has no locked set beside it; ``signoff lock`` in
the checkout at 1f2a072 passed the same day (0 of 24 locked files missing
or changed, 0 pending rows). The own checks repeated the release database's
figures: layout check passed (chains of 666 to 670 and 634 flops), SLVT
3.83% (2,368 of 61,820), ``core_clk`` skew 64.8 ps and insertion 406.6 ps
at SS, all sixteen chains shift, no endpoint under 6 ps of FF hold after the
hold ECO (three in ``func`` and two in ``shift`` before it), and each bad
input was rejected. ``make signoff`` runs sign-off without ``--release``,
so the release bars were not run on these databases.

Stage times (the clone's ``logs/times.txt`` of ``build/flow`` and
``build/flow_cr``):

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 124
   * - floorplan, grid, scan swap
     - 75
   * - global placement, scan stitch, detailed placement
     - 504
   * - clock tree
     - 930
   * - global route
     - 1,173
   * - detailed route
     - 3,065
   * - routed ECO (setup, hold, apply)
     - 380
   * - 6_final
     - 210
   * - hold swaps and hold ECO
     - 191 and 182
   * - hold ECO route, four runs
     - 414, 1,309, 1,487 (each stopped by DRT-1231) and 1,603 (clean)
   * - 7_final (release 1.2's final database)
     - 214
   * - crossing insertion (``8_1_insert``)
     - 168
   * - crossing route (``8_2_route``)
     - 1,598 (clean at the first attempt)
   * - routed ECO on the crossing database (setup, hold, apply)
     - 369
   * - 6_final
     - 210
   * - hold swaps and hold ECO
     - 159 and 165
   * - hold ECO route
     - 1,609 (clean at the first attempt)
   * - 7_final (the crossing ECO's final database)
     - 195

Release 1.2's rebuild: the hold ECO route stopped with DRT-1231 three
times, naming ``u_list_out/skid_data[812]`` SE, then
``u_config/cfg_active[510]`` D, then ``u_list_out/skid_data[380]`` SI and
``g_lane[0].u_lane/out_list[87]`` SI (the sixth build's record, run record
"Speed grade at 870 ps", names the first, second and fourth of these), and
its fourth run was clean (430, 398, 398, 6 and 0 violations after
iterations 0 to 4). ``7_final``'s own report read SS setup +11.5 ps and FF
hold +7.2 ps, the release's figures.

The crossing ECO repeated the release database's records above stage by
stage: the insertion put 108 nets to route, 58 of them new, and swapped,
moved or resized no release cell; the route unrouted the same 7 nets for
split wire ends first and read 550, 248, 241, 9 and 0 violations after
iterations 0 to 4; the routed ECO swapped 0 cells for setup and 2 to RVT for
hold (SS +11.8 ps, FF +1.1 ps); the hold swaps changed 8 cells and the hold
ECO added 2 buffers (FF +8.0 ps on its estimate); the hold route unrouted 2
nets for split ends first and read 179, 165, 164 and 0 violations; and
``7_final`` read SS setup +11.7 ps, FF hold +7.1 ps and 13,949 um2 at 56%
utilization. ``scripts/layout_picture.py`` on its ``7_final.def`` drew
doc/images/routed_1_3.png byte for byte.

sha256 of this run's final products, for later rebuilds to compare with:

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/flow/7_final.v``
     - a2b129e422f02f8224498ae41fbc2d276864022929cabbfda2020ce1f4b12435
   * - ``build/flow/7_final.def``
     - 996264e9d8a79b053eb01fa336bced6da152bfc610b74f4a2ab05e469c664190
   * - ``build/flow_cr/7_final.v``
     - e6b31c54e2f3c6a3545c0acbf99dba12c792a86267fff9413e2a086093e4ed03
   * - ``build/flow_cr/7_final.def``
     - 516c5d29394823d5ea2facfd644941ff989d4ded575413bd0d59016a445c4014
