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
       lanes issue 11 cycles in 27 (14 in 30 at three lanes), understates the
       peak by up to 2.5 times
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
   * - P4
     - S2 at the phase where the core ends its computation just after a
       one-cycle ``hresetn``: its synchronized request is still high, so it
       acknowledges the cut request, and that acknowledge closes a COMMIT
       written as the first transfer after ``hresetn``. COMMIT_OPEN falls
       without a copy, and the slice is listed from shadow values written
       after it.
     - serious
     - Each COMMIT toggles a tag that the acknowledge returns, and only an
       acknowledge with the request's tag closes it. The core drops a
       computation whose request comes back with another tag. The ``hclk``
       synchronizers are not reset by ``hresetn``. Release 1.3.
     - bench runs ``+test=hresetn_commit`` (one and two ``hclk`` edges of
       ``hresetn``, swept across the end of the computation); ``make
       crossing-bad``
   * - P5
     - STATUS.CORE_RESET can stay 0 after a core reset of one or two
       ``clk`` edges, and after one that ends while ``hresetn`` is low,
       because the core shows its reset state only while it lasts.
     - moderate
     - The core keeps signalling its reset to the register port until it
       sees CORE_RESET set. Release 1.3.
     - bench runs ``+test=core_reset_status``; ``make crossing-bad``
   * - P6
     - A core reset of one or two edges while the DMA has sent part of a
       fill, and the DMA offers beat 0 of the restarted slice's CTU as
       ``rst_n`` rises. The window takes that beat and the next at edges k+1
       and k+2, as the interface allows, and the core reset clears them at
       k+3, but the RTL assertion "sixteen beats of one CTU per slot" stops
       the simulation at k+1.
     - minor
     - A beat of another CTU is allowed only when the core reset lands
       within two edges after it. No other RTL assertion compares port data
       with the block's state. Release 1.3, assertion only.
     - bench runs ``+test=fill_restart``; ``make crossing-bad``

Speed grade at 1.15 GHz
-----------------------

