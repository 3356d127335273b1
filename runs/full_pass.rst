First full pass from a clean clone
==================================

``make signoff NUM_CORES=8`` ran on a fresh clone of commit 58e0e2c, with an
empty build folder. The flow stages took these times:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 194
   * - floorplan, power grid, scan flop swap
     - 93
   * - global placement
     - 496
   * - chain stitching and detailed placement
     - 124
   * - clock tree with its repair
     - 578

Synthesis gave 54,034 instances. The chains are 15 of 666 to 667 flops on
``core_clk`` and one of 631 on ``hclk``.

.. list-table:: Worst slack and total negative slack (ps), flow figures with
   the SS and FF corners loaded together
   :header-rows: 1

   * - point
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - placement, ideal clocks
     - +46.2 / 0
     -
     -
     -
   * - after the tree, before repair
     - -93.1 / -24,125
     - -89.9 / -9,248
     - +215.0 / 0
     - -70.2 / -19,882
   * - after the tree's repair
     - +5.7 / 0
     - +24.3 / 0
     - +202.7 / 0
     - +8.0 / 0
   * - global route, before repair
     - -60.2 / -5,728
     - +3.5 / 0
     - +198.4 / 0
     - -19.6 / -2,412
   * - global route, after repair
     - -11.0 / -11.0
     - +23.5 / 0
     - +200.4 / 0
     - +9.9 / 0

The tree's repair inserted 3,994 hold buffers (12,028 in the first pass) and
global route 543 more. Area after global route is 13,849 um2, 56% of the
core. Global route has no overflow; track use is 44% on M2, 40% on M3, 32% on
M4, 23% on M5, 31% on M6 and 9% on M7.

The one endpoint left at global route is a clock gate's enable:

.. code-block:: text

   Startpoint: wb_valid (input port clocked by core_clk)
   Endpoint: u_motion_store/u_row_gate/u_icg
             (rising clock gating-check end-point clocked by core_clk)
                         384.2  384.2   clock network delay (propagated)
                         377.0  761.2 ^ input external delay
        1   13.5  110.0   85.0  878.9 ^ u_sequencer/hold12135/Y (BUFx2_ASAP7_75t_R)
                               1080.3   data arrival time
                         209.2 1152.2   clock network delay (propagated)
                         -57.9 1069.3   library setup time
                                -11.0   slack (VIOLATED)

The clock gate is clocked at 209 ps, 175 ps ahead of the registers that the
port budget counts from, and a hold buffer of 85 ps sits on the port. Clock
gates at the top of the tree lose most of the period on their enables; the
flow's repair is left to close it, and the gates' place in the tree is the
next thing to change if it does not.

``make clock-report`` at SS on the clock-tree database, with placement
parasitics:

.. code-block:: text

   clock     pins        count   min ps   max ps  mean ps  skew ps
   core_clk  registers   10004    341.1    458.9    373.0    117.8
   core_clk  SRAMs          22    340.6    406.3    375.1     65.7
   hclk      registers     631    210.7    228.5    220.8     17.8
   core_clk SRAM clock pins from the mean register arrival: -32.4 to +33.3 ps
   FAIL core_clk global skew 117.8 ps is over 100 ps

``make vt-share`` on the clock-tree database: 12 SLVT cells of 64,487
instances.

Detailed routing on eight threads took eight iterations and 3 hours 15
minutes to reach zero violations (26,624, 5,021, 4,013, 120, 4, 2, 2, 0),
with a peak of 26.1 GB. Global and detailed routing together took 13,403 s.
Wire length is 562,146 um. A detailed route on four threads from the first
pass's tree, run beside it, was stopped at 80% of its first iteration when
free memory fell under 7 GB. Routing is now split into two stages, so that
detailed routing can start again from the saved global route, and it stops
after ten iterations.

The final stage's own timing, with the extracted SPEF read for each corner:

.. code-block:: text

   Final slow setup: worst -20.9 ps, total -846.9 ps
   Final slow hold: worst -0.0 ps, total -0.0 ps
   Final fast setup: worst 199.6 ps, total 0.0 ps
   Final fast hold: worst -2.4 ps, total -2.4 ps

