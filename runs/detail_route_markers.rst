Markers of the first detailed-route iteration
=============================================

Detailed routing of the clean-clone build of commit f9fd705 took 1 h 36 min
on twelve threads. Its first iteration (iteration 0) left 26,621 violations
in 33 min, and the next five took 63 min to bring them down through 4,946,
4,127, 156 and 4 to 0.

We routed iteration 0 again on a copy of that build's global-route database
(``5_1_global_route.odb`` with its guides), with the layers and options of
``flow/detail_route.tcl``, ``-droute_end_iter 0`` and four threads. Note
that ``-droute_end_iter N`` runs iterations 0 to N, so the flow's
``-droute_end_iter 10`` allows eleven. The marker report was then mapped
against the database with

::

    openroad -python -no_init -exit scripts/route_markers.py 5_1_global_route.odb iter0_drc.rpt \
      --log detail_route.log --png markers.png

The rerun counted 26,621 violations in the same table as the full build, so
iteration 0 gives the same result on four and on twelve threads. Pin access
took 12 min, and iteration 0 took 1 h 21 min in one run and 1 h 36 min in
another that shared the machine. The report holds 26,015 markers. The 606
it lacks are all end-of-line keep-outs, which the log counts and the report
does not list.

Markers
-------

.. list-table:: Iteration 0 markers by type and layer, f9fd705 global-route
   database
   :header-rows: 1

   * - type
     - M2
     - M3
     - M4
     - other layers
     - total
   * - end-of-line keep-out
     - 8,441
     - 987
     - 494
     - 78
     - 10,000
   * - Recheck (the router's own flag)
     - 4,008
     - 2,632
     - 631
     - 259
     - 7,530
   * - short
     - 2,502
     - 582
     - 289
     - 389
     - 3,762
   * - metal spacing
     - 624
     - 1,196
     - 269
     - 146
     - 2,235
   * - end-of-line spacing
     - 1,624
     - 309
     - 117
     - 14
     - 2,064
   * - cut spacing
     -
     -
     -
     - 424
     - 424
   * - total
     - 17,199
     - 5,706
     - 1,800
     - 1,310
     - 26,015

The script matches the nets of each marker to the pins of the cells within
0.1 um of it.

- 10,314 markers (40%) lie between two pins of one cell, 9,888 of them on
  M2. Most are adjacent M1 input pins 54 nm apart, each reached by a V1 and
  an M2 stub, whose end-of-line keep-outs overlap. The worst pairs are
  A1/C (631) and B1/B2 (566) of ``AO221x1_ASAP7_75t_L``, CLK/SE of
  ``SDFHx1`` (513), A2/B of ``AO21x1`` (833 over both threshold voltages),
  B/C of ``OA211x2_ASAP7_75t_R`` (410), and B2/C2 (367) and B1/B2 (361) of
  ``AO222x2_ASAP7_75t_R``.
- 5,993 (23%) touch one net at its own pin. 2,907 of them are on the SE pin
  of ``SDFHx1``, whose M2 pin shape runs along the track next to the cell's
  VSS rail.
- 2,615 (10%) lie between a pin and a passing wire, 4,266 (16%) between
  wires only, and 342 (1.3%) between pins of two cells.
- 2,485 (9.6%) touch a power net, mostly the M3 and M4 landings of the V2 to
  V4 stacks that join the M2 rails to the M5 straps.

.. list-table:: Markers by master, iteration 0, f9fd705 global-route database
   :header-rows: 1

   * - masters
     - cells
     - markers
     - per cell
   * - ``AO221x1``, ``AO221x2``, ``AO222x2``, ``OA222x2``, ``AO32x1``
     - 3,701
     - 7,097
     - 1.9 (2.8 for ``AO221x1_ASAP7_75t_L``)
   * - ``SDFHx1``
     - 10,635
     - 8,203
     - 0.77
   * - every other master
     - 51,672
     - 10,494
     - 0.20
   * - no cell within 0.5 um
     -
     - 221
     -

The five AO and OA masters are 6.5% of the cell area and carry 27% of the
markers. The lanes and the crossbar, where they build the selection logic,
have 390 to 525 markers per 100 um2 of cells, against 187 to 245 in the
flop-heavy temporal store, list output and gather. The hot 5 um tiles lie
at x = 85 to 150 um, in the channels south of, between and north of the two
motion-bank rows. The worst, at (115, 20) um, holds 197 markers.

.. list-table:: Markers per 100 um2 of cells by distance across to the
   nearest M5 strap, iteration 0
   :header-rows: 1

   * - cell centre
     - markers
     - per 100 um2
   * - under a strap
     - 2,698
     - 629
   * - 0 to 0.3 um beside it
     - 3,370
     - 319
   * - 0.3 to 2.4 um
     - 18,492
     - 274
   * - over 2.4 um
     - 1,455
     - 202

The via stack at each rail crossing puts an M3 bar 90 nm wide across the
strap, one every 0.27 um along a strap pair, so M3 under a strap is cut into
short pieces and a pin there must leave on M2. Cells under a strap carry
2.3 times the marker density of the rest, about 1,500 markers in excess.

Macros and the keep-out do not add markers. The density near macros
(178 per 100 um2 within 2 um) and near the keep-out (161 to 275 within 20 um)
is below the 290 elsewhere.

Neither spacing nor density changes the rate per cell:

.. list-table:: Markers per cell by the smaller gap to a row neighbour,
   iteration 0 before padding
   :header-rows: 1

   * - gap
     - AO and OA masters above
     - ``SDFHx1``
     - other cells
   * - none
     - 1.91
     - 0.78
     - 0.20
   * - 1 or 2 sites
     - 1.92
     - 0.68
     - 0.21
   * - 3 sites or more
     - 1.93
     - 0.81
     - 0.20

Over the 5 um tiles, markers follow signal pins per um2 (correlation 0.65)
more than cell density (0.55), and tiles at densities of 0.4 to 0.9 all hold
36 to 43 markers. Markers grow with the number of pins and show no density
threshold that a local limit could cut off.

The script's picture of this run (markers per 5 um tile beside cell
density) shows the same. The marker peaks sit where the lanes and the
crossbar are placed, while the three densest tiles (0.84 to 0.91, motion
store and line store cells in the channel between the first two banks of
the upper row) hold 4 to 38 markers each.

