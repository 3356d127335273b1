Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each fault below was shown with a
failing case. The first table holds the faults of that review, all fixed in the
plan. The second holds faults found in a later reading of the plan. The third
holds faults that the project found itself while building.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Region 1 of CTU (29,0) with two tile columns needs the collocated
       block of CTU (30,0), which an untagged ring would only get 991 CTUs
       later. The eight slots fill and the block deadlocks. The last CTU of a
       picture waits for a fill that never comes.
     - serious
     - Fill beats carry their CTU. Slots are matched by tag. Only regions 1
       and 3 wait, and only for a right-hand CTU inside the picture. The DMA
       also fills the right-hand CTU after a tile's last column.
     - bench runs on the cases ``tiles`` and ``edges_3840``
   * - R2
     - ``list_ready`` low at one edge only. A registered copy still advances
       the output register, so a beat leaves out of order, or holding until
       the copy is seen halves the rate.
     - serious
     - ``list_ready`` loads the output register directly. Everything upstream
       stalls on a registered copy, with a two-entry skid buffer.
     - bench run ``+test=stalls``; the ``list_ready`` paths in the placed
       timing report
   * - R3
     - An 8x4 PU keeps L1 fields with its L1 flag low. A raw 64-bit compare
       keeps two candidates that the decoder prunes.
     - moderate
     - Compares match the flags and then only the lists in use.
     - bench run on the case ``unused_fields``; model checks
   * - R4
     - A picture one CTU wide reads an above-right entry that the previous
       region has not yet copied into the line buffers.
     - serious
     - Pictures and tile columns are at least two CTUs wide. The bottom row
       is copied from the write-back input register. A narrower picture width
       is refused.
     - bench run on the case ``edges_128``; ``+test=commit`` (a PICTURE
       width of 120 is refused)
   * - R5
     - The next command arrives during a region under back-pressure and
       overwrites neighbours, temporal vectors or the register set of the
       region still being listed.
     - serious
     - The next region loads neighbours only after the last beat has left the
       crossbar. Temporal results are double-buffered. The set switch waits
       for the lanes. ``wb_ready`` stays low until the last list beat.
     - bench run ``+test=stalls``
   * - R6
     - ``hresetn`` alone makes the core copy an uncommitted shadow, and
       ``rst_n`` alone during a commit loses it.
     - serious
     - Four-phase level request and acknowledge. A request survives a core
       reset. ``hresetn`` clears the request, not the shadow. A core reset
       sets a sticky status bit. Shadow writes are refused while a request is
       open.
     - bench run ``+test=resets``
   * - R7
     - A write in the first ``hclk`` cycle after ``hresetn`` is lost behind a
       synchronizer, and flop-only responses cannot serve zero-wait reads.
     - serious
     - ``hresetn`` is timed as a synchronous input. The address phase is
       decoded from the pins into the response flops.
     - bench runs ``+test=resets`` and ``+test=commit``
   * - R8
     - A slice start ten cycles after a commit takes new POC lists with old
       scale factors.
     - serious
     - ``next`` is busy until its last factor is written, and a slice-start
       region waits for it.
     - bench run ``+test=commit``
   * - R9
     - The fake macro views add 1.345 pJ per clock edge, about 63 mW, on top
       of the specified macro power.
     - serious
     - Run-time copies of the macro views without internal power.
     - sign-off power report: macro power equals the specified 28.2 mW
   * - R10
     - Banks in a die corner lie 60 um from one rail's nearest bump and drop
       4.4%.
     - serious
     - Macro clusters centred between bump rows, none in a corner. A dense
       M8 and M9 mesh.
     - drop map of the trial floorplan; sign-off ``ir``
   * - R11
     - An M9 strap along a bump column crosses the other rail's squares, and
       a 20 um square passes the east edge.
     - moderate
     - 16 um pads inside the die, built from M9 straps of the pad's rail,
       none wider than the kit's 2 um. The other rail's straps are cut
       around each pad.
     - sign-off ``grid``, ``routing`` and ``drc``; the layout check of the
       bump map and of power strap width

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - A commit for a later slice replaces ``next`` while an accepted
       slice-start command still waits for it, so the slice runs with the
       later set.
     - serious
     - No copy into ``next`` starts while an accepted slice-start command has
       not started its region. The later request stays open.
     - bench run ``+test=commit``
   * - S2
     - ``hresetn`` during a commit's factor computation, then a new commit:
       the old computation's acknowledge closes the new request without a
       copy.
     - serious
     - One copy per request. If the request falls before the acknowledge
       rises, the core finishes without acknowledging and serves the next
       request from a new copy.
     - bench run ``+test=resets``
   * - S3
     - Collocated slices with different reference lists cannot be scaled
       from one collocated POC table.
     - serious
     - Collocated reference indices point into one picture-wide POC table per
       list, and the DMA remaps each slice's indices to it.
     - bench run on the case ``temporal_range``; model checks
   * - S4
     - A shadow write directly behind COMMIT is decoded before the request
       rises, gets OKAY and changes the shadow while the core copies it.
     - serious
     - A COMMIT write in its data phase counts as an open request.
     - bench run ``+test=commit`` (writes right behind COMMIT)
   * - S5
     - Power from the average activity of the workload run, in which the
       lanes issue 11 cycles in 26 (14 in 29 at three lanes), understates the
       peak by up to 2.4 times
       for the list logic.
     - serious
     - The power window of sign-off is one list burst of the workload run,
       in which all lanes issue every cycle. Macro power stays at the
       specified figures.
     - sign-off ``power`` and ``ir`` with the burst window

Found while building
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - P1
     - Two pictures of 128 x 64 back to back. Freeing collocated slots until
       the oldest holds the new CTU or its right-hand neighbour stops at the
       first picture's CTU (1,0), and region 1 of the second picture reads it.
     - serious
     - Slots are freed until the oldest holds the new CTU itself.
     - bench run ``+test=smoke`` (two pictures of 128 x 64)
   * - P2
     - Sixteen chains balanced within 5%, with one chain on ``hclk``: the
       fabric domain has 631 flops and the core domain 10,004, so fifteen
       core chains of 667 leave the ``hclk`` chain 5.5% short.
     - minor
     - The rule is now per clock: the chains of one clock are balanced
       within 5%, and no chain is longer than the longest ``core_clk`` chain,
       which sets the shift time. The ``hclk`` chain holds its whole domain,
       so its shorter length costs nothing (doc/plan.rst, Test).
     - chain report of ``make place``; ``make check-layout`` and
       ``check-layout-bad``
   * - P3
     - ``list_last`` sat behind the output register's clock gate with no
       reset, so it stayed unknown after reset until the first beat.
     - moderate
     - ``list_last`` is reset with ``list_valid`` and loaded on the same
       enable as before.
     - ``make four-state`` on the synthesized and the final netlist
