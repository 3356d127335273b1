The hold ECO of release 1.1
===========================

Release 1.0 signed off with +0.33 ps of hold at FF. The sign-off command's
notes on closing (``signoff help closing``, section "asap7, at 20,000 cells
and more") report hold inside a block of this size 4 to 6 ps worse in flat
timing at a top than in the block alone, so release 1.1 keeps at least
+6 ps of FF hold at every endpoint of both modes, with the locked 10 ps hold
uncertainty and the 5% derates still applied, and keeps SS setup at +8 ps
or better.

The release database
--------------------

``make final NUM_CORES=12`` rebuilt the release database from a checkout of
eb8dbc8 with an empty build folder. Detailed routing read 25,438 violations
after iteration 0 and reached 0 in six iterations, as in the rebuild behind
release 1.0, and the final stage read the release's figures: +10.6 ps of SS
setup and +0.3 ps of FF hold. Sign-off's timing (``signoff run --only
slack``) on that database read ``hold_slack_func_FF_ns=0.000331``,
``hold_slack_shift_FF_ns=0.000331`` and ``setup_slack_ns=0.010585``, the
release's record.

.. list-table:: Sums of the rebuilt release database
   :header-rows: 1

   * - file
     - sha256
   * - ``6_final.odb``
     - a3c17892c09e3aa6a3f0bf4c8cf0e2743eac6d63c06bfc9e4972665b38a3f35f
   * - ``6_final.gds``
     - 1d6c3d60a93ca1b9a173c8e4566bbbf4a77a86db86bf0644d4eebff49730959a
   * - ``6_final.spef``
     - 8d513006f17cfd920ab102db4093038de2cf49de1d2082884d349f8f1314d7d7

Measurement
-----------

``make hold-endpoints HOLD_DB=build/flow/6_final`` (the script of c6e3ce0)
times the final database
with its own extraction one mode a session, as sign-off does: the mode's
SDC, the slow corner for setup and the fast one for hold. In ``shift`` the
case analysis moves from ``scan_en`` to the scan flops' SE pins, since
OpenSTA passes no clock edge through a clock gate whose SE is held at 1. It
lists every endpoint under 6 ps of FF hold with its class and the worst SS
setup slack on its hold path, the pins that a delay cell or a slower cell
would push out. Its worst hold, +0.33 ps in both modes, is sign-off's.

.. code-block:: text

   func     0.33    540.67  scan link            u_crossbar/xbar_slot[682]$_DFF_P_/SI <- u_config/cfg_next[92]$_SDFF_PN0_/QN
   func     2.16    705.37  register to register u_temporal/g_work[0].candidate_q[65]$_DFF_P_/D <- u_temporal/product_avail[1]$_DFF_P_/QN
   func     3.10    705.37  register to register u_temporal/g_work[1].candidate_q[65]$_DFF_P_/D <- u_temporal/product_avail[1]$_DFF_P_/QN
   func     4.66    655.48  register to register u_temporal/tcol[597]$_DFF_P_/D <- u_temporal/work_br_y_ok[4]$_SDFFCE_PP0P_/QN
   func     5.09    356.52  input port           u_config/cfg_active[410]$_SDFF_PN0_/SI <- scan_in[0]
   func     5.52    689.83  scan link            u_temporal/product_sum[26]$_DFF_P_/SI <- u_config/core_in_reset$_DFF_P_/QN
   func     5.60    708.67  register to register u_list_out/skid_data[322]$_DFF_P_/D <- g_lane[1].u_lane/out_list[2]$_SDFF_PN0_/QN
   func     5.65    348.93  input port           u_config/cfg_active[468]$_SDFF_PN0_/SI <- scan_in[10]
   func     5.81    565.74  scan link            g_lane[1].u_lane/s1_orig[116]$_DFF_P_/SI <- u_gather/nb_motion[129]$_DFF_P_/QN
   func     5.99    702.65  register to register u_temporal/tcol[596]$_DFF_P_/D <- u_temporal/work_br_y_ok[3]$_DFFE_PP_/QN

.. list-table:: Endpoints under +6 ps of FF hold on the rebuilt release database
   :header-rows: 1

   * - class
     - ``func``
     - ``shift``
   * - register to register
     - 5 (+2.16 to +5.99 ps)
     - 5 (+2.16 to +5.99 ps)
   * - scan links
     - 3 (+0.33 to +5.81 ps)
     - 3 (+0.33 to +5.81 ps)
   * - input ports (``scan_in[0]`` and ``scan_in[10]``)
     - 2 (+5.09 and +5.65 ps)
     - 2 (+4.65 and +5.20 ps)
   * - SRAM pins
     - 0
     - 0
   * - output ports
     - 0
     - 0

