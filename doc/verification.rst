Verification
============

The testbench (tb/guttera_mrg_tb.sv) is self-checking and was written from
the interface document, not from the RTL. It reads the cases that the
reference model writes (model/gen_cases.py into tests/cases) and plays the
mode-decision engine, the motion DMA and the AHB manager around the block.
Every list beat is compared with the model's expected candidates, 320 bits a
lane, and the write-back that the model chose is sent back after each region.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``+test=smoke +case=p_smoke``
     - two P-slice pictures of 128 x 64 back to back
   * - ``+test=random +case=b_random +seed=1``
     - B slices, a slice edge inside a CTU row, two tile columns, random
       link timing
   * - ``+test=stalls +case=b_random +seed=2``
     - ``list_ready`` dropped at every beat position for 1 to 12 cycles, and
       the next command offered at every beat
   * - ``+test=random +case=edges_128 +seed=3``
     - width 128, a partial last CTU row
   * - ``+test=random +case=edges_3840 +seed=4``
     - width 3840, the last tile of a row, a picture that ends with no
       further fill
   * - ``+test=random +case=tiles +seed=5``
     - two tile columns, the right-hand fill after a tile's last column
   * - ``+test=random +case=unused_fields +seed=6``
     - equal used motion with different values in unused lists, combined
       candidates that meet one POC
   * - ``+test=random +case=temporal_range +seed=7``
     - scaled vectors beyond 14 bits, both collocated lists, both
       NoBackwardPredFlag values, td equal to tb, td of 0
   * - ``+test=resets +case=resets +seed=8``
     - core reset with a region's last list beat held and a commit open,
       core reset in mid write-back, a one-edge core reset, fabric reset
       during a commit, and an access in the first cycle after each reset
   * - ``+test=commit +case=commit +seed=9``
     - slice start right after a commit, a later commit while an accepted
       slice start waits behind a held list, AHB error and read-back cases,
       write-back with a wrong beat count
   * - ``+test=workload +case=workload``
     - sustained B slices; prints the loop figures and the power window
   * - ``+test=random +case=workload +seed=10``
     - the same stream with random link timing

The workload run prints ``FIGURE loop_cycles`` (the worst region, from the
edge that accepted the previous region's last write-back beat to the edge
that accepted its own last list beat) and ``FIGURE list_beats``. It also
prints ``burst_from_ns`` and ``burst_to_ns`` around one region's 14
back-to-back list beats, which sign-off uses as the power window.

Coverage and mutants
--------------------

Results of ``signoff run --only lock,design,bench,mutants,coverage`` on
commit b32946d, with ``list_last`` checked by the reset monitor:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - lines
     - 100%
   * - branches
     - 99.3% (the ``test_mode`` arms of the reset synchronizer)
   * - mutants over all modules
     - 29 of 30 caught
   * - mutants in control logic
     - 17 of 20 caught

The reset monitor checks ``list_last`` with ``list_valid``, from edge k+2
until edge m+2. The core reset of the reset run that has a commit open comes
while a region's last beat is held with ``list_ready`` low, so ``list_last``
is high until the port reset. This catches mutant 96, in which only the
later core reset clears ``list_last``. Sign-off credits the commit run with
the catch. A mutated copy of the RTL run alone through the reset run fails
there too, at the held last beat. The check that ``list_last`` is high on
the held beat has not been seen to fail on a bad input.

Four mutants survive. For each, no input that the specification allows
changes an output, as follows.

- 17, ``col_l0`` stuck at 1 in a lane's temporal candidate. List 1 of a
  collocated block is available only when list 0 is, since both need a
  non-intra entry, so the mutated value never enters a list.
- 90, the line-buffer read of the high half repeated. It reloads the same
  words until the next region starts. They could differ only after a copy
  into the same CTU column, which needs a picture or tile column one CTU
  wide, which the specification excludes.
- 103 and 108, the temporal unit's setup condition inverted or stuck. The
  fields it guards are taken again in the following cycles and are used only
  later, and the register set they come from cannot change while a request
  is served.

