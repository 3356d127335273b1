Global-route layer adjustments
==============================

Detailed routing took 3 hours 15 minutes on eight threads in the first full
pass (commit 58e0e2c), most of it in the first four iterations. Its first
iteration left 26,624 violations, two thirds of them on M2 (9,000
``eolKeepOut``, 3,920 ``Recheck``, 2,554 ``Short`` and 1,693 ``EOL``), and
global routing had used 44% of M2 and 40% of M3 against 9% of M7. A flat
adjustment of 0.25 on M2 to M7 was in use.

The run below repeated the global-route stage (``flow/global_route.tcl`` with
its repairs) on the clock-tree database of that pass, with the adjustments
0.6 on M2, 0.45 on M3 and 0.2 on M4 to M7, and then the first iteration of
detailed routing on six threads. It ran the flow of commit 6e5dda5 with a
first form of the reset's shift-mode hold check, which covered every
register, so global route's repair added 1,048 hold buffers (the committed
check covers only the reset synchronizer). The two columns therefore differ
in more than the adjustments, and the timing rows compare loosely.

.. list-table::
   :header-rows: 1

   * - figure
     - adjustment 0.25 (58e0e2c)
     - M2 0.6, M3 0.45, M4 to M7 0.2
   * - global-route demand, M2 / M3 / M7
     - 216,130 / 279,489 / 37,457
     - 129,362 / 229,400 / 62,655
   * - global-route wire length
     - 665,208 um
     - 679,216 um
   * - SS setup at global route, before its repair
     - -60.2 ps
     - -92.2 ps
   * - SS setup after global route's repair
     - -11.0 ps
     - +0.1 ps
   * - violations after the first detailed-route iteration
     - 26,624
     - 20,215
   * - of them on M2 (``eolKeepOut``)
     - 9,000
     - 6,696
   * - first iteration, CPU time
     - 6 h 05 min (eight threads)
     - 5 h 29 min (six threads)

Moving 40% of M2's demand up cut the first iteration's violations by a
quarter and its work by a tenth. M2 still holds most of the violations, and
most of them are end-of-line keep-outs at pin access, which layer demand
does not change. The run was stopped after the first iteration to free the
cores. The flat 0.25 is kept: the gain is too small to pay for the longer
wires and the worse timing before repair, and the cause of the slow first
iterations is still open.
