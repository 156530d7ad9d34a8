Partition vertical wiring and the detailed route
================================================

The partition of d947e0e routed globally without overflow, but its detailed
route stood at 221,813 markers after two passes, most of them Metal2 shorts
(runs/2026-12-23-partition-congestion.rst). This record finds why the
vertical layers run out, gives the two flow changes that followed (a66b3b4
and 50c82e0), and lists the placements and routes that were tried and
dropped. Every partition run used the synthesized netlist of 07b517b
(65,728 cells) and the slow corner with the fitted wire values.

Supply stacks on the vertical tracks
------------------------------------

Each rail met each TopMetal1 strap of its net through a via stack as wide as
the strap. The floorplan of d947e0e held 14,402 of them::

  via1_2_4000_440_1_10_410_410 14402
  via4_5_4000_440_1_10_410_410 14402

A stack of ten cuts is 4 um wide on Metal2 and Metal4, and one stands on
every second rail under each strap, so no vertical wire passes it. With two
straps in every 48 um, 18% of the Metal2 and Metal4 tracks were gone. Each
crossing carries a few microamperes, so a66b3b4 joins rails and straps with
stacks two cuts wide (``-max_columns 2``). Global routing then sees 14% more
vertical resources::

  Metal2     Vertical       734415  ->  835423
  Metal4     Vertical       843851  ->  960766

.. list-table:: The partition before and after the narrow stacks (5 threads)
   :header-rows: 1

   * - Figure
     - d947e0e (E3)
     - a66b3b4 (E5)
   * - placed setup WNS / TNS
     - -0.601 / -4.03 ns
     - -0.497 / -11.15 ns
   * - clock tree setup WNS, hold slow / fast
     - -1.090 ns, +0.006 / -0.092 ns
     - -0.404 ns, +0.226 / -0.045 ns
   * - global route overflow, extra passes
     - 0 after 30
     - 0 after none
   * - global route wire
     - 11.74 m
     - 10.29 m
   * - Metal2 / Metal4 demand
     - 466,453 / 498,424
     - 516,204 / 439,712
   * - setup and hold after global route
     - -0.344 ns, +0.014 / -0.134 ns
     - +0.535 ns, +0.161 / +0.046 ns
   * - first detailed-route pass (10 threads)
     - 239,127 markers
     - 146,849 markers

The first pass of E5 still left 90,925 Metal2 shorts and 31,674 Metal2
spacing markers, with 3.2 m of wire on Metal2 and 0.35 m on Metal5. It was
stopped after that pass.

Where the vertical wiring comes from
------------------------------------

On the placed database of E5 the nets' bounding boxes add up to 5.88 m
upright and 2.12 m across. Nets of 200 to 500 um carry most of it::

  hpwl>= 200   15847 nets  x   899317  y  3575869

Most of those nets are the chains of repair buffers inside the lanes, which
stand for connections between gates that are logically next to each other
but placed 300 to 700 um apart. Each lane is spread over 950 x 1,450 um in
streaks that run north and south (runs/images/partition_lanes_a66b3b4.jpg,
lanes 0 to 3 red, green, blue and yellow, other logic grey). The vertical
layers (Metal2 and Metal4) therefore carry twice what the horizontal ones do,
while Metal5 stays almost empty.

.. image:: images/partition_lanes_a66b3b4.jpg

The global placer shows the same bias without the flow around it: on the
floorplan alone, with no SRAM registers held and no pins, it gives a
vertical to horizontal ratio of 2.21 at its own 256 x 256 bins (4.9 x 9.0 um),
1.91 at 128 and 1.66 at 512, where the wire length doubles.

Global-route reserve
--------------------

With the vertical layers this full, the reserve on Metal2 decides how much
the global route leaves to Metal4. Each run below started from the clock-tree
database of E5.

