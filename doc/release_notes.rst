Guttera-MRG release 1.0 notes (draft)
=====================================

Release 1.0 hands Guttera-MRG to chip integration as a routed hard macro in
ASAP7, with the views that the integration notes (Guttera-MRG integration
notes) describe. This is a first draft. The release build has not been made,
so every section below carries the figures of the current database, the
clean-clone ``make signoff`` of commit f9fd705 with its rerun at commit
578800d, and says so. Each of them is to be replaced by the release build's.

Release commit
--------------

Not fixed yet. It will be the commit whose clean-clone ``make signoff``
passes, and it must carry the ECO's hold step as landed in commit 1ae19ba or
later.

The current database was built as follows.

.. list-table::
   :header-rows: 1

   * - item
     - current database
   * - build
     - ``make signoff NUM_CORES=12`` in a fresh clone of f9fd705 with an empty
       build folder, 3 h 53 min. Then ``make signoff`` again in that clone at
       578800d, which rebuilt the ECO, the final stage, sign-off and the own
       checks
   * - ``6_final.odb``
     - sha256 814034b70b6e3fb7b1d809b46887ff55deae1ab423074c3abc6b4f308b1d2a02
   * - ``6_final.gds``
     - sha256 168bdccd974b5792cef3516f755e22e8ec8eaec4a05f1382743298c144ea95c5
   * - ``1_synth.v``
     - sha256 fd1443fbbe76055fabe1e302e5194dab20f60af5b9f7b2fff039b6783c512a96

Sign-off run
------------

The current database's ``make signoff`` (the rerun at 578800d) ran
``signoff run signoff/guttera_mrg.toml -j 8 --record`` in 2,585 s, with this
verdict:

