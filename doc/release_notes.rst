Guttera-MRG release 1.0 notes (draft)
=====================================

Release 1.0 hands Guttera-MRG to chip integration as a routed hard macro in
ASAP7, with the views that the integration notes (Guttera-MRG integration
notes) describe. This is a draft: release 1.0 has not been made, and the
block is not signed off. The latest clean build, the clean-clone ``make
signoff`` of 7b5017b, failed sign-off on one check (scan-enable slew, below).
Every figure and sum below is from that build and says so. They are to be
replaced by those of the build that release 1.0 is made from.

Release commit
--------------

Not fixed yet. It will be the commit whose clean-clone ``make signoff``
passes or, if the remaining miss resists three attempts, the commit of the
best routed database, with this document and the README saying plainly that
it is not signed off and why.

The latest clean build was made as follows.

.. list-table::
   :header-rows: 1

   * - item
     - latest clean build
   * - build
     - ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` in a fresh clone of
       750888b with an empty build folder, fast-forwarded to 7b5017b (which
       changes only ``signoff/pending``) during the final stage, before
       sign-off; the run record "Closure by class and the clean run of
       7b5017b"
   * - ``6_final.odb``
     - sha256 524a5a110340c9ee7597dc4e93d35dab0c894ad4c4da7dcddb504c8728e5a803
   * - ``6_final.gds``
     - sha256 4619d48e225d89a90b88b31ef97b04c884a0f3effd658f5536fe01cf39bf443f
   * - ``1_synth.v``
     - sha256 af2621d0c5190f949b034115e1a8a6916bea14e0815416d7e8bc0f24b8bfe164

Sign-off run
------------

``signoff run signoff/guttera_mrg.toml -j 8 --record`` on that build, 1,732 s:

::

    FAIL  electrical   7 of 13 items passed, 280 s
            fail slew/func/SS: 53 pins over; worst g_lane[0].u_lane/s1_orig[126]$_DFF_P_/SE 0.3487 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 284 s
    SIGNOFF FAIL guttera_mrg (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing check is slew over the 320 ps limit on two nets, in both
modes. At SS, 38 scan-enable pins of ``g_lane[0]`` on ``net7454`` reach
348.7 ps, and 15 B1 pins on ``u_motion_store/net5674`` reach 327.8 ps. It is listed in the pending list. The
project's own checks that follow in ``make signoff``, each with its bad
input, all passed; the step list ended ``17 passed, 1 failed``, the failure
being sign-off's verdict.

.. list-table:: Figures of that sign-off run
   :header-rows: 1

   * - figure
     - value
     - limit
   * - set-up slack, ``func``, SS
     - +12.07 ps
     - 0
   * - hold slack, FF, both modes
     - +0.82 ps
     - 0
   * - slew, SS, both modes
     - 53 pins over: 38 scan-enable pins up to 348.7 ps, 15 B1 pins of ``u_motion_store`` up to 327.8 ps
     - 320 ps
   * - port register skew, ``core_clk``, ``func``, SS
     - 21.3 ps
     - 47.15 ps
   * - static drop at the workload's burst, VDD and VSS (estimate)
     - 1.50%, 1.46%
     - 2.4%
   * - power at the workload's burst, TT (estimate)
     - 48.1 mW
     -
   * - loop overhead beyond the list beats
     - 7 cycles
     - 8 cycles
   * - die area
     - 25,404.2 um2
     - 25,404.2 um2
   * - drc markers in the 54 windows that the deck drew
     - 0
     - 0

Release sign-off
----------------

``signoff run signoff/guttera_mrg.toml --release -j 6 --out
build/signoff_release`` on the same build, in the same clone at 7b5017b:

::

    FAIL  electrical   7 of 13 items passed, 605 s
            fail slew/func/SS: 53 pins over; worst g_lane[0].u_lane/s1_orig[126]$_DFF_P_/SE 0.3487 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 607 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL guttera_mrg (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars gave the same result as the plain run, 38 min 36 s, with
the record checked against the figures that the plain run had just
written (22 of 22 within their 2%). Release 1.0 cannot go out of this build
as signed off.

Views
-----

``make views`` built the views below from the final database of that build,
in the clone, in four calls (``-j2 NUM_CORES=2``): the first stopped because
sign-off had not yet written the drop figures that the IR map reads, the
second built the GDS, LEF, netlist, bump map and SPEF views and stopped
there without an error, the third built the Liberty and SDC views, and the
fourth, after sign-off, the drop map. A fifth call had nothing to do. ``make check-views`` passed on
them in ``make signoff``, and ``make check-views-bad`` saw the check fail on
each of its five planted faults.

.. list-table:: sha256 of the views of the latest clean build (``sha256sum``
   in ``build/flow/views``)
   :header-rows: 1

   * - file
     - sha256
   * - ``guttera_mrg.gds``
     - 4619d48e225d89a90b88b31ef97b04c884a0f3effd658f5536fe01cf39bf443f
   * - ``guttera_mrg.lef``
     - b1a8e5234d40f3e0896ce6cdd44db084c28a5ed795e55cdb4d29f9802e558491
   * - ``guttera_mrg.v``
     - 28cd3de2e26d6f160da5967d50a0d9b108a5f932df8c6d4b9d5988f871d390b9
   * - ``guttera_mrg_SS.spef``, ``guttera_mrg_TT.spef``,
       ``guttera_mrg_FF.spef``
     - bbac692e642fdaa125812368eca4332b47dd91b1c523dee088a0d2c88da6915e
       (one extraction under three names)
   * - ``guttera_mrg_func_SS.lib``
     - 43f65cd98e5c4e609130250afd7d9fae2fb3bac8dde098343f5b68e561b9074d
   * - ``guttera_mrg_func_TT.lib``
     - baf4e9b29ed1caf51ca1564eb2cc01579125ea86b8c1dcd7787c8b9f775d86c7
   * - ``guttera_mrg_func_FF.lib``
     - 418bd755f6b48448dfbe5dd27cceb0cb1af03c625bd66d9737e46316174bef89
   * - ``guttera_mrg_shift_SS.lib``
     - 09360351c658a0bbefadd26c99a03ad38f62fb79660cae184e95ab38de21608c
   * - ``guttera_mrg_shift_TT.lib``
     - 0091fb5757d5436e37f303ddff5a39790be9c6ef52befaf4b411c61ca80d5a39
   * - ``guttera_mrg_shift_FF.lib``
     - dfb01f1ecd72914df23eaaf843aef1081d14ee40e86c7daaf865ab9d96659784
   * - ``guttera_mrg_func.sdc``
     - b07528a221252d883f3e9b9f59061f65a80727eb9878135fdfa60747c34d6dc3
   * - ``guttera_mrg_shift.sdc``
     - 102e832b497b126bf7182cf26aa920bba408c7e7dfad93bb3ae71fb1b6afca4c
   * - ``guttera_mrg_bumps.txt``
     - 45a98ed30bb8ad69facb527ea386f74dba6d4d9c259211eeb1a95b7753cd11f0
   * - ``guttera_mrg_drop.txt``
     - 8129930e84da8c1e70be9e5a13952c2f2a30d50b70975e1d61b8ed917a7921d6
   * - ``guttera_mrg_drop_map.png``
     - 75ecc14884aa51d1f86bbfd3a14c2c43b01a337f6aed46fabc01bbc5469c1356

On the 578800d build, the sums of the SPEF files and of
``guttera_mrg_shift_FF.lib`` were not repeatable, though their content was:
the SPEF files carry the date of their writing, and two builds of
``guttera_mrg_shift_FF.lib`` from the same database wrote the timing groups
of ``scan_en`` in a different order. The GDS is the final stage's stream,
copied, so its sum is the database's GDS sum above.

The SPEF views of this build carry 3% more via resistance than sign-off's
extraction (about 1.8% more resistance per net), because the global route's
fitted via values stayed in the database. The Liberty models are timed on
these SPEFs; how far that moves their arcs was not measured (on the same
extraction, the final stage's worst SS setup moved by 1.6 ps). Commit 7a59084 puts the
platform's values back before the global-route database is written; no
build has it yet.

Open items
----------

- The scan-enable slew miss, listed in the pending list: a fix before
  routing, then a clean-clone ``make signoff``, ``make views`` and
  ``signoff run --release`` of the release commit.
- The abstract obstructs the monitor keep-out on M1 to M7. An abstract with
  that corner open is needed to place the monitor.
- The SRAMs have no layout in the kit and are empty cells in the GDS.

Known weaknesses
----------------

From the run records and the verification document:

- The global-route estimate misses the routed clock arrivals by branch (the
  routed clock nets are 19% lighter), so the 30 ps setup margin stands for
  them, the 10 ps hold margin is not derived, and the ECO's hold step stays
  as the last repair (one swap in the latest build).
- Detailed routing's first iteration leaves about 26,000 violations, from
  pin access inside five AO and OA masters and the scan flop. It converges
  in five iterations, and ``-droute_end_iter 10`` only stops a run that
  does not.
- The ECO session's stale worst-slack summary after ``repair_timing`` is
  avoided by a second session, and its cause inside the timer is not known.
- Sign-off's drc deck checks 54 of the die's 270 windows.
- Four mutants survive, each with its reason in the verification document.
- The macro views are typical only, so every figure that rests on them
  (power, drop, paths through an SRAM) is an estimate.
- The SDC views name one reference register, chosen over both corners, where
  sign-off chooses one at each corner. OpenSTA leaves the registers behind
  the clock gates untimed with the ``shift`` SDC view.
- The Liberty models hold each output's internal wire as the pin's
  capacitance. They match the block in OpenSTA, which counts that
  capacitance, and a timer that does not would read clock-to-output early.