.. list-table::
   :header-rows: 1

   * - Metal2 / Metal3 / Metal4 reserve
     - Overflow
     - Metal2 / Metal4 demand
     - First detailed-route pass
   * - 0.1 / 0.1 / 0 (E5)
     - 0
     - 516,204 / 439,712
     - 146,849
   * - 0.3 / 0.15 / 0 (50c82e0)
     - 0
     - 431,045 / 523,766
     - 114,368 (90,291 after the second pass, 46,758 of them Metal2 shorts)
   * - 0.5 / 0.2 / 0
     - 2,047 (1,398 on Metal4)
     - 311,551 / 637,524
     - 
   * - 0.6 / 0.3 / 0.05
     - 35,749 (28,775 on Metal4)
     - 267,604 / 679,708
     - 

50c82e0 takes 0.3 and 0.15. Its global route reads setup +0.414 ns and hold
+0.137 / +0.007 ns.

Signals on Metal1 as well (0.5 held back there, the rest as in 50c82e0) gave
Metal1 27,023 of demand and left Metal2 at 430,706, because Metal1 runs
across and the shortage is upright. That route was not taken further.

Placements tried and dropped
----------------------------

Each lane fenced in a quadrant of the lane band, with the shared units in a
cross 120 um wide between them, stopped the placer twice, once with timing
on and once without::

  [CRITICAL RSZ-2008] buffering pin g_lane\[1\].u_lane/tap_exchange\[8\]$_DFF_PN0_/Q: wire step options empty
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

Seeding each lane into its quadrant from the placer's first quadratic pass
and placing on from there ended with the lanes in four bands across the
full width. The vertical wiring rose from 5.47 to 6.27 m, placed setup fell
to -1.065 ns with 103,449 cells, and the global route was overflowing when
it was stopped.

Clock tree
----------

scripts/clock_report.tcl on the clock tree of E5 (estimated wires) reads an
insertion of 3.158 ns against 2.7 and skew of 0.846 ns against 0.7. Each
lane's gated tree spans the whole partition, like the lane, and the latest
register hangs on a leaf about 1,000 um from its driver (0.383 ns of wire and
a slew of 0.80 ns at the leaf's input). That leaf and one register of lane 1
stand in the south band, at y 36 to 51 um, 635 um south of the branch that
drives them. The estimate gives that one net the signal wire values, since
its delay did not move when the clock wire resistance was cut tenfold while
every other net on the path did, so the routed and extracted figure will
differ.

Top level
---------

The top's detailed route of 1a599f2 (on the early views of d947e0e, 8
threads), still running when runs/2026-12-23-partition-congestion.rst was
written, ended with no markers and no antenna nets after 5,682 s (44,116,
22,026 and 3,474 markers after its first, second and fourth passes).

On the early views of a66b3b4 the top placed, built its tree and routed
globally in 9 minutes (4 threads), with no overflow, setup +0.375 ns and hold
+0.113 / +0.051 ns. scripts/clock_report.tcl on that global route (estimated
wires) reads the top's registers at 4.604 to 5.624 ns (limit 5.1), the
partition clock pins at 2.388 to 2.597 ns (2.4), 4.970 to 5.180 ns through
the partitions, and skew of 1.503 ns (0.7). Every SRAM's clock is 0.09 to
0.13 ns ahead of its output registers. Its detailed route (4 threads, beside
the partition's routes) ended with no markers and no antenna nets after
11,699 s. The 37 antenna nets of the first route took one round of diodes,
after which the router needed 17 more passes to clear the markers around
them (3,029 after the first, 119 for several passes).

.. image:: images/top_routed_a66b3b4.jpg

Open
----

The detailed route of 50c82e0's global route (10 threads) was still running
when this record was written, at 6,328 markers after its eighth pass
(114,368, 90,291, 89,342, 31,602, 18,907, 11,272, 8,200 and 6,328, from 28
minutes a pass down to 10), so the partition has no routed database yet.
The log of that route is not kept in the repository. A second route with one site of padding on each side of
every cell (placed -0.564 ns, global route with no overflow, setup
+0.314 ns) was stopped before its first pass ended, to give the first one
the cores. The partition's clock tree, and the lanes' long north-south
connections that fill the vertical layers, are the next work.
