Clean-clone make signoff through the fixes
==========================================

``make signoff NUM_CORES=12`` ran on a fresh clone of commit f9fd705, with an
empty build folder, from synthesis to the project's own checks in 3 h 53 min
of wall time (``/usr/bin/time``). It is the first clean build since the first
pass (full_pass.rst) to carry the strap pads, the scan input buffers, the
reset hold check, the global-route margins, the SRAM clock trunks, the
delayed clock gates and the threshold-voltage ECO. The ECO's hold step was
then added, and ``make signoff`` was run again in the same clone at commit
578800d, which rebuilt only the ECO, the final stage and sign-off (second
part below).

Flow
----

.. list-table:: Stage times, f9fd705, twelve threads
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 208
   * - floorplan, power grid, scan flop swap
     - 90
   * - global placement
     - 623
   * - chain stitching and detailed placement
     - 115
   * - clock tree with its repair
     - 715
   * - global route with its repair
     - 1,762
   * - detailed route with fill
     - 6,180
   * - ECO (choice, then the swaps in a session of their own)
     - 320
   * - final database, DEF, netlist, GDS and extraction
     - 268

.. list-table:: Worst slack and total negative slack (ps), flow figures with
   the SS and FF corners loaded together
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
     - -29.9 / -5,820.1
     - -57.6 / -3,386.5
     - +205.2 / 0
     - -51.2 / -13,466.6
   * - after the tree's repair
     - +15.2 / 0
     - +22.9 / 0
     - +204.6 / 0
     - +7.3 / 0
   * - global route, before repair
     - -94.6 / -10,039.0
     - +0.7 / 0
     - +203.3 / 0
     - -11.7 / -645.9
   * - global route, after repair
     - +15.2 / 0
     - +18.9 / 0
     - +208.1 / 0
     - +7.2 / 0
   * - routed, extracted
     - -24.6 / -85.6
     - +7.1 / 0
     - +206.9 / 0
     - -3.8 / -24.4
   * - after the ECO (22 swaps), extracted again in the final stage
     - +5.4 / 0
     - +7.1 / 0
     - +206.9 / 0
     - -3.8 / -24.4

The tree's repair added 4,551 hold buffers and global route's 833, the same
counts as in the second pass (second_pass.rst). Global route ended with no
overflow on any layer (M2 at 44% usage, the busiest). The register spread at
SS after the tree, with placement parasitics, was 74.0 ps (``make
clock-report`` on ``4_cts.odb``), as in the second pass.

Detailed routing converged in six iterations and 1 h 36 min, against 3 h 13
min on eight threads in the first pass:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - wall time (min)
   * - 0
     - 26,621
     - 32.5
   * - 1
     - 4,946
     - 29.1
   * - 2
     - 4,127
     - 19.3
   * - 3
     - 156
     - 12.1
   * - 4
     - 4
     - 2.6
   * - 5
     - 0
     - 0.1

Peak memory was 26.5 GB. The ECO swapped 22 cells in all, one of them the
driver of the one pin over the slew limit (``place7551/A`` at 320.07 ps
against 320 ps), to SLVT.

Sign-off of f9fd705
-------------------

``signoff run signoff/guttera_mrg.toml -j 8 --record`` on that build, both
modes at SS, TT and FF, 1,956 s: 25 checks passed, slack was open, and
clocks, electrical and record failed only because their pending rows had
nothing left to cover (``nothing fails under the pending row``). The run wrote
the record of figures.

