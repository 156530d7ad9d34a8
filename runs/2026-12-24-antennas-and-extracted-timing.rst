Antenna repair, extracted timing and the first ECO runs
=======================================================

Both levels went on from the detailed routes of 36ed03c that the last run
left in the build folder (runs/2026-12-24-detailed-route-and-clock-trees.rst),
with ``make -o`` on each ``drouted.odb``, since the flow files changed after
those routes were made. These are the clock trees of 36ed03c, not the
reworked trees of 98b90cb and 04f572f. The partition's antenna stage ran at 9
threads and the top's extraction and ECO at 5, side by side.

Partition antennas
------------------

.. image:: images/partition_routed_36ed03c.jpg
   :width: 300
   :alt: The partition of 36ed03c after antenna repair

The antenna check found the same 260 nets as the run before. Three rounds of
diodes, each followed by the router on the nets that they joined, left one::

  round 1 on 260 nets   markers 9077 1334 1017 215 96 55 ... 0
  round 2 on 6 nets     markers ... 139 21 11 ... 0
  round 3 on 2 nets
  router violations   0
  antenna nets        1
  run time s          4009

The net left is the scan input of ``obs_registered[1]`` (SCD), with a Metal2
wire at a ratio of 314 against 200. The first run of this stage, with the
same result, stopped with an error, and make deleted ``routed.odb``
(``.DELETE_ON_ERROR``), which cost the 3,823 s of that run. 36b8831 makes the
antenna and ECO stages write their database and warn, since sign-off's
routing and antenna items count what is left again.

Extracted timing
----------------

The ECO stage times each level on the extraction of ``flow/extract.tcl``,
slow and fast corners, before it repairs anything. Against the estimates of
the same databases at global route:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow, global route (estimated)
     - Setup, slow, extracted
     - Hold, slow / fast, extracted
   * - partition
     - +0.374 ns
     - -1.846 ns, TNS -191.9 ns
     - +0.179 / -0.041 ns
   * - top, early views
     - +0.247 ns
     - -0.917 ns, TNS -138.5 ns
     - +0.199 / -0.003 ns

The partition's worst path stays inside lane 2. Its first and last nets each
carry 0.185 pF: ``taps[46]`` drives it from its flop at a slew of 1.17 ns,
and a ``nand2_1`` drives ``branch_q[3]/D`` at 1.73 ns, so the two nets alone
cost about 1.7 ns more than the global-route estimate allowed::

  2  0.185  1.172  1.099  4.065 ^ g_lane[2].u_lane/taps[46]$_DFFE_PP_/Q
  2  0.185  1.727  1.324 10.841 v g_lane[2].u_lane/_22093_/Y (sg13g2_nand2_1)
                                -1.846   slack (VIOLATED)

The top's worst path runs from the sample queue to ``u_history.bank_enable[0]``
and is launched 0.54 ns after its capture flop is clocked (5.078 against
4.542 ns), which is the old tree's skew of 1.28 ns at work. The reworked top
tree is meant to remove that.

The difference of 2.2 ns at the partition is far more than the setup margins
that the flow now carries at placement and global route. The margin table
(``make margin-table``) has not run, because it needs each level's final
database. Until then the partition's global-route figure cannot be taken as
a forecast.

ECO runs
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Repairs
     - Setup after repair (estimated for new nets)
     - Route
   * - top
     - 5 fanout buffers, 27 hold buffers, 163 upsized cells, 46 pin swaps;
       419 nets rerouted
     - -0.148 ns
     - 0 markers after 35 passes, 2 antenna nets, 10,335 s
   * - partition
     - 2 slew buffers, 110 hold buffers, 514 upsized cells, 249 pin swaps;
       1,603 nets rerouted
     - -0.302 ns
     - 96,908, 51,624, 47,650 and 34,973 markers after the first four
       passes; still running when this record was written

The top's markers after each pass::

  8269 2431 2144 1630 1351 1164 1119 1070 1058 790 383 251 196 134 74 42
  42 42 33 33 33 17 17 17 17 17 17 7 7 7 7 7 5 5 0

The top's ECO database was lost as well: the stage stopped on its two
antenna nets before 36b8831, and make deleted ``eco.odb``. The repair counts
use the extracted parasitics only on nets that the repair left alone. New
nets are timed on the resizer's wire load (EST-0027), so the slack after
repair is an estimate.

The partition's ECO route starts from far more markers than the top's for 4
times the rerouted nets. The 514 upsized cells are legalized among locked
neighbours and move up to tens of microns into routed areas, so their
neighbours' wires must be ripped up as well. An ECO that repairs 2 ns of
setup this way costs nearly a full detailed route. The setup miss is better
mended ahead of routing, where the slow nets can still be buffered.

Experiments on the reworked trees
---------------------------------

Two experiments ran beside these stages on copies, and neither is in the flow
yet:

* Hold at the partition's global route (tree of 98b90cb): calling
  ``repair_timing -hold`` again while it still adds cells and hold still
  misses, at both the clock-tree and global-route stages, took fast hold
  from -0.071 ns (TNS -1.286 ns) to -0.026 ns (TNS -0.041 ns), with slow
  setup unchanged at +0.103 ns.
* A register slice on each partition's decided-word link, for the path from
  ``u_partition_0`` to the merge at the east end. With the change in
  ``rtl/top/mlsd_merge.sv`` of a separate worktree (35 lines added), the top
  bench (``signoff run --only lock,design,bench``) passed its 11 runs at
  17.502 Msym/s. Its timing, coverage and mutants were not run, and the
  change was not brought into main, whose RTL stays frozen at 07b517b.

Not run
-------

The partition's ECO route to its end, finish, views and GDS at either level,
the top's ECO again, ``signoff run`` on either level, the clock report on
routed databases, flat timing, the margin and correlation tables, IR drop,
DRC and LVS.
