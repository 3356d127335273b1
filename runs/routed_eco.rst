ECO on the routed database and strap pads
=========================================

The sign-off of the first full pass (runs/full_pass.rst) left setup, hold,
slew, port-buffer, M9 width and port-skew misses. This record follows the
misses that a change after routing can reach. All runs start from the routed
database of the clean-clone ``make signoff`` run of commit 58e0e2c, on eight
threads unless said.

Incremental routing after new cells
-----------------------------------

The first ECO read the routed database with the routed layout's own
extraction, inserted buffers on the two bare scan inputs, ran
``repair_design`` and ``repair_timing`` for setup and hold, legalized the 53
new or resized cells with all others locked, removed the wires of the 115
nets whose pins had changed or moved, and ran incremental global routing and
``detailed_route``. The repairs reached +5.95 ps setup at SS and cleared
hold, but the router did not keep the routed nets: its track assignment took
all 489,928 wires, as in a first routing, and the first iteration stood at
1,031,832 violations at 30%. The run was stopped. New cells are therefore
left to the stages before routing, and the ECO only swaps cells for twins of
the same outline.

Threshold-voltage ECO
---------------------

``flow/eco.tcl`` extracts the routed layout, reads the flow constraints and
runs ``repair_timing -setup -sequence vt_swap`` with every other move
turned off, then swaps the drivers of pins over the slew limit to their SLVT
twins. Swapping a master calls the global router, which must be started
first and which then strips the wires of the nets on every swapped cell (93
nets, seen as unrouted in the final database of that try). So
``flow/eco.tcl`` only writes the swaps to a list, and
``flow/eco_apply.tcl`` makes them on the routed database in a session
without the router and checks that every routed net keeps its wires
(11de8c5).

.. code-block:: text

   Routed slow setup: worst -20.9 ps, total -846.9 ps
   Routed slow hold: worst -14.6 ps, total -14.6 ps
   Routed fast hold: worst -9.7 ps, total -12.1 ps
   [INFO RSZ-0051] Resized 25 instances: 0 up, 0 up match, 0 down, 25 VT
   ECO: slew round 0, 5 drivers swapped to SLVT
   ECO: 30 cells swapped to another threshold voltage, no cell moved, added or resized
   ECO slow setup: worst 6.0 ps, total 0.0 ps
   ECO: 30 cells swapped, 62507 routed nets keep their wires

The hold rows are the two input paths that sign-off reported, both with no
cell to swap. The slews fell from 345 to 334.5 ps when the five drivers
became SLVT, and stayed over the limit, since the ECO may neither resize nor
buffer them.

Strap pads
----------

The pads are built from 1.5 um M9 straps of their own rail since 37d15d8
(doc/plan.rst). To take them through sign-off before the next full pass,
``scripts/top_grid_patch.tcl`` replaced the M9 shapes, V8 vias and supply
pins of the ECO's database with those of ``flow/pdn.tcl`` run on the same
floorplan. Signals stop at M7, so no signal wire changed. The final stage
then wrote the views and GDS.

Sign-off of the patched database
--------------------------------

``signoff run signoff/guttera_mrg.toml -j 6`` ran in a scratch clone of
11de8c5 whose build folder held that final database and the pass's
synthesized netlist. It is a development run, not a clean build.

.. code-block:: text

   PASS  placement, size, grid, structure, design, lvs, parasitics, corners, crossings,
         equiv, macros, coverage, bench, power, rtl, routing, ir, gatesim, exceptions,
         constrained, sdc, mutants, goals
   OPEN  electrical   fail slew/func/SS: 10 pins over; worst u_motion_store/_7509_/B 0.3345 ns (at most 0.32)
                      fail port_buffers: scan_in[11], scan_in[14]
   OPEN  slack        fail hold/func/FF: -0.002304 ns, scan_in[11] to u_list_out/skid_data[13]$_DFF_P_/SI
                      fail hold/shift/SS: -0.014835 ns, rst_n to u_reset_sync/sync_stage1$_DFF_P_/D
   FAIL  clocks       fail port_skew/func/SS/core_clk: 0.056651 ns (at most 0.04715); 18 of 1635 port registers over
   FAIL  drc          fail pending/*: nothing fails under the pending row guttera_mrg:drc: remove the row
           note: the deck ran on 54 of the die's 270 windows; --seed draws others
   ERROR record       runs/signoff.csv has no row for guttera_mrg
   SIGNOFF FAIL guttera_mrg (not signed off): 23 passed; failed: drc, clocks, record; open: slack, electrical

Setup is met at every corner (+5.9 ps at SS). M9.W.5 is gone: the deck
found nothing to judge in its 54 windows, which include the bump pads, where
the first pass had 8 markers, and drc failed only because the pending row for
it had nothing left under it. The row is removed. Sign-off's ir gave 1.50% on
VDD and 1.46% on VSS at the workload's burst (10.47 and 10.2 mV), which is
1.87% and 1.82% at 1.25 times that power. The narrower pads cost 0.1 point
against the solid squares. doc/images/drop_map_signoff.png is the drop map of
this run, drawn by ``flow/drop_map.py`` from sign-off's voltages. The hold,
port-buffer and port-skew misses are those of the first pass, and their fixes
sit in the stages before routing.

The project's own checks on the same final database: ``make scan-sim``
passed on all sixteen chains, ``make four-state`` passed (seven control
outputs known after reset), and both bad inputs were rejected. ``make views``
wrote the LEF abstract, SPEF, netlist, an SDC for each mode and a Liberty
model for each mode at SS, TT and FF, one session each (``list_valid``
clock-to-output 462.7 ps at SS and 279.2 ps at FF for the smallest load).

Known weaknesses
----------------

- The ECO's guard that no routed net loses its wires failed on the first
  try, as it should have (``the ECO stripped the wires of cfg_active\[470\]``).
  Its guards against a moved, added or resized cell, and the check that a
  twin has the same outline, were not seen to fail on a bad input when this
  record was written. They now stand as procedures in ``flow/eco_guard.tcl``,
  and ``make eco-guard-bad`` breaks a routed database in seven ways (moved,
  resized, added and removed cell, a twin of another outline, a cell that is
  not there, a stripped net). On the final database of this record all seven
  were rejected, and with the move guard disabled in a scratch copy the target
  failed on ``NOT REJECTED moved``. The ECO with the guards as procedures,
  rerun on this record's routed database on three threads, wrote the same 30
  swaps, the same log and a byte-identical ``5_3_eco.odb``.
- The sign-off deck ran on 54 of the die's 270 windows. Another ``--seed``
  draws other windows, and none was drawn here.
- The sign-off above is of a database patched after routing, not of a clean
  build. The next full ``make signoff`` gives the figures that count.