Cause
-----

Most of the first iteration's violations are clashes of pin access inside
single cells of a few masters, which depend on the cell's own pin pattern
and not on its neighbours. ``AO221x1``, ``AO221x2``, ``AO222x2``,
``OA222x2`` and ``AO32x1`` put five or six input pins 54 nm apart on three
or four M2 tracks, while M3 runs on a 36 nm grid, so every second pin needs
an M2 jog whose end falls within the keep-out of the stub beside it.
``SDFHx1`` adds its own M2 pin shapes (SE next to the VSS rail, D and SI on
the middle track), and there are 10,635 of them. The M2 to M5 via stacks
raise the rate by a further 2.3 times under each strap.

Later iterations resolve these clashes by rerouting with rising costs. In
the full build, 54% of the 4,946 markers left after iteration 1 were still
between two pins of one cell, and iterations 1 to 5 took 63 of the 96
minutes.

Padding test
------------

We tested cell padding in a scratch session on the same database. Two
sites of padding on each side were set on the 13 masters of 100 cells or
more with 0.7 markers a cell or more (the five AO and OA masters,
``SDFHx1``, ``OA211x2``, ``OR5x1`` and ``AO22x1``, 16,772 cells), and
``detailed_placement`` legalized the design. No padded cell was left
abutting a neighbour (9,009 such pairs before). Global route was then run
afresh with the flow's layer adjustment of 0.25, without its repairs, and
iteration 0 followed on four threads.