::

    SIGNOFF OPEN guttera_mrg (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is hold at FF, -1.23 ps on one endpoint in both modes,
``scan_in[11]`` into ``u_list_out/skid_data[13]`` SI. The project's own checks
that follow in ``make signoff``, each with its bad input, ended ``15 passed, 0
failed``. The view check and its bad input were added to that list after this
run.

.. list-table:: Figures of that sign-off run
   :header-rows: 1

   * - figure
     - value
     - limit
   * - set-up slack, ``func``, SS
     - +5.36 ps
     - 0
   * - hold slack, FF, both modes
     - -1.23 ps (one endpoint)
     - 0
   * - port register skew, ``core_clk``, ``func``, SS
     - 23.1 ps
     - 47.15 ps
   * - static drop at the workload's burst, VDD and VSS (estimate)
     - 1.50%, 1.47%
     - 2.4%
   * - power at the workload's burst, TT (estimate)
     - 48.3 mW, 28.3 mW of it the macros'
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

After that run, the ECO of commit 1ae19ba mended the hold miss on the same
routed database, and a development sign-off of the result (not a clean build)
passed every check, with +0.08 ps of hold at FF. Its verdict was SIGNOFF FAIL
only because the slack row of the pending list had nothing left to cover,
and that row is removed. The run record "Clean-clone make signoff through the
fixes" gives both runs, in its sections "ECO hold step and the second
sign-off" and "Capturing-register swap".

Release sign-off
----------------

``signoff run signoff/guttera_mrg.toml --release`` has not been run. It allows
nothing open, so it is to be run on the release build, and its verdict line
goes here.

Views
-----

The views below were built by ``make views`` on the current database, in a
build folder of its own, with the views flow of this change. They are not the
release views, and their sums will change with the release build. ``make
check-views`` passed on them, and ``make check-views-bad`` saw the check fail
on each of its five planted faults.

.. list-table:: sha256 of the views of the current database
   :header-rows: 1

   * - file
     - sha256
   * - ``guttera_mrg.gds``
     - 168bdccd974b5792cef3516f755e22e8ec8eaec4a05f1382743298c144ea95c5
   * - ``guttera_mrg.lef``
     - b1a8e5234d40f3e0896ce6cdd44db084c28a5ed795e55cdb4d29f9802e558491
   * - ``guttera_mrg.v``
     - 65819fb3195ba8057487d9c907133c7616bf7d529746b8ab4b2000410849dfd7
   * - ``guttera_mrg_SS.spef``, ``guttera_mrg_TT.spef``,
       ``guttera_mrg_FF.spef``
     - 48619402a2f8bbbb4437d51cb64b042fca2e2fe6ceec967d9fcf06c57d023621
       (one extraction under three names)
   * - ``guttera_mrg_func_SS.lib``
     - 1f984a970aa86dfcefaaa74db057cf08ca643d97b8140b5599e9657c6d7779c7
   * - ``guttera_mrg_func_TT.lib``
     - 90a20d47dbae9b237e35f369ab3ee5cc993dacf5408431d283355bc01a80745f
   * - ``guttera_mrg_func_FF.lib``
     - fef5a6ebc8e4de6f4a4dc184320e881f2b0f6988247e2645f5ac773b405edaf8
   * - ``guttera_mrg_shift_SS.lib``
     - b1dcd22d97cfe4c7ad0dd60c1d9a95b5718b48c604dfcc92d88351fdbfcf7b9b
   * - ``guttera_mrg_shift_TT.lib``
     - 9d1faec41f97d768c09876bdb5960b814722427597906a9834cf863f9b5aeae5
   * - ``guttera_mrg_shift_FF.lib``
     - 14cd8435c6f402ee85bfe98f8d4a81a0d5a50875f025187c3a77a9b4f607786b
   * - ``guttera_mrg_func.sdc``
     - a6c05b9f55e68ac6760bb251d7fe38e5a5da62d90a34091ed28313554e7b2f16
   * - ``guttera_mrg_shift.sdc``
     - ddde36e8e4c990170815f6fcfa8686fb3cf8c0f15e20c593a401c9cfc5f3c7c6
   * - ``guttera_mrg_bumps.txt``
     - 45a98ed30bb8ad69facb527ea386f74dba6d4d9c259211eeb1a95b7753cd11f0
   * - ``guttera_mrg_drop.txt``
     - 86be6a66c6f5b04af1da2e67bdc50ecee7e3fef15bf5d52c04e6ca6fe9b6f6b0
   * - ``guttera_mrg_drop_map.png``
     - c55f82bc27e1653530d3f1995dceee70aed7d1a6d58bd7939ab966cdadf15e16

The sums of the SPEF files and of ``guttera_mrg_shift_FF.lib`` are not
repeatable, though their content is. The SPEF files carry the date of their
writing, and two builds of ``guttera_mrg_shift_FF.lib`` from the same database
wrote the timing groups of ``scan_en`` in a different order. The GDS is the
final stage's stream, copied, so its sum is the database's GDS sum above.

Open items
----------

- A clean-clone ``make signoff`` of the release commit, with the hold step of
  1ae19ba, and then ``make views`` and the sums above from its database.
- ``signoff run --release`` on that build.
- The scan chains are 5.4% apart against the plan's 5%, which sixteen chains
  with exactly one on ``hclk`` cannot meet without mixing clocks. The row
  stands in the pending list.
- The abstract obstructs the monitor keep-out on M1 to M7. An abstract with
  that corner open is needed to place the monitor.
- The SRAMs have no layout in the kit and are empty cells in the GDS.

Known weaknesses
----------------

From the run records and the verification document:

- Global route repairs with a 15 ps set-up margin and a 10% slew margin,
  which stand for the gap between global-route estimates and extraction. The
  gap is not fixed.
- Detailed routing is bounded to ten iterations. The cause of its slow first
  iterations, M2 end-of-line keep-outs at pin access, is not fixed.
- The 20 ps clock-gate threshold and the 45 ps SRAM feed delay of the tree
  stage are tuned constants.
- The ECO's hold step mends after routing the misses whose causes sit before
  it. Fast hold fell from +7.2 ps at global route to -3.8 ps once routed and
  extracted, and the buffer of ``scan_in[11]`` stays at the port, 18 ps of
  wire from its flop. The 20 ps of set-up slack that a hold swap must leave
  is a chosen margin.
- The ECO session's own timing after its hold swaps is not valid (-971.9 ps
  of set-up where the final stage's extraction reads +5.4 ps), and the cause
  is not known. The final stage and sign-off time the result.
- Sign-off's drc deck checks 54 of the die's 270 windows.
- Four mutants survive, each with its reason in the verification document.
- The macro views are typical only, so every figure that rests on them
  (power, drop, paths through an SRAM) is an estimate.
- The SDC views name one reference register, chosen over both corners, where
  sign-off chooses one at each corner. Timed flat from the views, hold at FF
  reads -0.76 ps where sign-off reads -1.23 ps.
  OpenSTA leaves the registers behind the clock gates untimed with the
  ``shift`` SDC view.
- The Liberty models hold each output's internal wire as the pin's
  capacitance. They match the block within 2 ps in OpenSTA, which counts that
  capacitance, and a timer that does not would read clock-to-output up to
  50 ps early.
