Partition congestion and the first detailed route
=================================================

The partition of 0d113b7 overflowed in global routing by 1,804 at best, so it
could not be detail-routed. This record finds where the overflow stood, follows
four placements of the frozen RTL (07b517b) to global route, and gives the first
detailed route of the one that routed globally. Every run used make THREADS=5
on the same synthesized netlist (65,728 cells), at the slow corner with the
fitted wire values.

Where the overflow stood
------------------------

The congestion report of 0d113b7 put almost all of its overflow (4,974 of
5,528 in the run with 0.1 adjustments on Metal2 and Metal3) in vertical
gcells between y 100 and 500 um, that is beside and below the covariance and
decision memories. The instance names showed why: the placer had spread the
lanes over the whole partition, into the south band and into the rows beside
the two lower macros. No vertical wire crosses those macros, so every lane net
with cells on both sides ran through the two side channels of about 270 um.
At y 350 um, 1,785 nets crossed, 769 of them inside lanes 1 to 3.

Placements tried
----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed WNS
     - Overflow
     - Wire length
   * - grt-1
     - 0d113b7 (reference)
     - -0.056 ns
     - 1,804
     - 13.5 m
   * - E1
     - rows beside the lower SRAM stack held free during global placement,
       south band 150 to 70 um
     - -0.105 ns
     - 3,340
     - 13.8 m
   * - E2
     - E1 with each lane fenced in a quarter of the lane band
     - the placer stopped
     - 
     - 
   * - E3 (d947e0e)
     - E1 with Metal4 tracks at 0.42 um, clock pin at the middle of the south
       edge, no dummy loads in the tree
     - -0.601 ns
     - 0
     - 11.7 m
   * - E4
     - E3 with the lanes fenced in four bands across the partition
     - -7.532 ns
     - 23,745
     - 15.4 m

E1 moved the overflow out of the south. It then stood in a band from y 1,200
to 1,600 um across the whole width, 3,339 of it vertical, where the lanes'
own nets cross the middle of the partition. E2 stopped in the placer both
with and without timing-driven placement::

  [CRITICAL RSZ-2008] buffering pin g_lane\[3\].u_lane/tap_exchange\[6\]$_DFF_PN0_/Q: wire step options empty
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The placer counted the held rows as fixed area inside every fence, so it
raised each fence's density to 0.73. E4 pulled each lane into a band 417 um
high, which stretched compare-select over all four (7.5 ns late) and made the
wiring longer. E3 routes globally with no overflow after 30 extra iterations::

  Metal2          622631        466453           74.92%             0 /  0 /  0
  Metal3          836243        414503           49.57%             0 /  0 /  0
  Metal4          843851        498424           59.07%             0 /  0 /  0
  Metal5          972819        180878           18.59%             0 /  0 /  0
  Total          3275544       1560258           47.63%             0 /  0 /  0

Metal4 reaches no cell pin, so its tracks can take the layer's own pitch. The
top places its partitions with ``place_macro -exact`` since then, because the
snap to the finer Metal4 tracks moved partition 3 by 0.36 um, out of the core
and off the straps' pitch.

E3 at each stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Hold slow / fast (ns)
   * - placed
     - -0.601 / -4.03
     - 
   * - clock tree
     - -1.090 / -14.49
     - +0.006 / -0.092
   * - global route, after hold repair
     - -0.344 / -1.26
     - +0.014 / -0.134

The remaining hold misses are scan paths between lanes 2 and 3, whose gated
trees differ by 0.67 ns at the fast corner. Hold repair stopped with RSZ-0064
after two buffers.

Clock tree of E3, from scripts/clock_report.tcl with estimated wires::

  FAIL insertion to every register and SRAM           2.947 ns  limit 2.700
  ok   skew over every sink                           0.690 ns  limit 0.700

Insertion fell from 3.167 ns and skew from 0.719 ns. The tree now has no
dummy loads (1,658 ``sg13g2_buf_16``). Every SRAM clock pin is 0.05 to 0.24 ns
ahead of its output registers. The clock enters the partition through 0.73 ns
of wire and port driver before the tree's root, and each tree below a clock
gate is ten levels of two-way branches.

Detailed route
--------------

E3's global-route database went to detailed routing on 10 threads. It did not
converge, and it was stopped after its second pass::

  Start 0th optimization iteration.  Number of violations = 239127.  elapsed 00:28:58
  Start 1st optimization iteration.  Number of violations = 221813.  elapsed 00:27:14

  Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
  Metal Spacing        2      0  42235      0   2559      0   5962      0    248
  Short                0      0 113586     11  22593      6  28885      2   5702

Metal2 holds 70% of the markers. The global route left it 75% full with only
0.1 held back, and the pin access of 97,000 cells needs much of it. The next
runs hold more of Metal2 back in global routing so that the wires move to
Metal4, judged at global route before any detailed route.

.. image:: images/partition_placed_d947e0e.jpg

Holding back more of Metal2 in global routing of the same clock-tree
database made the route overflow: 8,055 with 0.3 on Metal2 (14.5 m of wire)
and 26,151 with 0.4 on Metal2 and 0.2 on Metal3 (15.3 m), most of it on
Metal4. The wires do not fit with less Metal2, so the next attempt has to cut
the wiring itself or route signals on Metal1 as well.

Top on the new early views
--------------------------

The top was placed again on the early views of E3 (1a599f2). Each dispatch
queue is now held in the rows under its partition's observation pins. Packed
tight, the queue beside the history memories overflowed the top's global
route by 10,068 (x 0 to 1,000 um). With its registers one width apart the top
routes with no overflow, and setup at global route reads +0.311 ns (-0.258 ns
at 0d113b7), hold +0.103 / +0.050 ns, all estimated on early views. Its clock
tree, from scripts/clock_report.tcl with estimated wires::

  clock_report: 3650 sinks of clk, from 4.412 to 5.453 ns after the clock pin
  FAIL clock pin u_partition_0/clk                    2.607 ns  limit 2.400
  ok   insertion through u_partition_0/clk            4.987 ns  limit 5.100
  ok   clock pin u_partition_3/clk                    2.395 ns  limit 2.400
  FAIL skew over every sink                           1.361 ns  limit 0.700

The top's own registers are the latest sinks (5.453 ns against 5.1). Before,
they stood at 6.43 ns behind 45 delay buffers, and the partition pins at 2.61
to 3.11 ns.

Not run
-------

No detailed route ended, so the partition has no routed database, GDS,
extraction or final views yet.