.. list-table:: Iteration 0 before and after padding, f9fd705 global-route
   database
   :header-rows: 1

   * - figure
     - flow's global route
     - padding, fresh global route
   * - violations after iteration 0 (log)
     - 26,621
     - 26,179
   * - markers in the report
     - 26,015
     - 25,591
   * - between two pins of one cell
     - 10,314
     - 10,243
   * - markers per cell, five AO and OA masters
     - 1.92
     - 1.88
   * - markers per cell, ``SDFHx1``
     - 0.77
     - 0.74
   * - iteration 0, wall time on four threads
     - 1 h 21 min and 1 h 36 min
     - 1 h 23 min
   * - worst setup slack, placement parasitics
     - +35.7 ps
     - +36.3 ps

Legalization moved cells by 0.1 um on average (10.7 um at most) and raised
the wire length estimate by 1%. Padding took 1.7% off the count, no more
than a different build moves it (the development build dev2, with its own
global route and repairs, left 26,239 according to "Global-route estimate
against the routed extraction", section "Routing the corrected build"). The
clashes inside the cells stayed as they were, so padding is not worth its
area.

Fix before routing
------------------

The figures rule out cell padding and a density limit. Global-route layer
adjustments act on the markers between wires (27% here). The run record
"Global-route layer adjustments" measured 24% fewer violations with them,
in a run that also differed in its hold repair, at a cost in wire length
and timing. The fix that acts on the clashes inside the cells is to keep
the five pin-dense masters out of the netlist, in synthesis and in every
repair:

::

    DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* AO221x* AO222x2* OA222x2* AO32x*

in the Makefile, which hands the list to synthesis and to
``set_flow_dont_use`` in ``flow/setup.tcl``. We have not routed it. A trial
synthesis of the f9fd705 RTL with the list (``AO32x1*`` in place of
``AO32x*``, four threads, 208 s) gives the figures below. The marker
estimate puts each master's rate per cell from the iteration 0 above on the
synthesized cell counts, so it is only as good as those rates are portable.

.. list-table:: Synthesis of the f9fd705 RTL with and without the pin-dense
   masters
   :header-rows: 1

   * - figure
     - f9fd705 build
     - trial
   * - standard cells
     - 54,021
     - 56,548
   * - area with the macros
     - 12,127.2 um2
     - 12,292.2 um2 (+1.4%)
   * - the five masters
     - 3,718
     - 0
   * - ``AO21x1``, ``AO22x1``, ``OA211x2``, ``OA22x2`` and ``AO32x2``
     - 6,633
     - 11,525
   * - iteration 0 markers, estimate
     - 
     - 4,100 fewer (16% of 26,015)

Most of the logic moves to ``AO21x1`` and ``AO22x1``, which carry 0.4 to
0.7 markers a cell themselves, so only about 16% of the markers go. The 400
``AO32x2`` cells that synthesis picked instead of ``AO32x1`` share its pin
pattern, which is why the list takes ``AO32x*``. Timing after synthesis was
not checked, and the selection logic of the lanes may lose some of its
margin. The rest of iteration 0 stays, because ``SDFHx1`` is the only scan
flop and its M2 pins come with it, and the strap stacks belong to the power
grid.

Not checked
-----------

- Only iteration 0 was run, so the effect of either change on the whole of
  detailed routing and its time is not measured.
- The padded trial ran a fresh global route without the flow's repairs. Its
  worst setup slack with global-route parasitics (-26.1 ps) does not compare
  with the flow's repaired +15.2 ps, and the part that a fresh global route
  alone takes off the count was not measured.
- The restricted masters were synthesized, not placed or routed, and their
  timing was not checked.
- No fix is proposed for the strap stacks. It would change the power grid.
- The attribution to a cell takes the nets of each marker at face value. A
  marker between a pin and a wire of the same net counts as one net at its
  pin.
