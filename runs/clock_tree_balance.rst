Clock tree balance
==================

The first full pass (commit 58e0e2c) spread the ``core_clk`` register
arrivals over 118.2 ps at SS on the extracted final layout, against the
plan's 100 ps, and sign-off's ``clocks`` check failed its port skew: 18 of
1,635 port registers stood more than 47.15 ps (5% of the period) from their
mean, the worst ``u_col_window/store_data[18]`` at 387.4 ps against a mean of
330.8 ps.

Every run below builds the tree stage alone (``flow/cts.tcl`` up to the
constraints after the tree, then ``write_db``) on the placed database of
58e0e2c's clean-clone pass, on two threads, and is measured with
``make clock-report`` at SS with placement parasitics. On that pass the same
report gave 117.8 ps on the tree database and 118.2 ps on the extracted final
layout, so the tree stage is a fair stand-in.

Diagnosis
---------

The registers were grouped by the clock gate that drives them, with the
registers on the ungated tree as one group (``DB=4_cts.odb openroad
scripts/clock_groups.tcl``, placement parasitics). On the tree of run 1
below:

.. list-table:: Register clock arrival at SS by group, run 1 (ps)
   :header-rows: 1

   * - group
     - registers
     - min
     - max
     - mean
   * - ungated core tree
     - 1,012
     - 382.9
     - 448.5
     - 418.6
   * - ``u_crossbar/u_slot_gate``
     - 980
     - 358.3
     - 373.6
     - 366.4
   * - ``u_list_out/u_out_gate``
     - 960
     - 329.3
     - 389.2
     - 372.9
   * - ``u_gather/u_above_low_gate``
     - 256
     - 326.3
     - 371.3
     - 364.2
   * - ``u_motion_store/u_row_gate``
     - 512
     - 340.1
     - 354.7
     - 347.7
   * - other 27 gates
     - 38 to 961
     - 336.0
     - 396.9
     - 345.3 to 389.9

The registers behind the gates sit between 326 and 397 ps. The ungated
registers arrive 45 ps later on average, and the latest of them
(``u_temporal`` product registers) make the tail. Each SRAM's buffer stood
beside the SRAM, so the tree net that fed it carried a wire of 40 to 110 um,
and the feeds that were late were moved up to nets nearer the root, taking
their wires with them. The tree stage's own estimate puts the ungated mean at
385 ps on the bare tree, before the SRAMs are hung, against 419 ps in the
report after them. The two are not timed alike (the stage has both corners
loaded and no derates), so the gap points at the hook-up without measuring
it.

Runs
----

.. list-table:: make clock-report at SS, tree stage, placement parasitics
   :header-rows: 1

   * - run
     - change
     - register spread (ps)
     - latest register (ps)
     - SRAM pins from the register mean (ps)
   * - 1
     - the tree builder's sink clustering set to 25 um and 10 sinks, with the
       flow otherwise unchanged. The same run with ``-balance_levels`` added,
       which the tool reports as obsolete, gave the same report to the digit.
       The unchanged stage was not run on two threads; on eight, in the first
       pass, it gave 117.8 ps
     - 122.2
     - 448.5
     - -22.8 to +49.4
   * - 2
     - SRAM buffer beside the tree driver instead of the SRAM
     - 99.6
     - 443.0
     - -11.2 to +94.5
   * - 3
     - trunk buffer beside the tree driver and leaf buffer beside the SRAM
     - 113.9
     - 457.2
     - -44.1 to +47.3
   * - 4
     - as 3, and a BUFx12 after each clock gate whose registers run over
       20 ps ahead of the ungated mean (four gates)
     - 96.6
     - 457.2
     - -51.7 to +39.6
   * - 5
     - as 4, and a trunk moved up a level goes beside its new net's driver
     - 73.6
     - 434.1
     - -36.1 to -1.4

Runs 2 to 5 use the tree builder's default clustering. Run 2 freed the tree
nets, but the SRAM buffer then drove the long wire and
its two clock pins, and the banks came 95 ps late. Run 3 split the feed into
a trunk and a leaf buffer, but a late feed moved up left the trunk where it
was, so the upper net carried the long wire instead. Run 5 moves the trunk
with its feed. The ungated mean fell from 418.6 to 393.8 ps, and the latest
ungated register from 448.5 to 434.1 ps.

Run 5 is committed (4ddfe7f). Its figures are the tree stage's, with
placement parasitics. The routed and extracted figures come from the next
full pass.
