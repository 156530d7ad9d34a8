First whole sign-off runs of both levels
========================================

``signoff run`` ran whole on both levels, every mode and corner, on the
furthest databases that existed: each level's global-route database, which
holds no signal wires, and a GDS streamed from its DEF with the kit's cells
and SRAMs. The partition's global route had overflowed (1,804), so it was
saved before antenna repair, fill and ``global_connect``. The top's global
route had no overflow. Both runs read copies of signoff/mlsd.toml and
signoff/mlsd_partition.toml that differ only in the paths of these databases
and, at the top, in the partition's views (the early ones from its clock
tree). These runs show which checks stand before routing. They are not a
sign-off of a routed design, and every figure that needs wires is missing.

Partition
---------

``SIGNOFF FAIL mlsd_partition (not signed off): 11 passed``, in about 35
minutes on 4 jobs::

  PASS  bench        14 of 14 items passed, 82 s
  PASS  coverage     3 of 3 items passed, 163 s
  PASS  gatesim      22 of 22 items passed, 1857 s
  PASS  rtl          6 of 6 items passed, 1862 s
  PASS  equiv        6 of 6 items passed, 108 s
  PASS  crossings    2 of 2 items passed, 106 s
  OPEN  size         1 of 2 items passed, 17 s
  OPEN  mutants      1 of 2 items passed, 2103 s
  FAIL  grid         6 of 7 items passed, 128 s
  FAIL  routing      4 of 6 items passed, 171 s
  FAIL  drc          3 of 5 items passed, 1678 s
  FAIL  lvs          9 of 10 items passed, 407 s
  ERROR slack        0 of 1 items passed, 12 s
          error run: extraction found no routed net

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - placement, macros, structure, crossings, equiv, rtl, bench, gatesim,
       coverage, design, lock
     - pass
     -
   * - size
     - 65,718 cells against 54,000
     - runs/2026-12-23-partition-size.rst
   * - mutants
     - 29 of 30, and 13 of 20 control mutants against 70%
     - survivors on always-zero covariance terms and free timing
   * - grid
     - 61,946 supply pins on no net
     - the database was saved before ``global_connect``; ec9f036 connects
       added cells before every save
   * - routing, lvs, antenna
     - every signal net open
     - not detail-routed
   * - drc
     - 7,741 NW.b and 997 pSD.b markers
     - no fill cells between the placed cells
   * - parasitics, slack, clocks, electrical, sdc, constrained, exceptions,
       corners, power, ir
     - could not run
     - no routed net to extract
   * - record
     - could not run
     - runs/signoff.csv waits for figures from a routed partition

Top level
---------

The top's run passed lock, design, size (its own cells, with the partitions
not counted), placement, structure, equiv, crossings, grid, macros, bench,
coverage, rtl and gatesim. It failed routing (31,274 of 31,284 signal nets
open) and LVS, where the four partitions' cells were not found at their places
in the GDS. That GDS was streamed from the unrouted databases of both levels,
and the cause was not looked for further. The checks that need parasitics could not run, as in the
partition. Its mutants, DRC and the checks after them had not ended when the
session's time ran out, and their results are not known.

What was not run
----------------

No detailed route finished at either level. The top's detailed route reached
27,220 violations in its second pass from 31,848 in its first before it was
stopped for time. Flat timing, the stage margins, the wire correlation on
routed levels, the IR drop and ``make signoff`` were not run, since each needs
the routed databases.
