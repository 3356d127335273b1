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