The grade's section of the plan was reviewed twice. The first review, of the
plan before any run, found S1 to S4, all fixed in the plan and the grade's
limits. The second, of doc/plan.rst's section "Speed grade at 1.15 GHz
(release 1.2)" after the placement trial and the first build's global route,
by a reviewer who had no part in it, found G1 to G8.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - S1
     - Port budgets as shares of 870 ps give a west path 391.5 ps inside.
       With the DMA's unchanged 519 ps outside, the path needs 910.5 ps in
       an 870 ps cycle; east inputs need 899 ps and outputs 902.5 ps.
     - serious
     - The budgets stay in picoseconds: 377, 424 and 519 ps, and 1.0 ns on
       the AHB side.
     - sign-off ``sdc`` and ``slack`` of ``guttera_mrg_1g15``; the port
       budget table of the integration notes
   * - S2
     - Release 1.0 lost 34.2 ps from placement to routing. A database
       passed at the old gate routes near -78 ps at 870 ps, and a path
       swapped to 0 ps at placement ends near -34 ps.
     - serious
     - Gates of +42 ps placed and +34 ps after global route at SS, or gates
       derived again from the grade's first routed build; repair margins to
       match.
     - placement and global-route records in runs/speed_grade.rst; routed
       setup of the grade at +8 ps or better (sign-off ``goals``)
   * - S3
     - Carrying +6 ps of FF hold through routing needs about 22 ps at global
       route, where 10,674 endpoints lay under 20 ps: on the order of 10,000
       hold buffers in a fixed outline.
     - moderate
     - The 10 ps margin stays. The routed hold ECO (threshold swaps, then
       buffers) takes FF hold to +6 ps and keeps SS setup at +8 ps.
     - ``make hold-endpoints`` before and after the stage; sign-off goals
       on ``hold_slack_ns`` and ``setup_slack_ns``
   * - S4
     - signoff/guttera_mrg.toml on the grade's database read the grade's
       SDC at 870 ps while its workload ran at 943 ps, and the power check
       failed on the 8.4% mismatch.
     - moderate
     - ``constraints/func.sdc`` takes the core period from
       ``CORE_PERIOD_PS``, set by each configuration's functional mode, and
       each grade has its own design file.
     - SIGNOFF PASS of both configurations on one database in ``make
       signoff``
   * - G1
     - The budget had no class for an input into a clock gate's enable,
       which ideal clocks hide. ``list_ready`` into the output register's
       gate was +28.3 ps after global route on the first build, the worst
       endpoint: the gate's clock runs 221 ps ahead of the mean register
       arrival that the port delay counts from, and the input buffer stood
       61 um from the pin. Every cell on the path is SLVT, so the routed
       ECO cannot reach it.
     - serious
     - A budget row for the class; ``make worst-paths`` names it. Global
       placement puts the first buffer of every input at its pin (from the
       fifth build; the third build's global route moved only those of
       inputs under 60 ps).
     - global route of the third build: that endpoint at +34.9 ps; of the
       fifth build, +34.6 ps (runs/speed_grade.rst)
   * - G2
     - The gates rest on differences of worst slacks. Single endpoints of an
       earlier build lost up to 29 ps from the estimate, so a path at +34 ps
       after global route can route near +5 ps.
     - moderate
     - The routed ECO's threshold swaps to a 10 ps margin take that spread.
       The gates are set again from the grade's own per-endpoint losses.
     - ``make global-route-gap`` on the third build (worst slack lost
       25.2 ps, single endpoints up to 36.6 ps) and on the sixth (22.2 ps,
       single endpoints up to 26.6 ps), both run by hand; sign-off
       ``setup_slack_ns`` (+11.47 ps on the sixth)
   * - G3
     - No stage stops on a missed gate: the first build's global route left
       at +28.3 ps and went on. Hold repair ran without a setup margin and
       took the clock tree stage from +34.0 to +33.7 ps.
     - moderate
     - Global route's hold repair keeps a 34 ps setup margin. ``make
       gates``, a step of ``make signoff``, reads the gates from the stage
       logs and fails on a miss; a stage that stops itself is not added.
     - the global-route logs of the second and third builds (the setup
       repair after the hold buffers was added after the second); ``make
       gates`` and ``make gates-bad`` in the fifth build's ``make signoff``
       (global route +22.9 ps, failed) and the sixth's (+34.1 ps, passed,
       after global route removed the repair buffer that held the path)
   * - G4
     - The routed ECO's hold swaps kept 1 ps of setup, so a hold mend could
       leave a path at +1 ps of SS setup, which no later stage repairs.
     - moderate
     - The swaps keep 10 ps of setup (``flow/eco_hold.tcl``).
     - ``5_3_eco_hold`` log; sign-off ``setup_slack_ns``
   * - G5
     - The SLVT split is an allocation, not derived from a measured need, no
       stage checks its share, global route did not report it, and the stage
       count includes taps and fill. The reserve covers an ECO about seventy
       times release 1.1's, not a hundred.
     - moderate
     - Global route reports its share, the plan calls the split an
       allocation and corrects the reserve; the final share is judged by
       ``make vt-share``, and ``make gates`` judges each stage's logged
       share against the split so far.
     - ``make vt-share`` on the final database; ``make gates``
   * - G6
     - The flow times ``scan_en`` as a live one-cycle input at 870 ps, a path
       that sign-off never times, so repair spends swaps there (the worst
       endpoint before repair at the clock tree stage was a scan-enable pin
       at -262.5 ps).
     - minor
     - Not changed in this release; the plan says so. The cost is area and
       SLVT, not sign-off timing.
     - ``make vt-share``
   * - G7
     - The SRAM budget rows left out the macros' 55 ps clock lead at SS, so
       the write row read 729 ps for 674 ps.
     - minor
     - The rows give 519 ps for reads and 674 ps for writes.
     - ``make worst-paths PROPAGATED=1`` on the clock tree database (SRAM
       write +69.3 ps on the first build)
   * - G8
     - The section gave no macro power or drop for the grade.
     - minor
     - A paragraph gives 30.6 mW of macro power at 943/870 and the expected
       drop as an estimate.
     - sign-off ``power`` and ``ir`` of ``guttera_mrg_1g15``

Long-term references (deferred)
-------------------------------

