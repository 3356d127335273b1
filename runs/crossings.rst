Commit and reset crossings (release 1.3)
========================================

Two faults sit in the crossing between the register port (``u_regs`` on
``hclk``) and the configuration unit (``u_config`` on ``clk``), in release
1.2's RTL and in the long-term patch alike. The mends were first written on
the long-term patch, and runs of that form are recorded below. Release 1.3
carries them, rebased onto release 1.2's RTL, in an ECO of their own
(runs/crossing_eco.rst), where the same tests give the same pass and fail per
run (doc/verification.rst, "Commit and reset crossings").

Commit after a one-cycle hresetn
--------------------------------

With ``hresetn`` low at one ``hclk`` edge while the core is in the last steps
of a commit's computation, and a COMMIT as the first transfer after it, the
core still sees its synchronized request high when the computation ends. It
acknowledges the cut request, sees the request low a few edges later and
drops the acknowledge. The fabric's acknowledge synchronizer, restarted by
``hresetn``, passes that acknowledge, and the new request, which rose at the
end of the COMMIT's data phase, takes it as its own. The design review's S2
fix (a request that falls before the acknowledge rises gets no
acknowledge) does not reach this phase.

The new bench run ``+test=hresetn_commit`` shows it (doc/verification.rst,
"Commit and reset crossings"). On release 1.2's RTL and on the long-term
patch alone, a one-edge ``hresetn`` at 196 to 199 ``hclk`` cycles after the
COMMIT write (870 ps) or 212 to 216 (943 ps) closed the new COMMIT at once:

::

   release 1.2     BENCH FAIL beat 0 PU 0 candidate 0: expected 8ff8bf728ff8bf72 got 804384fe804384fe
   long-term only  BENCH FAIL region #48 (word 37, CTU 0,0 region 0): no list beat within 6000 clk cycles of its
                   command, cmd_ready 0

Release 1.2 lists the slice from the decoy values written after COMMIT_OPEN
fell. With the long-term patch the core cuts the one-cycle request's copy,
so ``next`` stays unusable and the slice start waits for good. With
``hresetn`` low for two edges every point passed.

Each COMMIT now toggles a tag (``u_regs.commit_tag``) that crosses with the
request. The core keeps the tag of the request it copied
(``u_config.commit_ack_tag``) and sends it back with the acknowledge, and the
fabric closes a request only on an acknowledge with its own tag. The core
treats a request whose tag changed as a new one: it drops the computation
and the acknowledge, and copies again. ``hresetn`` keeps the tag and no
longer resets the ``hclk`` synchronizers, and a core reset clears the tag on
both sides. The mend rests on no ratio of the clocks.

Short core resets and CORE_RESET
--------------------------------

``core_in_reset`` was high only while the core was in reset, one ``clk``
cycle after a one-edge ``rst_n``, and ``hclk`` sampled it through a
synchronizer that ``hresetn`` restarted. The bench run
``+test=core_reset_status`` read CORE_RESET 0 after 8 or 9 of 16 one-edge
resets, 1 to 3 of 16 two-edge resets, most resets that ended more than
about 1.2 ns before ``hresetn`` rose and every reset inside ``hresetn``.

The core now holds ``core_in_reset`` until it sees CORE_RESET set
(``u_regs.core_reset_flag`` through a synchronizer on ``clk``). No run of
the test misses it, and a core reset during ``hresetn`` sets the bit once
``hresetn`` has risen. The write-back error bit crosses through the same
``hclk`` synchronizer, so it no longer reads 0 for two cycles after
``hresetn``.

Checks
------

On the working tree after c69eecb:

