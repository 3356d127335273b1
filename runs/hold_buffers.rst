Hold buffers before routing
===========================

The f9fd705 build inserted 4,551 hold buffers after the clock tree and 833 at
global route. Once routed, 15 endpoints still missed hold at FF, 14 of them
SRAM write data and one the scan input ``scan_in[11]``, and the ECO had to
mend them after routing. We counted where the buffers sit and fixed the
causes before routing.

Where they sit
--------------

``make hold-buffers`` (``scripts/hold_buffers.py``) follows each chain of
``holdN`` buffers in a database from its source to the pins it ends on. The
global-route database of each build holds the buffers that are left after
all repairs:

.. list-table:: Hold buffers by source and load, global-route databases
   :header-rows: 1

   * - from, to
     - f9fd705 build
     - dev1 (clock and scan fixes)
     - dev2 (dev1 and the fitted global-route RC)
   * - register to scan SI, and to logic and scan SI
     - 927 + 258
     - 949 + 216
     - 939 + 214
   * - logic to register D
     - 518 + 32
     - 54
     - 50
   * - logic to SRAM write data
     - 305
     - 0
     - 0
   * - input ports (``col_data``, ``col_ctu_*``, ``hwdata``, ``wb_data`` and others) and their buffers
     - 336
     - 306
     - 333
   * - ``scan_in`` ports and their buffers to the first SI
     - 21 + 9
     - 10 + 5
     - 9 + 5
   * - total
     - 2,406
     - 1,540
     - 1,550

dev1 is a development build with the scan stitch and clock tree of 08da573,
and dev2 routes dev1's clock tree database globally with the global route of
08da573, each in a build folder of its own.

Causes and fixes
----------------

- SRAM write data. The SRAMs were clocked up to 37 ps after their launching
  registers at FF, against a fakeram hold time of 50 ps, so every write path
  needed a chain of buffers. The SRAMs now lead the registers by 55 ps at SS
  (runs/clock_constants.rst), and no write path needs a buffer.
- Scan inputs. Each ``scan_in`` buffer stood at the port, up to 140 um from
  its chain's first flop, so the link into SI was a long wire whose estimate
  and extraction differed (18 ps for ``scan_in[11]``). The buffer now sits
  beside the first flop, and the long wire is on the port's side.
- Scan links between flops. About 1,150 buffers remain on SI links. The
  chains are already regrouped by clock leaf after the tree, and within a
  leaf a link from a flop's QN to its neighbour's SI is shorter than the
  10 ps hold uncertainty and the 10 ps repair margin allow at FF. These
  buffers cost nothing in function, because they lie only on shift paths,
  which run at 10 ns.
- Input ports. The port budgets' minimum input delays are the
  specification's, so the buffers on ``col_data``, ``col_ctu_*`` and the AHB
  inputs stay.

The hold buffers inserted after the clock tree fell from 4,551 to 2,431, and
those at global route from 833 to 263 (dev1) and 239 (dev2).