The sign-off run of ``make signoff`` was stopped when this record first
landed, about half an hour in. The full run was then made on the same
databases (``signoff run signoff/guttera_mrg.toml -j 6`` in the release
clone at commit 6e5dda5). Its sign-off configuration and SDC differ from
58e0e2c's in the scan ports' functional budget (40% of the period, where
58e0e2c gave them the whole period), in the unread AHB inputs listed under
``[[allow]]``, and in the driving cell left off for timing models, which
sign-off does not write. It took 2,557 s:

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, lvs, equiv, crossings,
         macros, parasitics, corners, bench, power, coverage, ir, rtl, routing,
         gatesim, mutants, exceptions, constrained, sdc, goals
   N/A   rebuilt, frozen, antenna, levels, faults
   OPEN  electrical   fail slew/func/SS: 21 pins over; worst u_motion_store/_7509_/B 0.3454 ns (at most 0.32)
                      fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[11], scan_in[14]
   OPEN  slack        fail setup/func/SS: -0.020915 ns, u_crossbar/xbar_slot[685]$_DFF_P_/QN to
                      g_lane[2].u_lane/s1_orig[187]$_DFF_P_/D; 142 of 22309 endpoints miss, by 0.8482 ns in all
                      fail hold/func/SS, TT, FF: -0.000747, -0.000398, -0.002304 ns, scan_in[11] to
                      u_list_out/skid_data[13]$_DFF_P_/SI
                      fail hold/shift/SS, TT, FF: -0.015301, -0.009325, -0.009597 ns, rst_n to
                      u_reset_sync/sync_stage1$_DFF_P_/D; 2 of 22308 endpoints miss
   OPEN  drc          fail rule/M9.W.5: 8 of 'Max. width of M9 : 2000nm' at (125.00, 75.00),
                      (125.00, 125.00), (125.00, 25.00) and 5 more
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.056647 ns (at most 0.04715),
                      u_col_window/store_data[18]$_DFF_P_/CLK at 0.3874, mean 0.3308; 18 of 1635 port registers over
                      fail port_skew/func/TT/core_clk: 0.048034 ns (at most 0.04715); 3 of 1635 over
   ERROR record       runs/signoff.csv has no row for guttera_mrg
   SIGNOFF FAIL guttera_mrg (not signed off): 24 passed; failed: clocks, record;
                open: drc, slack, electrical

The figures of that run: power 47.98 mW (28.26 mW of it the macros'), drop
1.39% (9.72 mV), wire length 562,146 um, utilization 56.0%, mutants 96.7%
(control 85.0%), lines 100% and branches 99.3%.

Setup missed by 20.9 ps at SS, where the flow had left -11.0 ps at global
route, so extraction did not bring the gain over global route that other
blocks saw. The flow repairs only with placement and global-route
parasitics. The hold misses sit on inputs that reach a flop with no cell
between: a scan input in functional mode, and the core reset into its
synchronizer in shift mode, where the tester's input counts from the mean
clock arrival and the synchronizer is clocked later. The slew misses are on
one net of the motion store. The clock check's port skew fails because the
ungated registers arrive about 45 ps after those behind the clock gates
(runs/clock_tree_balance.rst). Sign-off's ir gave 1.39% on VDD and 1.33% on
VSS at the workload's burst (9.72 and 9.34 mV), which is 1.74% and 1.66% at
1.25 times that power, under the 3% limit. drc failed on M9.W.5: the 16 um
bump squares break M9's 2 um maximum width, and the deck ran on 54 of the
die's 270 windows, so 8 is the count in those windows only. The record check
fails until a complete ``make signoff`` run writes runs/signoff.csv.
runs/routed_eco.rst follows up these misses.

The project's own checks on the final database:

- ``make check-layout``: first failed on the chains, because its tracer
  followed only the first buffer on a flop's output and lost the chain behind
  hold buffers. It now searches every buffer path, as the scan shift
  simulation does, and passes: 15 core chains of 666 to 667 flops and the
  ``hclk`` chain of 631.
- ``make vt-share``: 132 SLVT of 147,529 instances (0.1%), fill included.
- ``make clock-report`` at SS with the extracted SPEF: core_clk register
  spread 118.2 ps (320.2 to 438.4 ps), insertion 438.4 ps, SRAM clock pins
  -45.1 to +53.1 ps from the register mean. The spread fails the 100 ps
  limit.

The scan shift simulation and the four-state run on the final netlist, and
the bad-input targets, come after the sign-off run in ``make signoff`` and
did not run on this pass's final database.

Sign-off's logic checks do not need the routed layout, so they were run on
this pass's clock-tree database (4_cts.odb, with 1_synth.v as the
synthesized netlist) while detailed routing went on, through a scratch copy
of the configuration that names those two files:

.. code-block:: text

   PASS  size         2 of 2 items passed
           note: the design has 49953 of the 100000 cells planned
   FAIL  structure    5 of 6 items passed
           fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input":
           haddr[0], haddr[1], hsize[0], hsize[1], hsize[2] and 1 more
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 6 of 34540 compare points rest on 20000 random cycles
           (u_regs.picture_q[0], u_regs.picture_q[12], u_regs.picture_q[13] and 3 more)

The register port decodes neither the byte address, nor the size, nor
``htrans[0]``, as the interface specifies, so those inputs are listed under
``[[allow]]`` with that reason, and structure then passes (08aaa17). These
results are for the clock-tree netlist. The final netlist has routing's
repairs on top and is checked again by the full run.