Both modes hold the same ten endpoints. The SS setup slack on their hold
paths is +348.9 ps or more in ``func``, so a fix on them costs no setup that
sign-off's worst path (+10.58 ps, elsewhere) needs. Ten endpoints make this
an ECO on the routed database, not a rebuild with larger repair margins: the
flow's margins would move every stage from global route on, for a gain at
ten places.

Margins of the ECO
------------------

The ECO times the database in the flow's own session, with both corners
loaded and ``scan_en`` and ``test_mode`` live, so that capture and shift
paths are timed together. On the release database that session reads
+0.3 ps of FF hold and +10.6 ps of SS setup, sign-off's figures. It mends
hold to 8 ps and keeps 10 ps of setup on every pin that it touches: the
chip's 6 ps and the 8 ps setup goal, each with 2 ps for the wires of the new
nets, which the session estimates from placement until they are routed.

Attempts
--------

First, hold buffers alone (``repair_timing -hold`` on the database with its
fill taken out and its cells locked, then incremental global and detailed
routing). The repair found 50 endpoints under 8 ps in the flow's session and
added 47 buffers (``Hold repair fast hold: worst path 8.0 ps``). Detailed
routing of their 94 nets stopped in its third iteration on a pin of a net
that the ECO had not touched, the known stop of an ECO route on a routed
block:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 462.
   [INFO DRT-0199]   Number of violations = 385.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_sequencer/avail\[9\]$_DFFE_PP_/SI does not have access point

Second, threshold swaps first. Most of the endpoints are launched by an LVT
register, and its RVT twin's later clock-to-output alone adds 7 to 10 ps.
``eco/hold_swaps.tcl`` swaps the cells of each hold path, the launching
register first, to RVT, and keeps a swap only where the endpoint gains and
every pin of the cell keeps 10 ps of SS setup. On the release database it
made 46 swaps, which left two endpoints under 8 ps, the scan inputs above,
whose paths have no LVT cell. ``repair_timing -hold`` gave them one buffer
each:

.. code-block:: text

   Hold swaps: round 0, 50 endpoints under 8.0 ps, 45 cells swapped to RVT
   Hold swaps: round 1, 3 endpoints under 8.0 ps, 1 cells swapped to RVT
   Hold swaps: round 2, 2 endpoints under 8.0 ps, 0 cells swapped to RVT
   Hold swaps fast hold: worst path 5.1 ps
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Hold repair slow setup: worst path 10.6 ps
   Hold repair fast hold: worst path 8.0 ps

Detailed routing of the four new nets stopped at the same pin, again in its
third iteration, after 406 and 376 violations. Iteration 0 of an ECO route
on this block ends with about 400 violations however few nets changed, and
the ripping up that follows reaches nets that kept their wires, whose pins
can then lack access points. The route stage (``eco/route.tcl``) therefore
unroutes the net of each pin named in ``eco/access_pins.txt`` before it
starts, and ``make`` runs it again, with the net of each new pin that stops
it unrouted too, up to four times.

Result
------

The development build (the ECO on the rebuilt release database, twelve
threads, with the scripts of e22b648 but a route rule that started with no
listed pin) needed two route runs: the first stopped at the pin above,
and the second, with that net unrouted too, reached 0 violations in four
iterations (406, 376, 376, 0) in 24 min 48 s. ``eco/access_pins.txt`` now
names that pin, so a build unroutes its net from the start.

.. list-table:: Worst slack (ps) on the release database and after the ECO
   :header-rows: 1

   * - point
     - SS setup
     - FF hold
     - source
   * - release database
     - +10.58
     - +0.33
     - sign-off's ``slack``, both modes
   * - after the swaps
     - +10.6
     - +5.1
     - the ECO's session, placement estimate
   * - after the two buffers
     - +10.6
     - +8.0
     - the ECO's session, placement estimate
   * - routed
     - +10.8
     - +7.2
     - the ECO's final stage, extraction
   * - sign-off
     - +10.79
     - +7.20
     - ``signoff run signoff/guttera_mrg_hold_eco.toml``, ``func`` and
       ``shift``

Routing took 0.8 ps of the 2 ps that the ECO kept for it, on an endpoint
that the ECO had left at 8.0 ps (``u_temporal/tcol[520]$_DFF_P_/D``,
+7.20 ps at sign-off). Setup gained 0.2 ps. Sign-off of the development
build passed every check but two: ``frozen``, whose table then named the
filler cells as an exception that matched no change (the table no longer
does), and ``record``, which had no row for the new configuration yet.
Its ``frozen`` items and figures:

