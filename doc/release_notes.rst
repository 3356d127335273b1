Guttera-MRG release notes
=========================

Guttera-MRG goes to chip integration as a routed hard macro in ASAP7, with
the views that the integration notes (Guttera-MRG integration notes)
describe. Releases 1.0, 1.1, 1.2 and 1.3 are signed off and released. Each
release below is the commit whose README and these notes name it, and each
stays buildable from its own commit. Since release 1.2 the lock also holds
the grade's limits file, which the earlier commits predate; copy
``signoff/guttera_mrg_1g15.limits.toml`` into their ``signoff/`` folder
before their ``make signoff``, or their ``lock`` check fails on that file
alone.

Release 1.3
-----------

Release 1.3 mends the commit and reset crossings, as a functional ECO on
release 1.2's routed database (Guttera-MRG interface, "Registers", "Commit
and register sets" and "Reset"; Guttera-MRG plan, "Crossing mends (release
1.3)"). It also mends an RTL assertion of the collocated window that the
interface's reset rules break, which is not in the netlist. It builds on
release 1.2, whose RTL, constraints, flow scripts and testbench stay
unchanged. Release 1.2 as signed off has three faults, which release 1.3
mends (Guttera-MRG design review, P4 to P6; the table below).

The release 1.3 build is a clean clone of 1f2a072 with an empty build folder
and an empty environment. One run of ``make signoff NUM_CORES=12`` rebuilt
release 1.2, signed it off at both grades, ran the crossing ECO on its final
database, signed off both crossing configurations and ran the own checks on
the ECO's database (run record "Crossing ECO (release 1.3)", section
"Clean-checkout make signoff of 1f2a072"). Each sign-off's record check held
its figures to its rows of runs/signoff.csv. ``lock`` was not applicable in
the clone, whose folder has no locked set beside it; ``signoff lock`` in the
checkout at 1f2a072 passed. Release 1.3 is the commit whose
README and these notes name it; the commits after 1f2a072 change only the
README, doc/ and the run records.

::

    SIGNOFF PASS guttera_mrg_1g15: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guttera_mrg: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS guttera_mrg_1g15_crossing: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS guttera_mrg_crossing: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    35 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
   * - register map, fields, ID
     - as in the interface
     - unchanged
   * - COMMIT as the first transfer after a one-cycle ``hresetn`` at the end
       of a computation
     - may be closed by the cut request's acknowledge, without a copy
     - closed only by an acknowledge with its own tag; served by a new copy,
       or ERROR while the cut request's acknowledge is high
   * - STATUS.CORE_RESET
     - can stay 0 after a reset of one or two ``clk`` edges and after one
       that ends while ``hresetn`` is low
     - set after every core reset
   * - WB_ERROR in the first two ``hclk`` cycles after ``hresetn``
     - reads 0
     - reads the core's error bit
   * - fill beats of another CTU at edges k+1 and k+2 of a core reset
     - taken and cleared, but the RTL assertion stops a simulation
     - taken and cleared; the assertion allows them
   * - new cells and registers
     - none
     - 60 cells with 8 scan registers (56 logic cells, 2 repair buffers,
       2 hold buffers); 4 release cells swapped to RVT
   * - timing at sign-off
     - SS setup +11.47 ps (870 ps), +84.47 ps (943 ps); FF hold +6.81 ps
     - SS setup +11.71 ps (870 ps), +84.71 ps (943 ps); FF hold +7.31 ps
   * - power at the workload's burst, drop
     - 52.67 mW at 870 ps, drop 1.65%
     - 52.68 mW at 870 ps, 48.62 mW at 943 ps, drop 1.65%
   * - SLVT share
     - 3.83% (2,367 of 61,760)
     - 3.83% (2,368 of 61,820)
   * - scan chains
     - core 666 to 668, ``hclk`` 631
     - core 666 to 670, ``hclk`` 634