Mutant 12 (the skid entry's clock gate with an inverted clock) is caught
only because some random runs change ``list_ready`` in the second half of
the cycle. The port budget lets the mode-decision engine drive it at most
377 ps after the clock, so under that budget the mutant would survive. We
keep the stimulus, since the RTL has no timing of its own, and record the
limit here.

At 870 ps
~~~~~~~~~

The 1.15 GHz grade keeps release 1.1's testbench unchanged (it is locked for
the grade) and runs it at ``+period_ns=0.870`` from its own design file. In
the sign-off of ``guttera_mrg_1g15`` on the release 1.2 build every run
passed, with 100% of lines, 99.3% of branches, 96.7% of all mutants and
85.0% of control mutants caught. The same four mutants survive, for the
reasons above; the RTL did not change. A mutant's catch can depend on the
clock's halves (mutant 12 above), and none was lost at 870 ps.

Long-term references (deferred)
-------------------------------

The long-term change (Guttera-MRG plan, "Long-term references (deferred)")
is not in any release, and make does not apply its patches at this commit.
This section gives its tests and their runs at the commits it names; at
d981da5 its make targets, design files and CI steps stand. The testbench of
release 1.2 stays as it is in tb/, and the change's testbench is a patch,
eco/long_term/tb.patch, which ``make eco-tb`` applied at d981da5 to a copy
in build/eco/tb. The patch adds ``+test=long_term``, and the AHB
cases of the commit run now expect LONG_TERM at 0x01C, where they expected
an unmapped address that reads 0. Release 1.2's cases never write LONG_TERM,
so that read gets the reset value 0 and the run passes as before.

The long-term run plays the case ``long_term`` with random link timing.
``list_ready`` sometimes changes in the second half of a cycle, some commands
for regions 2 and 3 wait for the previous region's write-back, and about
half of the collocated fills are held until the command after them has been
accepted, so that a region waits for its own CTU or for the CTU to its
right. Marks in the case start these directed sequences:

- LONG_TERM written and read back at once with all ones, zero, two patterns
  and a byte-size write, reserved bits reading 0 and BAD_VALUE staying low,
  then writes that get ERROR (in the data phase of COMMIT, and while
  COMMIT_OPEN is high) and leave the value, with OKAY for STATUS and an
  unmapped address in the same open commit
- ``hresetn`` alone while a list is under way: LONG_TERM reads 0 in the first
  ``hclk`` cycle after it and takes a write at once, the other shadow
  registers keep their values, and the lists go on from the set in use
- ``rst_n`` alone in mid write-back: LONG_TERM keeps its value through the
  core reset and is read and written in the first ``hclk`` cycle after it,
  and a fill is taken at edge m+3
- two commits cut by ``hresetn``, 40 and 160 cycles after COMMIT, of a decoy
  set (the other slice type, MaxNumMergeCand and collocated list, another
  POC word and every LONG_TERM flag inverted). The slice start behind each
  must not list for 2,000 cycles, then the right set is committed again,
  and that commit must close while the slice start still waits.

The run prints how often each sequence took place and fails if one of them,
or a late fill, never did. Every list beat is compared with the model as in
the other runs.

The case has 22 slices in six pictures. In 20 of them each value of the two
RefPicListX[0] flags meets a drawn pattern of collocated flags and its
complement, in P and B slices, with low-delay and other reference lists. A
long-term RefPicListX[0] lies 30 to 110 pictures back, and every collocated
distance is chosen to scale against both lists, so that a long-term vector
that is scaled by mistake shows in the list. The last picture (200 x 112)
puts bottom-right blocks outside the picture. The generator fails unless
the case shows, where the temporal candidate reaches the list, every pairing
of slice type, target list, collocated list and index, and long-term marking
on either side, with POC distances that scale. It also needs a temporal
candidate that loses one list (P and B) or both (B), and one whose two lists
come from different blocks, each way round. This check was seen to fail once,
on a copy of the generator with the drawn collocated flags of COL_L0 cleared
(two pairings missing).

