ECO session timing
==================

On the routed database of the f9fd705 build, the ECO session read -971.9 ps
of SS setup after its hold swaps, where the final stage's extraction of the
same database read +5.4 ps. The hold step keeps or undoes each swap on that
session's timing, so the cause had to be found before any decision of the
step could be trusted.

Cause
-----

We ran the ECO again on that routed database (4 threads, the 578800d flow
with probes after each step) and compared three readings after the hold
swaps: the timer's summary of the worst slack and the total negative slack
(``sta::worst_slack_scene``, which ``report_corners`` prints), the worst path
of each path group (``report_checks``), and the same summary after the SPEF
was read again.

.. code-block:: text

   PROBE before_hold slow setup: worst 5.4 ps, total 0.0 ps
   PROBE after_hold slow setup: worst -900.5 ps, total -269289.1 ps
   PROBE after_hold fast setup: worst -538.8 ps, total -164930.0 ps
   PROBE reread slow setup: worst 5.4 ps, total 0.0 ps

After the swaps, ``report_checks`` gave +5.4 ps as the worst path of every
group, and no register data pin or output port read under -100 ps. Only the
summary was wrong, and reading the SPEF again, which retimes every path,
restored it. The SPEF annotation did not change: the same ten drivers were
unannotated before and after.

Three further probes narrowed it down. Each read the routed database and its
SPEF in a fresh session and swapped two registers and one hold buffer to RVT
and back, once through OpenDB (``swapMaster``) and once through the timer
(``replace_cell``). The summary stayed right in all of them, and reading the
SPEF again just before the hold step of the full ECO did not prevent the
fault. Nor did making the hold step's 15 swaps directly after
``repair_timing`` (``scripts/eco_summary_bad.tcl`` in its first form): the
summary stayed right. It goes stale only when the hold step itself, with its
trial swaps and the undoing of those that do not stand, runs in a session
that has run ``repair_timing`` with the incremental global router open,
which the setup step needs. The slacks of individual pins, on which the hold
step decides, were not affected: the hold step made the same 15 swaps in the
stale session and in the fresh one below.

Fix
---

The hold step now runs in a session of its own, ``flow/eco_hold.tcl``. It
reads the routed database, makes the setup and slew swaps that
``flow/eco.tcl`` listed, reads that session's SPEF, and then mends hold.
``report_worst_paths`` (``flow/setup.tcl``) takes the worst slack from the
worst path of each group and stops the stage if the timer's summary differs
from it by more than 1 ps. The final stage prints the ECO session's worst
paths beside its own.

``make eco-summary-bad`` runs the setup step and the hold step in one session
on a routed database and its extraction, as the ECO did before, and passes
only when ``report_worst_paths`` stops there. On the f9fd705 routed database:

.. code-block:: text

   One-session ECO: hold round 0, 15 fast-corner hold misses, 15 cells swapped to RVT
   Error: eco_summary_bad.tcl, 24 One-session ECO slow max: the timer's summary reads -900.4 ps, its worst path 5.4 ps

Result on the same routed database (4 threads, the ECO of 08da573; the hold
step alone was run again with the flow of 3376478 and made the same 37
swaps):

.. code-block:: text

   ECO before hold fast hold: worst path -3.8 ps
   ECO: hold round 0, 15 fast-corner hold misses, 15 cells swapped to RVT
   ECO: 37 cells swapped to another threshold voltage, no cell moved, added or resized
   ECO session against final, slow setup: 5.4 against 5.4 ps
   ECO session against final, slow hold: 10.8 against 10.8 ps
   ECO session against final, fast setup: 206.9 against 206.9 ps
   ECO session against final, fast hold: 0.1 against 0.1 ps

.. list-table::
   :header-rows: 1

   * - reading after the hold swaps
     - before (one session)
     - after (hold in its own session)
   * - SS setup, ECO session
     - -900.5 ps (summary), +5.4 ps (paths)
     - +5.4 ps
   * - SS setup, final stage
     - +5.4 ps
     - +5.4 ps
   * - FF hold, ECO session
     - +0.1 ps
     - +0.1 ps
   * - FF hold, final stage
     - +0.1 ps
     - +0.1 ps

Setup slack kept by a hold swap
-------------------------------

A hold swap stood only where 20 ps of setup slack was left, a chosen margin.
The slack that a swap must leave stands for the difference between the ECO
session's timing and sign-off's. The ECO session now agrees with the final
stage within 0.1 ps, and the final stage of the 578800d build agreed with
sign-off on the worst paths (SS setup +5.4 ps in both, FF hold +0.1 against
+0.08 ps). The margin is therefore 1 ps, the agreement that the session must
show.

What was not checked
--------------------

- The root cause inside the timer, after ``repair_timing`` with the
  incremental router open, is not known. The fix avoids that state instead
  of mending it.
- The 1 ps setup margin rests on the agreement of one build. On paths
  through the RVT cells whose fast-corner arcs are not matched to the slow
  library in a two-corner session (STA-1111 warnings for HAxp5, XNOR2 and
  XOR2 RVT cells), the flow's fast-corner timing can differ from sign-off's,
  which loads one corner at a time. No hold swap has yet chosen such a cell.