The long-term reference change that was planned as release 1.3 is deferred
and is not in any release (Guttera-MRG plan, "Long-term references
(deferred)"). Its patches and scripts run at d981da5.

Release 1.2
-----------

Release 1.2 is a faster grade of the block: 870 ps at SS, 0.63 V, 100 C
(1.149 GHz), a drop-in part for release 1.1. It is signed off at 870 ps and
at 943 ps. One database serves both grades: ``make signoff`` builds it at
870 ps and signs it off with ``signoff/guttera_mrg_1g15.toml`` at 870 ps and
with ``signoff/guttera_mrg.toml`` at 943 ps. It builds on release 1.1: the
RTL, the testbench (locked, and unchanged) and the floorplan, power grid and
pin stages are release 1.1's, and the routed hold ECO of release 1.1 is now
a planned stage of the flow (Guttera-MRG plan, "Speed grade at 1.15 GHz
(release 1.2)").

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
   * - core period
     - 943 ps
     - 870 ps, and the same database signed off at 943 ps
   * - core period in the SDC
     - fixed at 943 ps
     - ``CORE_PERIOD_PS``, set by each configuration's ``func`` mode
   * - port budgets
     - 377 ps east in, 424 ps east out, 519 ps west, 1.0 ns AHB
     - the same, in picoseconds
   * - macro power given to sign-off
     - 28.2 mW
     - 30.6 mW at 870 ps (943/870 times), 28.2 mW at 943 ps
   * - setup repair margins
     - 30 ps placed, 10 ps after the tree, 30 ps at global route, 5 ps in
       the routed ECO
     - 44, 34, 34 and 10 ps, each call repeated while it gains; a last setup
       repair after the hold buffers at global route
   * - input buffers
     - where global placement put them
     - every input's first buffer at its pin after global placement
   * - repair buffers at global route
     - left in
     - setup repair's own buffers on the worst path of each endpoint under
       the 34 ps margin removed after the last setup repair (one on this
       build)
   * - clock leaf buffers
     - where the tree builder put them
     - a leaf more than 10 um from its sinks' centre moved beside them
       (37 on this build)
   * - SRAM clock feed search
     - first tree buffer within 30 ps of the wanted arrival
     - from 10 ps in 10 ps steps, up to five rounds
   * - own checks
     - 
     - ``make gates`` (gates and SLVT split from the stage logs) and
       ``make compare-abstract``, each with a bad input; ``make
       eco-summary-bad`` plants its hold misses
   * - routed hold ECO
     - an ECO on release 1.0's database, with its own configuration and a
       listed pin to unroute (``eco/access_pins.txt``)
     - a stage of the flow; its route unroutes only the nets of pins that
       the router itself reports without access, up to eight runs
   * - RTL and testbench
     - 
     - unchanged
   * - abstract
     - 
     - equal to release 1.1's in outline, pins and obstructions (``make
       compare-abstract``)

Faults found after release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 as signed off has three faults, all mended in release 1.3
(Guttera-MRG design review, P4 to P6): two in its crossings and one in an
RTL assertion. A COMMIT as the first
transfer after a one-cycle ``hresetn`` that cut a commit in the last steps of
its computation may be closed by the cut request's acknowledge, and the
slice is then listed from shadow values written after COMMIT_OPEN fell.
STATUS.CORE_RESET can stay 0 after a core reset of one or two ``clk``
edges and after one that ends while ``hresetn`` is low. On release 1.2 the
``hresetn_commit`` runs passed with ``hresetn`` low for two ``hclk`` edges,
and the ``core_reset_status`` runs found CORE_RESET set after every core
reset released after ``hresetn`` had risen (doc/verification.rst, "Commit
and reset crossings"). The collocated window's assertion "sixteen beats of
one CTU per slot" stops a simulation when the DMA restarts a fill as
``rst_n`` rises, which the interface allows; it is not in the netlist.

The release 1.2 build
~~~~~~~~~~~~~~~~~~~~~

The build is a clean clone of 16d9927 with an empty build folder and an
empty environment. One run of ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1``
took it from synthesis through every sign-off step (run record "Speed grade
at 870 ps", section "Sixth build"). Release 1.2 is the commit whose README
and these notes name it; the commits after 16d9927 change only the README,
doc/ and runs/.

::

    SIGNOFF PASS guttera_mrg_1g15: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS guttera_mrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    32 passed, 0 failed

.. list-table:: Figures of the sign-off of ``guttera_mrg_1g15`` (``report.json``)
   :header-rows: 1

   * - figure
     - value
     - limit or goal
   * - SS setup, ``func`` and ``shift``
     - +11.47 ps, +5,159 ps (+84.47 ps in ``func`` at 943 ps)
     - at least +8 ps
   * - FF hold, both modes
     - +6.81 ps
     - at least +6 ps
   * - slew at SS
     - 279 ps at ``g_lane[1].u_lane/out_list[155]``'s SI pin
     - 320 ps
   * - clock slew at TT
     - 24.8 ps
     - 60 ps
   * - port register skew, ``core_clk`` at SS
     - 29.2 ps
     - 43.5 ps
   * - static drop at the workload's burst (estimate)
     - 1.65% (11.56 mV), 2.07% at 1.25 times the power; 1.52% at 943 ps
     - 2.4% (3% at 1.25 times)
   * - power at the burst, TT (estimate)
     - 52.67 mW, 30.64 mW of it in the macros (48.61 mW at 943 ps)
     -
   * - SLVT share (``make vt-share``)
     - 3.83%
     - 25%
   * - loop overhead beyond the list beats
     - 7 cycles
     - 8 cycles
   * - die area
     - 25,404.2 um2
     - 25,404.2 um2

Both configurations wrote their figures to runs/signoff.csv. ``make gates``
read +43.6 ps placed, +34.1 ps and 10.0 ps of FF hold after global route,
and every stage's SLVT share within its allocation. On the views, ``make
check-views`` and ``make compare-abstract`` passed (the LEF view is byte for
byte release 1.1's, sha256
c77d87d230bb9d807e95e8ec30ed5f6bb65b6d7890621cfcfa82cab3979de1a2), ``make
flat-timing`` passed at every mode and corner, ``make spef-compare`` passed
on 63,268 nets and ``make gds-readback`` on 148,008 instances; each rejected
its bad input. ``make hold-endpoints`` counted five endpoints under 6 ps in
each mode before the routed hold ECO (two register to register, one scan
link, two SRAM address pins) and none after it. ``make liberty-arcs``, run
by hand on this build's views, held every model within 1.8 ps of the block.

Open items
~~~~~~~~~~

- FF hold is +6.81 ps against the 6 ps goal, and no chip-level timing has
  been run with the views.
- The hold ECO's route needed four runs for three pins without access
  points (DRT-1231), none on a net that the ECO touched.
- The global-route gate was met by 0.1 ps, and no stage stops on a miss.
  From global route to routing the worst slack lost 22.2 ps and single
  endpoints up to 26.6 ps.

Release 1.1's open items and weaknesses stand, but for
``eco/access_pins.txt``, which the flow no longer has.

Release 1.1
-----------

Release 1.1 keeps a hold margin in the block for the chip's flat timing,
and opens the monitor keep-out in the abstract. It is an ECO on the routed
database of release 1.0: the RTL, constraints and the scripts that build
release 1.0's database are unchanged, ``make`` rebuilds that database first,
and the ECO is a scripted stage on it (runs/hold_eco.rst). Of the view
scripts, the abstract's obstructions in ``flow/views.tcl`` changed, and the
views are now written from the ECO's final database.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - FF hold at sign-off, both modes
     - +0.33 ps
     - +7.20 ps, so at least +6 ps at every endpoint
   * - SS setup at sign-off
     - +10.59 ps
     - +10.79 ps
   * - cells changed by the ECO
     - none
     - 46 cells swapped to their RVT twins in place, two hold
       buffers added on the scan inputs ``scan_in[0]`` and ``scan_in[10]``
   * - abstract over the monitor keep-out
     - M1 to M8 obstructed, M9 but the pad of bump C1
     - M1 to M7 open, M8 obstructed, M9 but the pad of bump C1
   * - views checked
     - abstract and bump map (``make check-views``), Liberty arcs
     - those, and the flat timing of the views, their SPEF against sign-off's
       extraction and the GDS read back, each by a committed script

The ECO
~~~~~~~

``eco/hold_swaps.tcl`` chooses threshold swaps on the release database,
``eco/hold.tcl`` makes them, takes the fill out, locks every start cell and
adds hold buffers for what the swaps left, ``eco/route.tcl`` routes the new
nets incrementally and puts the fill back, and ``eco/final.tcl`` writes the
final database, DEF, netlist, GDS and SPEF as ``7_final``. The ECO times the
database in the flow's own session with ``scan_en`` and ``test_mode`` live,
mends hold to 8 ps and keeps 10 ps of SS setup on every pin that it touches
(Guttera-MRG plan, "Hold margin for the chip").

Its own sign-off configuration, ``signoff/guttera_mrg_hold_eco.toml``,
includes the same locked limits, judges the ECO's final database, and holds
it to the release database by a ``[frozen]`` table (pins, outline, clock
tree, placement of the start cells and logic) and to this release's goals
(``hold_slack_ns`` at least 0.006 and ``setup_slack_ns`` at least 0.008).
The configuration of release 1.0 still judges the rebuilt release database.

The release 1.1 build
~~~~~~~~~~~~~~~~~~~~~

Release 1.1 is the commit whose README and these notes name release 1.1.
Its build is a clean-clone ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1``
with an empty build folder and an empty environment: its stages ran at
fb78003, and its sign-off steps at 5610a4e, after a fault of the steps
script had stopped their first pass (run record "The hold ECO of release
1.1", section "The release 1.1 build"). The commits after 5610a4e change only
the README, doc/ and runs/.

::

    SIGNOFF PASS guttera_mrg_hold_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS guttera_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    28 passed, 0 failed

The ECO's configuration wrote its 20 figures to runs/signoff.csv; release
1.0's configuration held its rebuilt database to release 1.0's rows and
passed its record check.

.. list-table:: Figures of the ECO's sign-off (``report.json``)
   :header-rows: 1

   * - figure
     - value
     - limit or goal
   * - set-up slack, SS, ``func`` and ``shift``
     - +10.79 ps (``func``), +5,071 ps (``shift``)
     - at least +8 ps
   * - hold slack, FF, ``func`` and ``shift``
     - +7.20 ps in both
     - at least +6 ps
   * - ``frozen``
     - pins, outline, clock tree, placement and logic kept; 2 cells added,
       46 resized, 0 moved, 0 removed, 235 nets rerouted
     - 
   * - clock skew, port register skew (``core_clk``, SS)
     - 53.1 ps, 25.4 ps
     - port skew 47.15 ps
   * - static drop at the workload's burst (estimate)
     - 1.50% VDD, 1.49% VSS (1.87% at 1.25 times the power)
     - 2.4% (3% at 1.25 times)
   * - power at the workload's burst, TT (estimate)
     - 48.3 mW
     -
   * - loop overhead beyond the list beats
     - 7 cycles
     - 8 cycles
   * - die area
     - 25,404.2 um2
     - 25,404.2 um2

.. list-table:: sha256 of the release 1.1 views (``build/flow/views`` of the
   release 1.1 build)
   :header-rows: 1

   * - file
     - sha256
   * - ``guttera_mrg.gds``
     - edf4cac240b70048e39be6d541fd15cc66d638f12a5b177c63593c66f734ff8b
   * - ``guttera_mrg.lef``
     - c77d87d230bb9d807e95e8ec30ed5f6bb65b6d7890621cfcfa82cab3979de1a2
   * - ``guttera_mrg.v``
     - ccbba3e09e9c24e4e59241600af1ce24d1fc9bab739739e102ff533823f8f8b5
   * - ``guttera_mrg_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - a9e29f4226d85a89dc7b0bf253d9e15f390f69e539c5e2fb91f5d19286a04f1c
       (one extraction under three names)
   * - ``guttera_mrg_bumps.txt``
     - 45a98ed30bb8ad69facb527ea386f74dba6d4d9c259211eeb1a95b7753cd11f0
   * - ``guttera_mrg_drop.txt``
     - 097f9971c3da411bc94c70d9591d16c80b6ca68289f5e63f97364d7a2d85ad7d
   * - ``guttera_mrg_drop_map.png``
     - 7ae15ade73d36ba8e7db33c9382818e4ac9f8b732cdd911618f54554f2d11402
   * - ``guttera_mrg_func.sdc``
     - 3a8890ae902254bd97ac2da98d46492fa95b779596b66d0b5b35bb3e3111b25a
   * - ``guttera_mrg_func_FF.lib``
     - 6a550e8918ebc2ba090fcc2a49cde23ebe436651f28fbc4c3858f496cc17665c
   * - ``guttera_mrg_func_SS.lib``
     - 05e6e9ca79c28ced549435bb8fbb78460a946d707becafc3a9eecfc647133b2c
   * - ``guttera_mrg_func_TT.lib``
     - f477191ebdeb3a3af4f1a67e970faa2d02dda352588b269d8ee0cf43427f9774
   * - ``guttera_mrg_shift.sdc``
     - 112c10e397d0b95af04041919929913099a6f595501a71d627d2764b73bb1635
   * - ``guttera_mrg_shift_FF.lib``
     - 7a21c2b0fda18558d1ab623a99ce08cd17f797157436b1020e95d30a0d3d5121
   * - ``guttera_mrg_shift_SS.lib``
     - 28e0c28ab7c9e5d4a770f3b377b1a00ddd74fff70ca48ef0eed4908e99579307
   * - ``guttera_mrg_shift_TT.lib``
     - 0260b8e908edf3ff001d7daded7e4b8db43b11b160bcb269c2f7ad2c03b0a467

On these views ``make check-views`` passed its six checks, ``make
flat-timing`` read +10.79 ps of set-up at SS and +7.20 ps of hold at FF in
both modes with no endpoint under 6 ps, ``make spef-compare`` passed on all
62,301 nets against sign-off's extraction, and ``make gds-readback`` passed
on 148,175 instances; each then failed on its bad input. ``make
liberty-arcs`` was run on the views of the development ECO (e22b648, the
same 46 swaps and two buffers), not on these: every model was within 1.6 ps
of the block.


Open items
~~~~~~~~~~

Closed by release 1.1, each by a run of the release 1.1 build:

- The hold margin: FF hold is +7.20 ps at sign-off in both modes, and no
  endpoint is under 6 ps (``make hold-endpoints``, ``make flat-timing``).
- The abstract's monitor keep-out: open on M1 to M7 (``make check-views``).
- The flat timing of the views, their SPEF comparison with sign-off's
  extraction and the GDS read-back: committed scripts, run by ``make
  signoff`` on the views that release 1.1 delivers.

Still open from release 1.0:

- The SRAMs have no layout in the kit and are empty cells in the GDS. The
  chip merges their layout from their own source.
- No chip-level timing, drop or crossing check has been run with these
  views.

Known weaknesses
~~~~~~~~~~~~~~~~

- The ECO's detailed route stops with DRT-1231 at the SI pin of
  ``u_sequencer/avail[9]``, a net that the ECO does not touch, unless that
  net is unrouted first (``eco/access_pins.txt``). Iteration 0 of an ECO
  route on this block leaves about 400 violations however few nets change,
  and the cause inside the router is not known. ``make`` runs the route
  again for any new such pin, up to four times.
- The 6 ps kept for flat timing is the figure that ``signoff help closing``
  reports for another design; it was not measured at this block's chip.
- Release 1.0's known weaknesses below stand, but for its thin hold margin.

Release 1.0
-----------

Release 1.0 was the first hand-off. It is built by ``make signoff`` at its
own commit (the README of 35930c7 and of every later commit up to eb8dbc8
names it), and release 1.1 starts from the same database.

Release commit
~~~~~~~~~~~~~~

Release 1.0 is the commit whose README and these notes name release 1.0.
No input of the flow or of sign-off changed after 378e7da: the commits
since then change only the README, doc/, runs/ and ``signoff/pending``
(emptied in d45fe39, after the ECO's figures).

.. list-table:: The builds behind the release
   :header-rows: 1

   * - item
     - release build
     - rebuild
   * - build
     - ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` in a fresh clone of
       378e7da with an empty build folder and an empty environment,
       fast-forwarded to d45fe39 during the final stage (run record "The
       release build: clean run of d45fe39")
     - ``make signoff NUM_CORES=12 SIGNOFF_RECORD=1`` in a fresh clone of
       6e5682f with an empty build folder and an empty environment, on a
       replaced machine, alone on it (run record "The release build", section
       "Rebuild of 6e5682f")
   * - ``6_final.odb``
     - sha256 ce16f29bc9c72e72eecf0b9ee9711d2bad7a569028e449eff3e895f0ebecf456
     - sha256 907c42abb9b4c7726e4a904ab0721a1186b9c0dd741084df0606059ba52a2b41
   * - ``6_final.gds``
     - sha256 38eeb9457af7d0875e4c4015fb7e5cc63670308562c22857eed9f808b51a95c9
     - sha256 faf9c0b383136e64b57552614a721341eeb8fd3365afda51f7fdcf6df6df37ac
   * - ``1_synth.v``
     - sha256 1b7a8059ea469cb636dfbbdd01cc165a5ed63738c279d8b6693db44d68beca23
     - sha256 2c98e740ed0311398868480b075b31697bcbc0facda87be44757dc7cbb281821;
       with the clone's folder name put back to the release build's, the
       release build's sum
   * - sign-off
     - ``SIGNOFF PASS guttera_mrg: 28 passed``, 2,722 s
     - ``SIGNOFF PASS guttera_mrg: 27 passed``, 827 s; ``lock`` not
       applicable, since the clone had no lock beside it; all 20 figures
       written equal to the release build's runs/signoff.csv
   * - release sign-off
     - ``SIGNOFF PASS guttera_mrg: 29 passed``, record 22 of 22, 34 min 22 s
     - ``SIGNOFF PASS guttera_mrg: 29 passed``, ``lock`` passing with the
       lock beside the clone, record 22 of 22, 15 min 49 s

The two builds are the same design, floorplan and flow. The rebuild ran on
a replaced machine, after the build folder of the release build was lost
with the old one, to build the views again from committed files. Every
figure that sign-off wrote is the same in both (runs/signoff.csv did not
change), as are the ECO's 19 setup swaps and one hold swap and the final
stage's slack. The files' sums differ. The synthesized netlist carries the
clone's folder in its source attributes, and is the same text once that is
put back. Detailed routing reported other violation counts on the way
(25,438 after iteration 0 against 19,497) and converged to 0 in the same
six iterations, so the routed databases are not the same byte for byte,
and their equality was judged only on the figures above. The views below
are those of the rebuild.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/guttera_mrg.toml -j 8 --record``, run by ``make
signoff`` on the release build at d45fe39:

::

    PASS  electrical   13 of 13 items passed, 306 s
    PASS  slack        36 of 36 items passed, 310 s
    PASS  drc          3 of 3 items passed, 1354 s
    PASS  ir           2 of 2 items passed, 1355 s
    PASS  mutants      2 of 2 items passed, 1506 s
    PASS  clocks       16 of 16 items passed, 2710 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS guttera_mrg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks not applicable to this block are those of an ECO (``frozen``,
``rebuilt``), of a kit with antenna rules in the deck (``antenna``), of a
hierarchy of partitions (``levels``) and of a fault list (``faults``). The
project's own checks that follow in ``make signoff`` each passed and each
rejected its bad input; the step list ended ``18 passed, 0 failed``.

.. list-table:: Figures of that sign-off run (``report.json``)
   :header-rows: 1

   * - figure
     - value
     - limit
   * - set-up slack, ``func``, SS / TT / FF
     - +10.59 / +137.8 / +202.7 ps
     - 0
   * - hold slack, ``func``, SS / TT / FF
     - +16.78 / +10.57 / +0.33 ps
     - 0
   * - worst slew, SS, both modes
     - 297.2 ps on ``net7573`` (the project's slew probe on the final database)
     - 320 ps
   * - clock skew, port register skew (``core_clk``, ``func``, SS)
     - 52.7 ps, 25.4 ps
     - port skew 47.15 ps
   * - static drop at the workload's burst, VDD and VSS (estimate)
     - 1.50%, 1.49% (1.87% on both at 1.25 times the power)
     - 2.4% (3% at 1.25 times)
   * - power at the workload's burst, TT (estimate)
     - 48.3 mW, 28.3 mW of it the macros'
     -
   * - SLVT share of the standard cells other than fill, taps and decaps
     - 1.17% (711 of 60,791)
     - 25%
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
~~~~~~~~~~~~~~~~

``signoff run signoff/guttera_mrg.toml --release -j 6 --out
build/signoff_release`` on the release build, in the same clone at d45fe39,
34 min 22 s beside the project's own checks:

::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS guttera_mrg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check passed its 22 items against the 20 figures that the plain
run had just written to runs/signoff.csv; the check holds the main figures
within 2% of that file.

Views
~~~~~

``make views -j2 NUM_CORES=2`` completed the 17 files below from the final
database of the rebuild, in the clone, after its sign-off, in one call of
4 min 15 s; the abstract and the bump map had already been built by ``make
check-views`` within ``make signoff``, which passed on them, and
``make check-views-bad`` saw the check fail on each of its five planted
faults. ``make liberty-arcs NUM_CORES=2`` then held every model to the
block: the largest difference on the 16 figures of each of the six mode and
corner pairs is 1.6 ps (``core_clk`` to ``list_valid`` at 3 fF, 455.4 ps in
the ``func`` SS model against 457.0 ps in the block).

.. list-table:: sha256 of the views (``sha256sum`` in ``build/flow/views``) 
   of the rebuild of 6e5682f
   :header-rows: 1

   * - file
     - sha256
   * - ``guttera_mrg.gds``
     - faf9c0b383136e64b57552614a721341eeb8fd3365afda51f7fdcf6df6df37ac
   * - ``guttera_mrg.lef``
     - b1a8e5234d40f3e0896ce6cdd44db084c28a5ed795e55cdb4d29f9802e558491
   * - ``guttera_mrg.v``
     - c69e41f26be137080b90365a0dced0e61c648e18a25d6d0baca7c619d44d9887
   * - ``guttera_mrg_SS.spef``, ``guttera_mrg_TT.spef``,
       ``guttera_mrg_FF.spef``
     - d798d463926c8615d733dbcf92c1fadcf09235cb47420682a265a74a5a526cfc
       (one extraction under three names)
   * - ``guttera_mrg_bumps.txt``
     - 45a98ed30bb8ad69facb527ea386f74dba6d4d9c259211eeb1a95b7753cd11f0
   * - ``guttera_mrg_drop.txt``
     - 097f9971c3da411bc94c70d9591d16c80b6ca68289f5e63f97364d7a2d85ad7d
   * - ``guttera_mrg_drop_map.png``
     - 3257e574a4d2882495803759cd1938f65c4cb9aa267ba8e66adfaf60b6116880
   * - ``guttera_mrg_func.sdc``
     - d8041fb242f00a39c264972b8d72ed306f541ee658a9a0ae476a46a3333f1e71
   * - ``guttera_mrg_func_FF.lib``
     - aeda6e366f1bb7f80bdd027a652acf2426490c7a8a1dff95497c7fd31293074c
   * - ``guttera_mrg_func_SS.lib``
     - 05906681929dfa520f2e44a1fa15bde38ca2551bb3a121c33a4662d9ee7f8716
   * - ``guttera_mrg_func_TT.lib``
     - d1fe94b5665c32cd684489bb616707ee3c3ed04819cc3cdd05a2a3c0dcf21ac6
   * - ``guttera_mrg_shift.sdc``
     - fb0dc37673bb59967a355b47b5ab0417367ba851ecc83be8e37a93939f718db2
   * - ``guttera_mrg_shift_FF.lib``
     - e49ee039f68a5f0116f4dd3e88e3225d9b4dded3d3f50a0ada22fc11c2c48734
   * - ``guttera_mrg_shift_SS.lib``
     - 72a941ea3a1f0aecba0a91a20e7dff0451902c88b67cb543c0b53087c13fbc9a
   * - ``guttera_mrg_shift_TT.lib``
     - 3c3e72a2d1e216408ff9916a946bc85c19757b5edb29308e5661318230e3a3bb

The GDS view is the final stage's stream, copied, so its sum is the
database GDS sum above. The SPEF files carry the date of their writing, so
their sums differ between any two writings; the same
was seen once for ``guttera_mrg_shift_FF.lib``, which wrote the timing
groups of ``scan_en`` in another order from the same database (578800d
build). The three SPEF views are one extraction under three names, since
ASAP7 has one extraction rule set and sign-off extracts its corners alike.

Each Liberty model was written in an OpenROAD session that held only its
own corner, from an SDC without a driving cell, on the SPEF views. ``make
liberty-arcs`` held each model to the block's own timing in that mode and
corner (integration notes, "Timing models"), and ``make check-views`` held
the abstract's pins and the bump map to the final DEF; both ran on the
views listed.

Open items
~~~~~~~~~~

- The abstract obstructs the monitor keep-out on M1 to M7. An abstract with
  that corner open is needed to place the monitor.
- The SRAMs have no layout in the kit and are empty cells in the GDS. The
  chip merges their layout from their own source.
- No chip-level timing, drop or crossing check has been run with these
  views.
- The flat timing of the views, their SPEF comparison with sign-off's
  extraction and the GDS read-back were run on the release build's views
  and not again on the rebuild's, which these notes list.

Known weaknesses
~~~~~~~~~~~~~~~~

From the run records and the verification document:

- Hold at FF is +0.33 ps at sign-off, after one hold swap in the ECO, and
  set-up after routing needed the ECO's 19 threshold swaps (routed -4.8 ps
  on one endpoint before them). The sign-off command's help on closing
  (``signoff help closing``, section "asap7, at 20,000 cells and more")
  reports hold inside a block 4 to 6 ps worse in flat timing at a top than
  in the block alone; this block keeps no such margin, so the chip should time it
  flat at FF before tape-out.
- The fanout bound of 24 loads and the 18% slew margin at global route rest
  on the routed slews of one build (7b5017b). In the release build one net
  came out 1.25 times its estimate, above the 1.21 the margin was derived
  from, and stayed 22.8 ps under the limit.
- The global-route estimate misses the routed clock arrivals by branch (the
  routed clock nets are 19% lighter), so the 10 ps hold margin at global
  route is not derived, and the ECO's hold step stays as the last repair.
- Detailed routing's first iteration leaves 19,497 violations in the
  release build and 25,438 in the rebuild, from pin access inside pin-dense
  masters. It converges in six iterations, and
  ``-droute_end_iter 10`` only stops a run that does not.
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
- The scan chains are 5.4% apart over both clocks: the fifteen ``core_clk``
  chains are within 0.2% of each other, and the ``hclk`` chain, which holds
  that whole domain, is shorter, as the plan's chain rule allows.