The model checks (model/test_merge.py) add the long-term rules: one side
long-term gives the list nothing and both sides give the vector unscaled,
the flags follow the collocated list and index that the target list reads,
each list takes the bottom-right block only when it gives that list a
vector, and the later candidates move up when the temporal candidate loses a
list. ``make cases-bad`` (CI step ``cases-reject-scaled-long-term``) writes
the cases twice, once as committed and once with the model scaling
long-term vectors. The first set must equal tests/cases and the second must
differ in long_term.hex alone. On commit 65f622c the model checks pass, a
fresh generation equals tests/cases (release 1.2's cases byte for byte), and
the one with the fault differs in long_term.hex alone.

Placing the run
~~~~~~~~~~~~~~~

Sign-off's design check allows twelve runs, and release 1.2's twelve fill
the design files of the long-term configurations (design_1g15_long_term.json
at 0.870 ns and design_long_term.json at 0.943 ns). Their bench check
therefore runs release 1.2's runs on the patched RTL and testbench. The
long-term run is an ``[[extra_bench]]`` of the same top and files, which
counts for mutants and coverage but not for the bench check. CI's step
``long-term-runs`` runs it as the bench of a design file of its own,
design_long_term_runs.json, at 0.870 ns (seed 11) and 0.943 ns (seed 12).

Results
~~~~~~~

These runs were made on the working tree that became commit 65f622c.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``signoff run`` of ``guttera_mrg_1g15_long_term``, ``--only
       lock,design,bench``
     - design 14 of 14, bench 16 of 16. The twelve runs pass at 0.870 ns
       with the cycle counts that they give on release 1.2's RTL
   * - the same with design_long_term_runs.json
     - design 14 of 14, bench 6 of 6 (the long-term run at 0.870 and
       0.943 ns)
   * - lines
     - 100% (863 of 863)
   * - branches
     - 99.3% (304 of 306, the ``test_mode`` arms of the reset synchronizer)
   * - mutants over all modules
     - 30 of 30 caught
   * - mutants in control logic
     - 17 of 20 caught

Coverage and every mutant figure in this section were taken on the patched
RTL with the patched testbench, while the long-term run was still a
thirteenth run in the design file, before it moved to the extra bench. The
committed configuration, with the long-term run as an extra bench, went
through CI's step ``signoff-function-long-term`` in the CI dry run of 58dbe5a
(clean clone, empty home): coverage 100% of lines and 99.3% of branches,
mutants 100% of all and 85.0% of control, both checks passing. Which mutants
survived in that draw was not read from its report.

In the default draw mutants 90, 103 and 108 survive, as in release 1.2 and
for the reasons given above. Mutant 17, which survived release 1.2, is now
caught by the long-term run.

Two other draws were tried. With ``--seed 2`` mutants 19 and 91 survived at
first. Late fills and the OKAY checks while a commit is open were added to
the long-term run for them and catch both, and that draw then gives 90% over
all modules and 90% in control logic. With ``--seed 1`` the figures are
86.7% and 80%. Its survivors (7, 22, 28, 30, 96, 104, 107 and 109 of that
draw) all lie in release 1.2's logic and have not been looked into.

Known weaknesses:

- The cut commits take it that a computation still runs 160 cycles after
  COMMIT. That length comes from the RTL, not the specification. Cuts are
  made at those two delays only, none before the copy and none after the
  acknowledge.
- Every long-term slice has MaxNumMergeCand 5, and the case is drawn from
  one seed.
- The case writes LONG_TERM in every CONFIG, so no list is ever checked from
  a set committed with the value that ``hresetn`` leaves.
- No count is kept of the mutants drawn inside the new logic, so the figures
  above do not say how well that logic alone is tested.
- ``make signoff`` runs sign-off without ``--release``. At a release an extra
  bench counts for neither mutants nor coverage, and the long-term logic
  would then be held to the bars by release 1.2's runs alone.

Commit and reset crossings (release 1.3)
----------------------------------------

Release 1.3 mends the commit handshake after ``hresetn`` and the CORE_RESET
bit (doc/design_review.rst, P4 and P5), and the collocated window's fill
assertion (P6). The RTL changes are eco/crossing/rtl.patch and
eco/col_window/rtl.patch, and the testbench changes eco/crossing/tb.patch and
eco/col_window/tb.patch, which ``make eco-rtl`` and ``make eco-tb`` apply in
that order to copies of release 1.2's rtl/ and tb/. The testbench patches
add three tests, each self-checking against the interface.

- ``+test=hresetn_commit`` writes a set and commits it, then pulls
  ``hresetn`` low for one ``hclk`` edge (two with ``+fabric_edges=2``) at
  190 to 230 ``hclk`` cycles after the COMMIT write, at two ``clk`` phases
  per offset. The first transfer after ``hresetn`` is a COMMIT, followed at
  once by a STATUS read. A served COMMIT must read COMMIT_OPEN 1 there and
  at least once more, and must stay open for at least 100 ``hclk`` cycles.
  A refused one is retried once COMMIT_OPEN reads 0. Then decoy values go
  into SLICE, POC and the table words, and a slice start must list the four
  regions of CTU (0,0) from the committed set within 6,000 cycles.
- ``+test=core_reset_status`` pulls ``rst_n`` low for one ``clk`` edge and
  for two, 16 times each at phases spread over an ``hclk`` period, then 8
  releases within an ``hclk`` period after ``hresetn`` rises, 12 releases up
  to two ``hclk`` periods before it, and 16 short resets inside ``hresetn``.
  Each reads STATUS 8 ``hclk`` cycles later, must see CORE_RESET, clears it
  and reads it back as 0. With a case it then sets WB_ERROR by a write-back
  with a wrong ``wb_last`` and reads STATUS four times from the first
  ``hclk`` cycle after a one-edge and a two-edge ``hresetn``, each read
  showing WB_ERROR. Last, it pulls ``rst_n`` low for one or two edges at 1
  to 40 ``hclk`` cycles after a COMMIT, at eight phases, 80 points in all.
  Each commit must close within 4,000 ``hclk`` cycles, and after CORE_RESET
  is cleared and the set committed again, a slice start must list from the
  committed set, not from the uncommitted decoys. The case is loaded after
  the status sweep.
- ``+test=fill_restart`` lists a slice start while the DMA fills CTU (1,0)
  of ``b_random``, stops that fill after 1 to 14 beats and pulls ``rst_n``
  low for one edge k, or for two. The DMA then offers beat 0 of CTU (0,0)
  and the MD its slice-start command at once: from k+1 after a one-edge
  pulse, from k+1 while ``rst_n`` is still low after a two-edge pulse, and
  from k+2 as ``rst_n`` rises after a two-edge pulse. The run fails unless
  the window takes that beat at k+1 and k+2 exactly as often as the
  interface allows (twice, once in the last variant). After each reset the
  set is committed again, the fills are sent again, and the four regions of
  CTU (0,0) are listed and checked against the case, 42 points in all. The
  MD model's idle check no longer judges ``list_valid`` and ``wb_ready``
  from ``rst_n`` low until edge m+3, since a region cut by a one-edge reset
  may still offer beats at k+1 and k+2; the reset monitors judge the ports
  from k+3 to m+2 as before.

design_crossing_runs.json holds twelve runs: ``hresetn_commit`` with one
and with two edges and ``core_reset_status``, each at 0.870 and 0.943 ns with
two seeds (CI step ``crossing-runs``). design_fill_restart_runs.json holds
``fill_restart`` at both periods with two seeds (CI step
``fill-restart-runs``). ``make crossing-bad`` (CI step
``crossing-runs-reject-unmended``) runs the crossing runs on release 1.2's
RTL, where every run must fail except the two-edge ones, and the fill
restart runs on the RTL with the crossing mends alone, where every run must
fail on the ``mrg_col_window`` assertion. The table comes from runs on the
working tree after d434bac with the committed testbench patches:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``hresetn_commit``, one edge
     - ``hresetn_commit``, two edges
     - ``core_reset_status``
     - ``fill_restart``
   * - release 1.2
     - fails: the slice is listed from the decoy set
     - passes
     - fails
     - fails: the fill assertion stops the run
   * - crossing mends alone
     - passes
     - passes
     - passes
     - fails: the fill assertion stops the run at its first point
   * - crossing mends and the window's assertion
     - passes
     - passes
     - passes
     - passes

Without the mends, CORE_RESET read 0 after 8 of 16 one-edge resets, 3 of 16
two-edge resets, 9 of the 12 releases before ``hresetn`` rises and all 16
resets inside ``hresetn`` (seed 1; the counts vary by seed). Releases after
``hresetn`` rises were never missed. The one-edge ``hresetn_commit`` runs
failed at offset 196 (0.870 ns) and 212 (0.943 ns), listing region 0 of CTU
(0,0) from the decoys. Each of the 42 ``fill_restart`` points fails alone on
the crossing mends without the window's patch, on the window's assertion, at
both periods (84 runs of one point each). Release 1.2's
twelve runs at 0.870 ns pass with both RTL patches and both testbench
patches, and their logs match those of release 1.2's testbench on the same
RTL line for line.

Seven mutants written by hand against the mends were run through the
crossing runs on the tree of df7e68f, each a one-line change of the mended
RTL, with the unchanged mended RTL passing 12 of 12 as the control:

.. list-table::
   :header-rows: 1

   * - mutant
     - result
   * - tag compare left out of the fabric's close (``ack_matched = ack_seen``)
     - caught by the four one-edge ``hresetn_commit`` runs (lists from the
       decoys)
   * - tag left out of the core's ``live``
     - caught by the four ``core_reset_status`` runs (a COMMIT across a core
       reset never closes)
   * - ``core_in_reset`` without its hold
     - caught by the four ``core_reset_status`` runs (CORE_RESET read 0)
   * - ``hclk`` synchronizer reset by ``hresetn`` again
     - caught by the four ``core_reset_status`` runs (WB_ERROR reads 0 after
       ``hresetn``)
   * - a tag that never toggles
     - caught by the four one-edge ``hresetn_commit`` runs
   * - tag left out of ``dropped`` (``dropped | !request``)
     - survives
   * - tag left out of the acknowledge's hold (``commit_ack & request``)
     - survives

We take the two survivors as equivalent in functional mode, by this
argument from the RTL (not a formal proof). The fabric's tag changes only
through a COMMIT or through the clear of a core reset. A COMMIT is refused
while the request or the synchronized acknowledge is seen, unless
``hresetn`` pulls the request low for at least 4 ns first, which the core
samples at four or more ``clk`` edges, so both forms see the request fall.
A core reset clears the acknowledge, ``compute`` and ``dropped`` together,
and its tag clear lands once, a few ``hclk`` cycles after it, long before a
computation of 448 ``clk`` cycles ends. A copy needs ``commit_ack`` low, so
the copied tag cannot change under a standing acknowledge. The two forms
could differ only with two tag changes inside one computation while the
request is never seen low, or with a tag change under a standing
acknowledge and request, and neither can occur.

Known weaknesses:

- After a refused COMMIT, the STATUS read behind it may already show
  COMMIT_OPEN 0, since the cut request's acknowledge is seen on ``hclk`` at
  two edges only. The test counts such reads and does not fail on them.
- The 100-cycle bound on a served commit comes from the RTL's computation
  length, not from the interface.
- Lists are checked for the four regions of one CTU from one set of
  ``b_random``, whose decoys leave PICTURE alone.
- ``core_reset_status`` sends no traffic, reads each reset's STATUS once and
  never lets ``rst_n`` fall before ``hresetn``. Its clear of CORE_RESET
  comes about four ``hclk`` cycles after the core has stopped signalling its
  reset, so a core that signalled it longer would fail the read-back of 0.
- ``fill_restart`` cuts one fill only, of CTU (1,0) with two ring slots in
  use. A full ring, other CTUs and other cases are not reached, and the DMA
  offers nothing at edge k or the edge before it, so a beat of the old CTU
  taken at k is not reached either. The bench cannot see inside the window:
  that the restarted beats land in the cut fill's slot follows from the
  take count and from the old assertion firing, and no mutant has shown
  that the list check catches a window that keeps the mixed slot.
- The one-bit tag relies on a cut request's acknowledge standing for a
  shorter time than two COMMITs with ``hresetn`` between them (Guttera-MRG
  plan, "Crossing mends (release 1.3)"). No run reaches that case.
- A run stops at its first failing point.
- The hand-written mutants were run against the crossing runs only, and the
  mutant scores above do not count them.

Four-state reset
----------------

Icarus 13 rejects the concurrent assertions and some packed-array indexing
in the lanes, so the four-state run uses a gate-level netlist, where every
flop starts unknown. ``make four-state`` simulates the synthesized netlist
(``NETLIST``, by default 1_synth.v of the flow build, or a final netlist
written by ``write_verilog``) in Icarus with the run-time cell models of the
scan shift run, and checks that no control output is unknown after reset.

The testbench (tb/four_state/four_state_tb.sv) holds every data input at
zero, every valid input and ``list_ready`` low, the AHB port idle (``hsel``
and ``htrans`` 0, ``hready`` 1), and ``scan_en`` and ``test_mode`` low. The
clocks run at their own periods, with ``hclk`` started 311 ps after ``clk``.
``rst_n`` is held low for 16 ``clk`` cycles and ``hresetn`` for 8 ``hclk``
cycles. Eight edges of each clock after the releases, the outputs are sampled
on 64 falling edges of ``clk`` and 32 of ``hclk``.

.. list-table::
   :header-rows: 1

   * - outputs
     - rule
   * - ``cmd_ready``, ``wb_ready``, ``list_valid``, ``list_last``,
       ``col_ready``, ``hreadyout``, ``hresp``
     - 0 or 1 at every sample
   * - ``list_data``, ``hrdata``
     - unknown bits are reported only
   * - ``scan_out``
     - must not float, and unknown bits are reported only

The first run, on the netlist of commit 94ad218, failed: ``list_last`` was
unknown at every sample, because its flop was loaded only behind the output
register's clock gate and had no reset. ``list_last`` is now reset with
``list_valid``. On the netlist synthesized from that change (54,034 cells)
all seven control outputs are known at every sample, ``hrdata`` is known and
all 960 bits of ``list_data`` are unknown. The run takes about 15 seconds
and runs in CI. On the final netlist of the first pass after the routed
database's ECO (commit 11de8c5), and on the final netlist of the clean-clone
``make signoff`` run of f9fd705, the result is the same, and the bad input is
rejected there too.

``make four-state-bad`` ties the two reset inputs of the cell in front of the
``list_valid`` flop (``rst_n_port`` and ``rst_n``) to 1 in a copy of the
netlist. With ``list_ready`` low the flop holds its power-up value, and the
target passes only when the check reports ``list_valid`` unknown.

The run checks values after reset with idle inputs only. It does not check
the reset timing at the ports, which the bench's reset runs cover.

Scan shift
----------

``make scan-sim`` writes the netlist of the placed database, traces every
chain from ``scan_in[i]`` to ``scan_out[i]``, and simulates it in Verilator
with ``test_mode`` and ``scan_en`` high and both clocks at 10 ns, shifting a
seeded pattern of 2 x (longest chain + 8) bits through all sixteen chains at
once. Each ``scan_out[i]`` must show the pattern delayed by the chain's flop
count, with the inversion that the chain's path gives. On the placed
database of commit 0d70ebf all sixteen chains pass (666 to 668 flops on
``clk``, 631 on ``hclk``), in about 7.5 minutes, and so they do on the
final database of the first pass after its ECO (11de8c5, 666 to 667 on
``clk``) and on that of the clean-clone ``make signoff`` run of f9fd705. ``make scan-sim-bad``
exchanges the tails of chains 3 and 7 in a copy of the netlist and passes
only when the check rejects exactly those two.

The run uses run-time copies of the platform's cell models, renamed for the
LVT and SLVT flavours, with 50 ps on each flop output. With zero delay,
Verilator's fixed evaluation order let a flop take its neighbour's new value
on the same edge. The simulation drives both clocks alike, so it does not
tell which clock a chain runs on; that comes from the chain report.

Layout, clock and threshold checks
----------------------------------

Sign-off does not measure every target of the plan, so short scripts of our
own cover the rest, and one more holds the routed-database ECO to its rules. Each has a ``-bad`` target that damages a copy of
its input and passes only when the check rejects it for the planted reason.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad input
   * - ``make check-layout``
     - floorplan utilization 48% to 52%, the north-west keep-out (no cells,
       no M1 to M7 shapes, no vias, hard placement and routing blockages),
       pin edges and layers, list lanes in order, SRAM counts, orientations
       and places, the bump map (each bump's window covered by M9 straps of
       its own rail and by none of the other, each rail fed in sign-off only
       on its own pads' straps), no M8 or M9 power shape or pin wider than
       2 um, signal layers M2 to M7, scan flops, and chains balanced within
       5% on each clock with none longer than the longest ``core_clk`` chain
     - on the stitched database, a list pin on the west edge, a cell in the
       keep-out, the collocated window turned to R180, the VDD straps of the
       pad at (25, 25) removed, a 4 um wide VDD box on M9, 40 flops moved from
       one ``core_clk`` chain to another, 78 ``core_clk`` flops moved into the
       ``hclk`` chain and clocked by ``hclk``, and 3,000 decap cells added to
       the floorplan
   * - ``make clock-report``
     - at one corner, the spread of register clock arrivals (100 ps), the
       latest register or SRAM clock pin (500 ps) and each SRAM clock pin
       against the mean register arrival (80 ps), for both clocks
     - one register's clock pin behind four delay buffers
   * - ``make vt-share``
     - SLVT at most 25% of the standard cells other than fill, taps and
       decaps, with the share of all instances reported beside it
     - cells swapped to their SLVT twins until 30% of those cells are SLVT
   * - ``make eco-guard-bad``
     - the routed-database ECO's own guards (``flow/eco_guard.tcl``): every
       cell keeps its place, orientation and base master, none is added or
       removed, a twin has its cell's outline, and every routed net keeps its
       wires
     - seven broken edits of the routed database, one at a time: a moved, a
       resized, an added and a removed cell, a swap to a twin of another
       outline, a swap of a cell that is not there, and a net stripped of its
       wires
   * - ``report_worst_paths`` in the ECO and final stages
     - the timer's worst-slack summary within 1 ps of the worst path of each
       path group, at each corner
     - ``make eco-summary-bad``: the ECO's setup and hold steps in one
       session, where the summary goes stale. Since the release 1.2 builds
       it raises the hold uncertainty from 10 to 20 ps first, so that the
       hold step has misses to swap on a routed database that has none (on
       the third build it had swapped nothing and could not show its fault)
   * - ``make gates``
     - the grade's gates read from the stage logs: SS setup +43 ps after
       placement and +34 ps after global route, FF hold 10 ps after global
       route, and each stage's SLVT share against the plan's split so far
       (5%, 15%, 20%); a missing log or line fails it
     - ``make gates-bad``: the same logs with global route's setup set to
       33.9 ps
   * - ``make check-views``
     - every signal pin of the LEF abstract on the side, layer and box of the
       final DEF, the obstructions (M1 to M7 over the outline but the monitor
       keep-out, M8 over the outline, M9 but the supply pins), the keep-out
       open on M1 to M7 and closed on M8 and M9 (its box from the DEF's
       blockages), and every bump of the bump map on the M9 supply boxes of
       its own net in the DEF
     - copies with ``list_valid`` on the west edge, ``cmd_valid`` on M5, M1
       to M7 closed over the keep-out, no M3 obstruction, bump B2 on VSS and
       bump C1 missing
   * - ``make flat-timing``
     - the netlist, SPEF and SDC views timed in OpenSTA, one mode at one
       corner a session: no SDC warning, every loaded net annotated,
       ``check_setup`` clean, no negative slack, and the hold endpoints under
       6 ps listed
     - an FF SPEF view cut to its first 1,000 nets
   * - ``make spef-compare``
     - the SS SPEF view against sign-off's own extraction, net by net: the
       same nets, and total capacitance and resistance within 0.1%
     - a copy of sign-off's extraction with one net's capacitance scaled by
       1.1 and another net left out
   * - ``make gds-readback``
     - the GDS view in KLayout: one top cell of the die's extent, the three
       SRAM cells empty, every other cell drawn, and the final DEF's count of
       instances of each cell
     - a copy with one cell instance deleted, and one with the top cell
       renamed
   * - ``make global-route-gap``
     - the global-route estimate against the routed extraction on the same
       nets (lengths, unit RC, vias, detours, coupling) and the worst
       endpoints' slack; it fails when a table can't be made
     - an extraction cut to its first 1,000 nets

``scripts/clock_tree.tcl`` times the database in one OpenROAD session a
corner, with the functional constraints and propagated clocks, and reads a
SPEF when one is given. The local set-up and hold skew that
``report_clock_skew`` gives is printed without a limit, because it also
counts the clock gates' pins, the SRAMs and the uncertainty.

The chain trace of ``make check-layout`` first failed on the final database
of the first full pass, because it followed only the first buffer on a
flop's output and lost the chains behind hold buffers. It now searches every
buffer path to the next SI pin, as the scan shift simulation does, and passes
there. The bad layout has no fault of this kind, so the new search has only
been seen to pass.
