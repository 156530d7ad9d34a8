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
open), and DRC and LVS, where the four partitions were not found at their
places in the GDS. The GDS merge had lost them: it re-pointed copies of the
partition instances to the partition's stream and then deleted the abstract
cell with the real instances. 56345e8 fixes the merge, and the top's GDS then
holds the four partitions at their places. The checks that need parasitics could not run, as in the
partition. Its mutants, DRC and the checks after them had not ended when the
session's time ran out, and their results are not known.

Routed top
----------

The top was then detail-routed on its global route with five passes, capped
for time (build/lead was the scratch folder, on the partition's early views
and its unrouted stream): 31,848 markers after the first pass, 1,583 in the
fourth, 322 at the end (223 shorts and 99 spacing, most at the strip's west
end, x 1000 to 1250 um), with 28 antenna nets. Sign-off's timing and layout
groups on it, with the shift-mode fix of f2ff173::

  PASS  parasitics, corners, clocks, constrained, sdc, exceptions, power, ir,
        grid, macros, placement
  FAIL  slack        setup/func/slow_1p08V_125C: -0.69925 ns, u_dispatch.g_partition[0].u_queue.head_data[34]$_DFFE_PP_/Q to u_partition_0/obs_channel[1]; 246 of 8221 endpoints miss
  FAIL  electrical   slew at u_history.u_history_1.u_sram/A_BIST_WEN 0.9645 ns (at most 0.5952)
  FAIL  routing      322 markers, 106 shorts
  FAIL  antenna      28 nets, ratio up to 325.18 against 200
  FAIL  lvs          254 faults at the partitions' edges (no Metal4 under their LEF pins
                     in the unrouted partition stream), 41 shorts

DRC of the routed top had not ended when the session stopped.

The worst setup path launches from a dispatch queue register whose clock
passes 45 delay buffers, which the tree added to match the partitions'
latency (6.43 ns at the register, 2.75 ns at the partition's clock pin), and
runs through 3.7 ns of buffered wire to partition 0's pins, so the queue is not
placed under its partition as the plan has it. Hold is +0.017 ns over every
mode and corner once the shift mode has the crossing exceptions (at first
-5.128 ns, in shift mode across reg_clk and clk). IR drop is 0.098% (1.18 mV)
on 58.6 mW, an estimate, since the partitions' power comes only from their
Liberty views. The per-layer wire values of flow/wire_rc.tcl, which the flow
does not use yet, read Metal3 capacitance 10.8% and Metal5 28.8% under
extraction on this layout (scripts/correlate_rc.tcl).

.. image:: images/top_routed_56345e8.jpg

What was not run
----------------

No detailed route ran to zero markers at either level, and the partition's
was not run. Flat timing, the stage margins, the wire correlation on
routed levels, the IR drop and ``make signoff`` were not run, since each needs
the routed databases.