::

   make crossing-bad
   run/test=hresetn_commit,case=b_random,seed=1,period_ns=0.870: fail (as expected) BENCH FAIL region #48 ...
   run/test=hresetn_commit,case=b_random,seed=1,fabric_edges=2,period_ns=0.870: pass (as expected) BENCH PASS
   run/test=core_reset_status,seed=1,period_ns=0.870: fail (as expected) BENCH FAIL CORE_RESET read 0 after 8 of
   16 one-edge core resets, 3 of 16 two-edge, 0 of 8 released less than an hclk period after hresetn rises, 8 of
   12 released before it, 16 of 16 inside hresetn low
   CROSSING RUNS REJECT THE UNMENDED RTL

   signoff run signoff/guttera_mrg_1g15_long_term.toml -D design=design_crossing_runs.json --only design,bench
   PASS  design       14 of 14 items passed, 24 s
   PASS  bench        16 of 16 items passed, 82 s

The twelve release runs and the long-term run also pass on the mended RTL.
Verilator lint of the mended RTL gives the warnings of the long-term patch
alone and no new one.

Seven mutants written against the mends were run through the crossing
runs, each a copy of the mended RTL with one change, through ``signoff run
--only design,bench`` (the script that made the copies is not committed). The first tests caught three (tag compare left out of the close,
``core_in_reset`` without its hold, a tag that never toggles). The
``hclk`` synchronizers reset by ``hresetn`` again and ``live`` without the
tag survived, so ``core_reset_status`` gained WB_ERROR reads in the first
cycles after ``hresetn`` and core resets at 1 to 40 ``hclk`` cycles after a
COMMIT. Both mutants now fail all four ``core_reset_status`` runs: STATUS
read 0x0 in the first cycle after a one-edge ``hresetn``, and COMMIT_OPEN
stuck at 1 from the first point. The tag left out of ``dropped`` and of the
acknowledge's hold survive, and we take them as equivalent
(doc/verification.rst, "Commit and reset crossings"). These runs used the
testbench that 20c4338 commits, on the working tree before it. With that
testbench, ``make crossing-bad`` still passed (every run but the two-edge
ones fails on the unmended RTL) and all twelve crossing runs passed on the
mended RTL, and so did both CI steps in the CI dry run of 20c4338 (18
passed, 0 failed).

The ECO adds the mends beside the long-term logic (eco/long_term/logic.sv,
"COMMIT TAG" and "CORE SIGNALS" in the register port, "COMMIT TAG AND RESET
STATE" in the configuration unit): eight new registers, and new D nets for
the six ``hclk`` synchronizer stages, ``commit_req``, ``commit_ack``,
``dropped`` and ``core_in_reset``. The release's D nets feed the new logic,
so no release cell loses its load.

Insertion on a stand-in start
-----------------------------

The rebuilt release 1.2 had reached its hold ECO route, not ``7_final``,
when the ECO logic was ready, so the insertion ran on its ``6_final`` as a
stand-in start (the ``7_final`` name linked to ``6_final.odb``, its SPEF and
its chain list, in a scratch folder; ``make lt-insert NUM_CORES=3``, 2,425 s).
It is a check of the ECO logic and its anchors, not a database to route:
``6_final`` lacks the hold ECO's swaps and buffers. The rebuild itself
(``make hold-eco-final NUM_CORES=12`` from synthesis, sharing the machine
with these checks and a CI dry run) repeated the release's detailed route
(26,059, 4,969, 4,287 violations after iterations 0 to 2), in 6,289 s
against the release's 2,459 s. It was in the third attempt of its hold ECO
route when this record was written, and had written no ``7_final``.

::

   ECO: 795 input and 44 output anchors resolved
   ECO: 1449 cells added, 63 of them registers, 1002 candidate loads moved
   ECO: 833 new cells spread to a 10 um square with room, within a fill of 0.70 and 1533 signal pins
   ECO: chain lengths after 669 671 669 670 670 670 670 670 670 670 670 670 670 670 667 652
   ECO: 362 release cells swapped to another threshold voltage, none moved or resized

   signoff run signoff/guttera_mrg_1g15_long_term.toml -D layout=<scratch>/8_1_insert.odb --only equiv,rtl
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  rtl          7 of 7 items passed, 262 s
   --only crossings
   PASS  crossings    5 of 5 items passed, 125 s

The 63 registers are the long-term ECO's 55 and the mends' eight. The
crossings check found 7 synchronizer crossings (4 in release 1.2: the tags
and the CORE_RESET return are new), 2,434 qualified, 1 reset and none
unlisted. ``rtl`` rests 6 of 34,729 compare points (``u_regs.picture_q`` bits)
on 20,000 random cycles, as its note says. ``frozen`` was not run, since the
start was not ``7_final``. The stage's own timing estimate after its repair was -36.7 ps SS setup and
-14.6 ps FF hold, on ``6_final``'s extraction with new nets estimated (the
lines ``ECO repaired slow setup`` and ``fast hold`` of its log). Like every
estimate before it, that does not say what the routed ECO gives.

