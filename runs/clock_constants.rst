Clock tree constants
====================

Two constants of ``flow/cts.tcl`` had been tuned rather than derived: a
clock gate got a delay buffer when its registers arrived more than 20 ps
ahead of the ungated mean, and an SRAM's feed was chosen on the assumption
that the trunk, the long wire and the leaf delay the clock by 45 ps. Both
are replaced by rules that follow from the tree, and the SRAMs' lead on the
registers is derived from their timing (doc/plan.rst, Clock tree).

What the figures showed
-----------------------

From the clock tree log of the f9fd705 build, each SRAM's first hook-up and
the arrival that followed:

.. code-block:: text

   SRAM clock: u_col_window/u_ram/u_macro on clknet_sram_leaf_0, fed from clknet_3_1_0_clk_regs at 332.1 ps, 7.9 um away
   SRAM clock: u_col_window/u_ram/u_macro at 421.7 ps, moved up from clknet_3_1_0_clk_regs to clknet_2_0_0_clk_regs
   SRAM clock: u_motion_store/g_bank\[1\].u_bank/u_macro at 440.8 ps, moved up from clknet_3_6_0_clk_regs to clknet_2_3_0_clk_regs

The feeds delayed the clock by 74 to 123 ps, not 45, and the move-up loop had
to repair every SRAM. From that build's final database, timed at one corner
per session:

- SRAM inputs had 159.9 ps of set-up slack at SS and SRAM outputs 450.3 ps.
- At FF the worst hold path into an SRAM (``g_bank[6]`` write data) met with
  0.1 ps, through two hold buffers. Its launching register's clock-to-QN was
  28.7 ps, the SRAM's hold time 50 ps, and the SRAM was clocked 36.6 ps after
  the register.
- 14 of the 15 hold misses at sign-off were SRAM write data.
- The gated branches arrived 26 to 30 ps ahead of the ungated mean, and four
  of them got a buffer.

Changes
-------

- The SRAMs are clocked 55 ps ahead of the mean register arrival at SS, the
  lead at which a short write path meets the 50 ps hold time at FF without
  buffers.
- Each SRAM's feed delay is measured on its own trunk and leaf, and the feed
  is chosen again with it, up to three rounds.
- A gate's delay buffer stays only where it brings the branch's mean arrival
  nearer the ungated mean.

Results
-------

``make clock-report`` on the clock tree database (SS, placement estimates),
and the hold buffers that repair inserted. From the dev1 clock-tree log and
report:

.. code-block:: text

   Clock gate u_crossbar/u_slot_gate/u_icg: 980 registers from 355.1 to 378.6 ps, one buffer added
   Clock gate u_config/u_gate_scale/u_icg: 416 registers at 377.5 ps, a buffer would give 400.9 ps, none added
   SRAM clock: u_motion_store/g_bank\[6\].u_bank/u_macro at 310.3 ps with 137.8 ps of feed delay, moved from clknet_3_0_0_clk_regs to clknet_leaf_2_clk
   [INFO RSZ-0032] Inserted 2431 hold buffers.
   core_clk  registers   10004    363.6    424.2    383.4     60.6
   core_clk SRAM clock pins from the mean register arrival: -77.8 to -29.2 ps


.. list-table::
   :header-rows: 1

   * - figure
     - f9fd705 build
     - new rules (dev1, scan stitch and clock tree of 08da573)
   * - register clock spread, core_clk
     - 74.0 ps
     - 60.6 ps
   * - mean register arrival
     - 378.5 ps
     - 383.4 ps
   * - SRAM clock pins from the mean register arrival
     - -35.2 to -2.1 ps
     - -77.8 to -29.2 ps
   * - latest register clock pin
     - 431.4 ps
     - 424.2 ps
   * - gate delay buffers
     - 4
     - 13
   * - hold buffers inserted after the tree
     - 4,551
     - 2,431
   * - hold buffers inserted at global route
     - 833
     - 263
   * - SS setup after global-route repair
     - +15.2 ps
     - +15.0 ps
   * - FF hold after global-route repair
     - +7.2 ps
     - +10.0 ps

The SRAM pins still spread over 49 ps, because the nearest tree net that
arrives at the wanted time is often far from the SRAM, and the new wire
changes the feed's delay again. The plan's limit of 80 ps from the mean
register arrival holds, with 2.2 ps to spare at the earliest pin.