.. code-block:: text

   pass pins: 0 changes
   pass outline: 0 changes
   pass clock_tree: 0 changes
   pass placement: 0 changes
   pass logic: 0 changes
   cells_added=2 cells_removed=0 cells_resized=46 cells_moved=0 nets_rerouted=235
   hold_slack_func_FF_ns=0.007204 hold_slack_shift_FF_ns=0.007204 setup_slack_ns=0.010789

``make hold-endpoints`` on the ECO's final database finds no endpoint under
6 ps in either mode. Power (48.29 mW), static drop (1.50%), cell area and
wire length read as on the release database within 0.1%.

The release 1.1 build
---------------------

``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` ran in a fresh clone of
e22b648 with an empty build folder and an empty environment (``env -i`` with
``PATH``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and a new ``HOME``),
beside the development ECO, its sign-off, a CI dry run and a test of the
view checks during its first hour. While it was in global route the clone
was fast-forwarded to fb78003, which changes only the ECO's sign-off
configuration and the plan, so every stage from synthesis to ``7_final``
ran with the inputs of fb78003.

.. list-table:: Stage times, twelve threads
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis to detailed placement
     - 533
   * - clock tree
     - 481
   * - global route
     - 738
   * - detailed route with fill
     - 2,897
   * - release ECO and final stage
     - 618
   * - hold swaps and hold ECO
     - 327
   * - hold ECO route, first run (the seeded pin's net unrouted)
     - 1,487
   * - hold ECO final stage
     - 186

Detailed routing of the release database read 25,438 violations after
iteration 0 and 0 after six iterations, and the ECO made the same 46 swaps
and the same two buffers as the development build. Its route passed in one
run, with violations of 406, 376, 376 and 0, and the final stage read
+10.8 ps of SS setup and +7.2 ps of FF hold.

The first pass of the sign-off steps gave ``SIGNOFF PASS
guttera_mrg_hold_eco: 29 passed`` in 972 s, but its step for release 1.0's
sign-off failed at once: that run went on in the background, and the step
waited for it in a child shell, which cannot wait for a process that it did
not start. The steps were stopped, the wait was moved into the steps'
own shell (5610a4e), the clone was fast-forwarded to 5610a4e, and ``make
signoff`` ran again in it. It rebuilt nothing, since every stage was up to
date, and ran both sign-off configurations, the own checks and the views.

.. code-block:: text

   SIGNOFF PASS guttera_mrg_hold_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   === signoff-hold-eco passed in 907 s
   SIGNOFF PASS guttera_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   HOLD COUNT func register to register: 0
   HOLD COUNT func scan link: 0
   HOLD COUNT func input port: 0
   HOLD COUNT func SRAM pin: 0
   HOLD COUNT func output port: 0
   WORST func fast hold: 7.20 ps at u_temporal/tcol[520]$_DFF_P_/D
   HOLD COUNT shift register to register: 0
   HOLD COUNT shift scan link: 0
   HOLD COUNT shift input port: 0
   HOLD COUNT shift SRAM pin: 0
   HOLD COUNT shift output port: 0
   WORST shift fast hold: 7.20 ps at u_temporal/tcol[520]$_DFF_P_/D
   FLAT func FF: setup +203.08 ps, hold +7.20 ps, 0 endpoints under 6 ps hold
   FLAT shift FF: setup +5439.88 ps, hold +7.20 ps, 0 endpoints under 6 ps hold
   SPEF COMPARE PASS: 62301 nets, C and R within 0.1% with floors of 0.0001 fF and 0.001 ohm
   GDS READBACK PASS: guttera_mrg alone, die extent, 3 empty SRAM cells, 148175 instances as in the DEF
   28 passed, 0 failed

The second pass took 44 min 41 s. Its ``make hold-endpoints`` on the
rebuilt release database listed the same ten endpoints, line for line, as
the measurement above, and on the ECO's final database none. Of the 112
figures in the ECO sign-off's ``report.json``, all but the RTL simulation's
run time (0.509 against 0.541 s) equal the development build's.

Not run on this build: ``make liberty-arcs`` (run on the development
build's views, every model within 1.6 ps of the block) and any chip-level
timing. Not found: why an ECO route on this block starts from about 400
violations however few nets change, and why the router loses the access
points of a pin on a net that keeps its wires. ``eco/access_pins.txt`` and
the route rule's reruns stand in for that cause, and the pin list holds only
for a database that routes as this one did.
