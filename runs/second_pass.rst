Second pass to global route
===========================

The flow of commit bf497f1, with the strap pads, the scan input buffers, the
reset's hold check, the SRAM trunk buffers, the clock gate delays and the new
global-route margins, was built from a clean clone through chain stitching by
the CI dry run of that commit, and continued from there with
``make global-route NUM_CORES=8`` (the stages after stitching are unchanged
since). Stage times on eight threads, with the CI run and a sign-off run
sharing the machine:

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
   * - synthesis
     - 233
   * - floorplan, power grid, scan flop swap
     - 104
   * - global placement
     - 697
   * - chain stitching and detailed placement
     - 124
   * - clock tree with its repair
     - 767
   * - global route with its repairs
     - 1,835

.. list-table:: Worst slack and total negative slack (ps), flow figures with
   the SS and FF corners loaded together
   :header-rows: 1

   * - point
     - SS setup
     - SS hold
     - FF hold
     - first pass, SS setup and FF hold
   * - after the tree, before repair
     - -29.9 / -5,820
     - -57.6 / -3,387
     - -51.2 / -13,467
     - -93.1 and -70.2
   * - after the tree's repair
     - +15.2 / 0
     - +22.9 / 0
     - +7.3 / 0
     - +5.7 and +8.0
   * - global route, before repair
     - -94.6 / -10,039
     - +0.7 / 0
     - -11.7 / -646
     - -60.2 and -19.6
   * - global route, after repair
     - +15.2 / 0
     - +18.9 / 0
     - +7.2 / 0
     - -11.0 and +9.9

The tree's repair inserted 4,551 hold buffers (3,994 in the first pass) and
global route's 833 (543). Global route has no overflow, with 44% of M2, 40%
of M3 and 9% of M7 in use, and the area is 13,924 um2, 56% of the core. The
chains are unchanged, 15 of 666 to 667 flops and the ``hclk`` chain of 631,
and each scan input now enters through its own buffer.

``make clock-report`` at SS with placement parasitics:

.. code-block:: text

   database               spread   insertion   SRAM pins from the register mean
   4_cts.odb              74.0 ps  431.4 ps    -35.2 to -2.1 ps
   5_1_global_route.odb   73.6 ps  434.1 ps    -36.1 to -1.4 ps

.. image:: ../doc/images/second_pass_global_route.png

The global-route database, drawn by ``scripts/layout_picture.py`` from a DEF
written by ``write_def`` (no detailed wires yet; M8 and M9 hidden).

The spread is within the plan's 100 ps at this stage. The timing before
global route's repair fell further than in the first pass (110 ps against
66 ps), which the repair recovered with its 15 ps margin.

Detailed routing of this database ran with ``make route NUM_CORES=12``
beside a CI dry run, and was stopped in its third iteration to free the cores
for the last checks:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - time (min)
     - first pass, eight threads
   * - 0
     - 26,621
     - 33.2
     - 26,624 in 48.0
   * - 1
     - 4,946
     - 39.8
     - 5,021 in 57.9

The router converges as in the first pass, about 1.45 times faster on
twelve threads than on eight, which puts a whole detailed route near 2 hours
15 minutes. Its result and the ECO, sign-off and extracted clock figures
belong to the next full ``make signoff`` run from a clean clone.