Fills across short core resets
------------------------------

In the first version of ``core_reset_status`` the case was loaded before the
status sweep, and the RTL assertion in ``mrg_col_window`` that a slot takes
sixteen beats of one CTU fired at 160 ns. A scratch copy of the testbench
with the case loaded first and probes on every ``clk`` edge (not committed),
on the RTL with both patches, shows the cause. At edge k the testbench's DMA
sees the new core epoch and starts its restarted fill (CTU 0,0) at once, and
the window, not yet in reset, takes that beat at k+1 and k+2 as beats 14
and 15 of slot 2, whose tag is CTU 2,0. The synchronized core reset clears
the slot at k+3, and the beat is taken again as beat 0 of slot 0 at m+3.

::

   edge 183 (k)    rst_n 0 | col_valid 1 ctu 2,0 col_ready 1 | filling 1 fill_slot 2 fill_count 13 tag 2,0
   edge 184 (k+1)  rst_n 1 | col_valid 1 ctu 0,0 col_ready 1 | filling 1 fill_slot 2 fill_count 14 tag 2,0   assertion fails
   edge 185 (k+2)  rst_n 1 | col_valid 1 ctu 0,0 col_ready 1 | filling 1 fill_slot 2 fill_count 15 tag 2,0   assertion fails
   edge 186 (k+3)  rst_n 1 | col_valid 1 ctu 0,0 col_ready 0 | core domain in reset
   edge 187 (m+3)  rst_n 1 | col_valid 1 ctu 0,0 col_ready 1 | filling 0 used 0 slot_full 00000000
   edge 188 (m+4)  rst_n 1 | col_valid 1 ctu 0,0 col_ready 1 | filling 1 fill_slot 0 fill_count 1 tag 0,0

The interface lets the core take a transfer at edge k+2 or before and then
clear it, so the assertion is stricter than the interface at these edges.
Over a whole run, 61 of 232 core resets met the condition, every one at k+1
or k+2. With the assertion left out of a scratch copy of the RTL and the
case loaded first, ``+test=core_reset_status +case=b_random`` passed at
0.870 and 0.943 ns with seeds 1 to 4 (231 core resets each). The status
sweep sends no commands, so those runs show only that nothing carried into
the case sweep behind it. The committed ``core_reset_status`` keeps the case
behind the sweep.

The mend (eco/col_window/rtl.patch) keeps the check and allows a beat of
another CTU only when the core reset lands within two edges after it: two
edges after such a beat the window is in reset, or was at the edge before.
No other RTL assertion compares port data with the block's state; the
others check the block's own registers. ``+test=fill_restart``
(eco/col_window/tb.patch) offers the restarted slice's first beat and its
slice-start command as ``rst_n`` rises after 1 to 14 beats of a fill, for
one-edge and two-edge pulses, and lists the slice after each restart. On
the tree of df7e68f its four runs (0.870 and 0.943 ns, two seeds each)
failed on the crossing mends alone, each at its first point with::

   %Error: mrg_col_window.sv:251: Assertion failed in guttera_mrg_tb.dut.u_col_window: 'assert' failed.

and passed with the mend, where the crossing runs and release 1.2's twelve
runs pass too. Run one point at a time on the crossing mends alone, each of
the 42 points failed on the window's assertion at both periods (84 of 84
runs).