.. list-table::
   :header-rows: 1

   * - figure
     - f9fd705
     - first pass (58e0e2c)
   * - setup at SS, func
     - +5.4 ps
     - -20.9 ps
   * - hold at FF, func and shift
     - -3.8 ps, 15 endpoints, -24.8 ps in all
     - -2.3 ps (func), -15.3 ps at SS (shift)
   * - slew, capacitance, ports without a buffer
     - none
     - 21 pins, 2 ports
   * - port_skew
     - 27.5 ps (limit 47.15 ps)
     - 56.6 ps
   * - clock_skew (sign-off's figure)
     - 69.2 ps
     -
   * - clock slew
     - 37.4 ps
     -
   * - ir
     - 1.50% (10.5 mV VDD, 10.3 mV VSS)
     - 1.39% VDD, 1.33% VSS (solid pads)
   * - drc
     - 0 in the 54 windows that the deck drew, 49,221 stock markers not judged
     - M9.W.5 at 8 pads
   * - power
     - 48.3 mW, 28.3 mW of it the macros' specified figure
     -

Fourteen of the fifteen hold misses were SRAM write data in
``u_motion_store`` (``u_motion_store/row[253]`` QN through four RVT hold
buffers to ``g_bank[3]`` ``wdata_in[61]``, -3.84 ps), where the SRAM's clock
arrives 51 ps after the launching register's. The fifteenth was
``scan_in[11]`` into ``u_list_out/skid_data[13]`` SI (-1.23 ps): its input
buffer sits at the port, and the wire to the flop adds 18 ps.

The project's own checks on the final database, each with its bad input, all
passed:

- ``make check-layout``: utilization 50.0%, keep-out, 1,701 pins on their
  edges, SRAM places, the bump map, 276 power shapes no wider than 2 um,
  signal layers, 10,635 scan flops, 15 core chains of 666 to 667 and the hclk
  chain of 631.
- ``make vt-share``: 317 of 148,432 instances SLVT (0.2%).
- ``make clock-report`` with the final SPEF: register spread 75.9 ps at SS,
  67.6 ps at TT and 64.7 ps at FF (limit 100 ps); insertion 406.9, 307.1 and
  252.5 ps (limit 500 ps); hclk 18.2 ps at SS.
- ``make scan-sim`` through all sixteen chains, and ``make four-state``.

The step list counted 13 passed and 1 failed, the failure being sign-off's
verdict above.

ECO hold step and the second sign-off
-------------------------------------

The routed database has no room for new cells (an incremental route after
inserting them rerouted the whole block, routed_eco.rst), so the ECO mends
hold misses by swapping cells on each missing path's data path, the
launching register included, to their RVT twins, which are slower. A swap
stands only where the cell's output keeps 20 ps of setup slack.

On the routed database of f9fd705, in a scratch folder on three threads, it
swapped the 14 launching registers of the SRAM paths from LVT to RVT. The
final stage's extraction then read slow setup +5.4 ps (unchanged) and fast
hold -0.8 ps on one endpoint, ``scan_in[11]``: that path has no LVT or SLVT
cell left to swap. Within the ECO session itself, the timing after these swaps
read -971.9 ps of slow setup, which the final stage's extraction of the same
database does not show. A probe session that made one of these register
swaps after the same extraction read the same setup slack as before it. The
cause is not known; the ECO now reports its corners before the hold step, and
the final stage and sign-off time the result.

``make signoff NUM_CORES=12`` in the same clone at commit 578800d rebuilt
only the ECO (411 s), the final stage (451 s), sign-off and the own checks,
since nothing before the ECO had changed. The ECO's figures before the hold
step equalled the first run's, and the hold step swapped the same 14
registers as in the scratch folder (36 swaps in all). Sign-off, ``-j 8``,
2,585 s, with ``--record`` since no figures were yet on record:

::

    OPEN  slack        34 of 36 items passed, 461 s
            fail hold/func/FF: -0.00123 ns (at least 0), scan_in[11] to u_list_out/skid_data[13]$_DFF_P_/SI; 1 of 22307 endpoints miss, by 0.00123 ns in all
            fail hold/shift/FF: -0.00123 ns (at least 0), scan_in[11] to u_list_out/skid_data[13]$_DFF_P_/SI; 1 of 22308 endpoints miss, by 0.00123 ns in all
    PASS  electrical   13 of 13 items passed, 458 s
    PASS  clocks       16 of 16 items passed, 2581 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN guttera_mrg (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other figure of the table above was unchanged (setup +5.4 ps at SS,
port skew 27.5 ps, ir 1.50%, drc 0 in the sampled windows). runs/signoff.csv
is that run's record. ``make views -j3 NUM_CORES=2`` then built the LEF,
SPEF, netlist, an SDC for each mode and a Liberty model for each mode at SS,
TT and FF from that final database in 9 min 41 s (``list_valid``
clock-to-output 433.1 ps at SS and 260.8 ps at FF for the smallest load).

The own checks on that final database gave the same figures as the first
run's (clock spread 75.9 ps at SS, 317 SLVT instances, all sixteen chains
shifting, all control outputs known), and the ECO guard target rejected all
seven broken edits: the step list ended ``15 passed, 0 failed``.

Capturing-register swap
-----------------------

The one path left has no cell with a slower twin: ``scan_in[11]`` drives a
BUFx4 RVT at the port, and 18 ps of wire to the flop. In a probe session on
the final database of 578800d, swapping the capturing flop
``u_list_out/skid_data[13]`` from SDFHx1 LVT to RVT changed its hold time at
SI from +1.58 to -2.02 ps at FF and turned the path's flow slack from -0.76
to +2.76 ps, while its setup paths kept 689.8 ps (launch) and 716.6 ps
(capture) at SS. Commit 1ae19ba adds the capturing register to the hold
step's candidates; a swap now stands only where the endpoint's hold slack
grows and the cell's output and the endpoint keep 20 ps of setup slack.

On the routed database of f9fd705, in a scratch folder on four threads, the
ECO of 1ae19ba mended all 15 misses with 15 swaps (37 in all), and the final
stage's extraction read:

::

    Final slow setup: worst 5.4 ps, total 0.0 ps
    Final slow hold: worst 10.8 ps, total 0.0 ps
    Final fast setup: worst 206.9 ps, total 0.0 ps
    Final fast hold: worst 0.1 ps, total 0.0 ps

A development sign-off of that final database (``signoff run -j 6``, 2,617 s,
in a clone of 1ae19ba with the scratch folder's final database and GDS and
the record of 578800d) passed every check, slack included: setup +5.4 ps at
SS, hold +0.08 ps at FF and +5.8 ps at TT in both modes, record within its
2% on all 22 figures. Its verdict was SIGNOFF FAIL only because the slack
row of signoff/pending had nothing left to cover
(``nothing fails under the pending row guttera_mrg:slack: remove the row``);
that row is now removed. From its log:

::

    FAIL  slack        36 of 37 items passed, 616 s
            fail pending/*: nothing fails under the pending row guttera_mrg:slack: remove the row
    PASS  clocks       16 of 16 items passed, 2603 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL guttera_mrg (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

This is not a clean build: a clean-clone
``make signoff`` of 1ae19ba or later has not run. The hold margin of 0.08 ps
is thin.

Weaknesses of this record
-------------------------

- The hold step mends after routing misses whose causes sit before it: fast
  hold fell from +7.2 ps at global route (repaired with a 10 ps hold margin)
  to -3.8 ps once routed and extracted, and the buffer of ``scan_in[11]``
  stays at the port, 18 ps of wire from its flop. Neither cause is fixed.
- The 20 ps of setup slack that a hold swap must leave is a chosen margin.
- The ECO session's timing after its hold swaps is not valid (above).
- The development sign-off used the record of 578800d and the scratch
  folder's final database, not a build of the landed commit.