These faults concern the long-term references (Guttera-MRG plan, "Long-term
references (deferred)"), a change that is not in any release, and the ECO that
adds them to release 1.2's routed database. Their tests and runs are those of
commit d981da5, where the change's patches, ECO scripts and sign-off
configurations run.
Each is given with its failing case. L6 came from a placement trial of the
ECO.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - L1
     - A B slice with RefPicList1[0] long-term. The bottom-right block has
       list 0 only, with a short-term reference, and the centre block has
       list 0 only, naming a long-term one. Release 1.2's lane chooses one
       block for both lists, so list 1 gets no vector from the bottom-right
       block and none from the centre either.
     - serious
     - Each list takes the bottom-right block when that block gives it a
       vector, else the centre block (``mrg_lane``).
     - model checks of the per-list choice, this case among them (list 0
       scaled from the bottom-right block, list 1 unscaled from the centre);
       the long-term case, whose generator requires split choices each way
       round; bench run ``+test=long_term``
   * - L2
     - LONG_TERM = 0x0101 is committed. ``hresetn`` falls during entry 7 of
       the 448-cycle computation, so the reset value of LONG_TERM reaches
       entries 8 to 15, and the next slice start takes the mixed set.
     - serious
     - A computation whose request fell leaves ``next`` unusable until a new
       copy has been computed. A slice start waits for it, and the new copy
       does not wait for the slice start.
     - bench run ``+test=long_term``: two commits of a decoy set cut by
       ``hresetn`` 40 and 160 cycles after COMMIT, the slice start behind
       each not listed within 2,000 cycles, and the new commit closed while
       it waits
   * - L3
     - RefPicList0[0] is long-term now, and the collocated vector names the
       same picture, which was short-term when the collocated picture was
       coded. With bits that give the current marking, both sides read as
       long-term and list 0 gets the vector unscaled, where the standard
       gives it none.
     - moderate
     - The collocated bits of LONG_TERM give the marking when the collocated
       picture was coded (its LongTermRefPic).
     - model checks that the flags follow the collocated list and index that
       the target list reads, and that a marking on one side only gives the
       list nothing; the long-term case, whose generator requires every
       pairing of target and collocated marking. The block cannot tell the
       two meanings apart, so no run shows the fix itself.
   * - L4
     - Gating the scale factor and vector selects on the long-term match,
       as well as the availability flags, would put a 32:1 multiplexer and a
       fanout near 83 on a path placed at +59.6 ps.
     - minor
     - Only the availability flags are gated. The factor and vector of a
       list without a vector are left as they are, and nothing reads them.
     - model checks in which a temporal candidate loses one list or both and
       the later candidates move up; the long-term case, whose generator
       requires one list lost in P and B slices and both lost in B slices;
       bench run ``+test=long_term``
   * - L5
     - Combinational names of the patched RTL do not survive synthesis, so
       the ECO cannot anchor on them. LONG_TERM reaches the core domain
       without a synchronizer and is on no crossing list. Release 1.2's
       bench reads 0x01C without writing it. Software cannot tell release
       1.3 from 1.2 by a read alone, and a probing write while a commit is
       open gets ERROR.
     - minor
     - The ECO anchors at register pins and ports, and for the lanes at the
       nets that simulating release 1.2's netlist finds
       (eco/long_term/match.py). ``long_term_q`` joins the qualified crossing
       list. LONG_TERM resets to 0, which keeps release 1.2's commit run
       passing. Software finds the register by writing it and reading it
       back while no commit is open.
     - sign-off ``equiv``, ``rtl`` and ``crossings`` of both long-term
       configurations, run by ``make signoff``; release 1.2's twelve runs in
       their bench check; the LONG_TERM register sequence of
       ``+test=long_term`` (read-back, ERROR while a commit is open)
   * - L6
     - The lane's fix at the stage 1 registers waits on the list position
       (``orig_valid_next`` arrives late), and the trial placed that path at
       -325 ps at SS.
     - serious
     - The fix goes into the temporal candidate's own nets, ahead of the
       stage 1 registers, which eco/long_term/match.py finds.
     - the ECO's timing reports; sign-off ``equiv`` of the long-term
       configurations

Not taken: locking constraints/ as well as rtl/. Release 1.1's and 1.0's
func.sdc differ from release 1.2's, so the constraints and the flow stay as
released and only rtl/ is locked.
