Schedule registers, tie cells and the partition's rebuild
=========================================================

This run rebuilt the partition from a new synthesis, with three changes
found from the last sign-off runs (runs/2026-12-25-top-route-and-rtl-match.rst),
ran DRC on the top that was left over from that session, and tried the top
on the new netlist.

RTL match of the partition
--------------------------

The schedule registered every strobe from a decode of the next cycle, and
several strobes came from the same cycle. Synthesis kept one flop for each
such group under one of the names, so sign-off's register-by-name proof
compared 685 registers against free values. de19f0f registers the cycle
once, one flop for each of the 64 phases, and decodes every strobe from
those flops. No two registers are then equal, and the strobes arrive in the
same cycles as before.

.. list-table::
   :header-rows: 1

   * - Check, RTL of de19f0f
     - Result
   * - bench, both levels, and coverage
     - pass
   * - mutants, partition draw and top draw
     - pass
   * - ``rtl`` alone, on the placed partition of this RTL
     - 0 registers differ (685 of 7,485 before), in 109 s (2,118 s before)

The item passes with a note: 4 of 23,311 compare points,
``divisor_floor[15]`` of each lane, rest on 20,000 random cycles instead
of a proof. The four lanes' ``divisor_floor`` registers take the same
value under the same enable, and synthesis shares them.

Tie cells at the SRAM pins
--------------------------

The top's ``tie_net_731`` tied seven pins of the output buffer SRAM to one
tie cell, and extraction left ``B_DIN[20]`` on a piece of its own although
LVS passes. The routed wire of that pin is a Metal2 jog from the pin that
ends on the middle of another pin's wire, at a point where a Via2 and a
second jog also land::

    PATH Metal2  (4961040 148180) -> (4961040 148680)     B_DIN[20]
    PATH Metal2  (4959520 148680) -> (4961040 148680)     jog, ends mid-wire
    PATH Metal2  (4959520 148180) -> (4959520 149520)     another pin's wire

6e6ebb3 gives each tied SRAM pin a tie cell of its own, and keeps groups
of up to eight for standard cells. The partition has 3,414 tie cells
(2,823 before), and the top 1,146 (742). The top has not been routed with
this change.

Setup repair at global route
----------------------------

On the new partition, the flow's three setup rounds at global route made
timing worse. The repair strung up to 54 rebuffer cells in series on
survivor-exchange paths (``covariance`` of one lane into the next), read
-0.195 ns on its own estimate, and the rerouted estimate then read
-2.490 ns. Removing such chains by name failed on escaped names. With
buffering left out of these rounds, sizing, pin swaps and cloning reached:

.. list-table::
   :header-rows: 1

   * - Setup round at global route
     - With buffering
     - Without buffering (13d7411)
   * - before repair
     - -0.821 ns
     - -0.821 ns
   * - round 1
     - -2.490 ns
     - -0.633 ns
   * - round 2
     - -2.639 ns
     - -0.286 ns
   * - round 3
     - -2.283 ns
     - -0.239 ns

The top keeps buffering in these rounds, which its long strip wires need.

Partition route
---------------

The partition was synthesized from de19f0f (65,530 cells) and taken
through the flow of 13d7411 at 5 threads, with the detailed route at 10.
Placement ended at -0.132 ns (the lane change: -0.090 ns), the clock tree
at -0.408 ns (-0.389 ns), and global route with no overflow at -0.239 ns
after the setup rounds and +0.050 ns of hold. The stage's report after
the antenna diodes and fill reads -0.282 ns of setup and +0.029 ns of hold
at the fast corner.

.. image:: images/partition_placed_schedule.jpg
   :width: 300
   :alt: The rebuilt partition after placement, tap memory at the north, covariance and decision memories at the south

The detailed route converged much more slowly than the lane change's,
which had ended with no markers in 5,550 s:

.. list-table::
   :header-rows: 1

   * - Router pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - lane change (93670a6 flow)
     - 84,069
     - 57,097
     - 53,978
     - 7,441
     - 1,855
     - 631
     - 218
     - 80
     - 39
     - 39
     - 6
   * - de19f0f, 13d7411 flow
     - 107,441
     - 82,890
     - 80,232
     - 31,177
     - 20,911
     - 16,211
     - 13,618
     - 11,918
     - 9,881
     - 7,866
     - 4,592

Each pass took 15 to 35 minutes. With the tie cells grouped as before
6e6ebb3 (2,874 tie cells instead of 3,414), the first pass ended at
106,902 markers against 107,441, so the tie cells are not the cause.

The route was still running when this record was written, and the session
ended before it could finish, so the partition has no new final database,
views or sign-off run. What makes this netlist harder to route is not yet
known. Its cells carry as many pins in each 10 um square as before (median
12, 99th percentile 29, most 42 against 40), but global placement ended
with 4.9% more wire (7.15 m of half-perimeter against 6.82 m), global
route gave 5.8% more (10.11 m against 9.56 m) and more than twice the
Metal5 use (6.90% against 3.03%), where the router must pass between the
grid's straps. The placement differs from the lane change's only by the
netlist and the tie cells, since the placer times on the Steiner estimate,
which the refitted layer values of 87fa0f8 do not change; the repair
without buffering and those layer values act from global route on.

Top: DRC and a stricter antenna deck
------------------------------------

DRC of the top's final database on the final views (the database of the
4f9c2dc ECO) ran alone: 862 KLayout rules, 0 markers, in 1,736 s. The
partitions and the kit's SRAMs are black boxes in that run (the partition
passed its own DRC), and density was not checked.

The kit's antenna deck counts a gate as protected where any diffusion
joins its net, even through a higher metal. A copy of the deck that counts
only real diodes of more than 0.16 um2, made with ``sed`` from the kit's
``antenna.drc`` as the tool notes describe, ran on the same GDS in 2,127 s
and flagged five gates (two polygons each):

.. list-table::
   :header-rows: 1

   * - Gate at (um)
     - Where
     - Cumulative ratio to Metal4
   * - 313.8, 90.7
     - under history SRAM 0, inside the macro
     - 245.2 (Metal2 61.7, Metal3 182.5)
   * - 1272.5, 210.0
     - top strip, beside partition 0
     - 200.7
   * - 1082.0, 1858.0
     - inside partition 0
     - 200.5
   * - 964.6, 890.4
     - inside partition 0
     - 201.1
   * - 895.5, 1000.4
     - inside partition 0
     - 201.8

The limit is 200. Sign-off's antenna item and the kit's own deck pass on
this layout. The gate under the history SRAM is on an SRAM input whose
long Metal3 wire the router took as protected. These are listed as open.

Top on the new netlist
----------------------

The top was tried on the new partition's clock-tree views, from the new
top netlist (19,254 cells, 19,715 before) with the tie change. It placed at
-3.98 ns (the previous netlist -0.948 ns), reached -4.315 ns after the
clock tree, and global route overflowed by 29 in one column of gcells at
x 1216 to 1222 um, y 120 to 258 um. That column is the east end of the
history SRAMs, where every east-west route of the strip's west part has
only the 103 um channel above the SRAMs and Metal5 over them. 550 nets
cross that line in the new placement, 484 in the previous one.

.. list-table::
   :header-rows: 1

   * - Trial on the same clock-tree database
     - Overflow
   * - global-route reserve of 13d7411 (Metal2 0.5, Metal4 0.1)
     - 29
   * - previous reserve (Metal2 0.2, Metal4 0.05)
     - 26
   * - Metal2 0.35, Metal4 0.1
     - 25
   * - 150 congestion iterations instead of 30
     - 31
   * - tie cells grouped as before 6e6ebb3 (placed again)
     - 23

The overflow comes from the placement, not from the reserve or the ties.
The worst paths close one loop each cycle: ``sample_pop`` is decoded from
the sample queue's head (its channel selects one of 64), the history's
channel state, the channel enables of the register file and the four
dispatch queues' ``credit`` registers, and it enables 525 sample-queue and
576 history registers. The flow holds the credits with the dispatch queues
under the four partitions (x 44 to 3,870 um), so the loop spans the strip,
and the history state, which nothing holds, landed at a median x of
4,180 um (2,370 um in the previous placement). The filter's outputs feed
all four dispatch queues (1,148 endpoints each for its valid, last and
channel), which pulls it to the middle of the strip, away from the history
memories that it reads.

.. list-table::
   :header-rows: 1

   * - Top placement trial on the new netlist
     - Placed WNS
   * - flow as it stands
     - -3.98 ns
   * - filter's 502 registers held above the history memories
     - -50.9 ns
   * - strip 261 um high instead of 242 um
     - -6.05 ns
   * - sample input, channel enables, credits and history state held in bands east of the history memories, credits released from the dispatch hold
     - -2.40 ns (-12.63 ns after the clock tree, in the filter's multiplier)
   * - the same, with the coefficients or the filter's operand registers held over the history memories
     - -11.77 and -15.96 ns

Holding registers in place does not close this at the strip's
utilization. 51d1456 registers each dispatch queue's space flag from
its next credit instead of comparing the credit register, which gives the
same flag in every cycle, so the loop now starts from four flops that the
placer can put beside the history. On the same views and flow:

.. list-table::
   :header-rows: 1

   * - Top stage, new partition's clock-tree views
     - Before (19,254 cells)
     - Space flag registered (19,549 cells)
   * - placed
     - -3.98 ns
     - -3.00 ns
   * - clock tree
     - -4.315 ns
     - -3.36 ns
   * - global route
     - overflow 29, stopped
     - no overflow, -1.016 ns after three setup rounds

The worst path at global route then runs from partition 0's outputs to the
merge at the east end. The filter's broadcast into the four queues is
unchanged; registering it once more would add a cycle to every
observation and is left open.

The global-route reserve of 13d7411 was judged on the previous top's
global-route database, routed again globally: the detailed router's
markers after its first two passes fell from 42,825 and 22,691 to 38,008
and 17,626, with no overflow. Most markers were shorts and spacing on
Metal2 and Metal3 along the strip below the partitions' pins (y 100 to
200 um).

Surviving mutants
-----------------

The top's draw on 51d1456 catches 29 of 30 (96.7%) and 17 of 20 control
mutants (85%), above the limits (the same figures on de19f0f). These
survive and still need better tests:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
   * - 27
     - ``exchange_enable`` stuck at 0 in lane 3 of partition 1 (``mlsd_partition_lane.sv`` line 319)
   * - 106
     - ``divisor_enable`` inverted as the enable of ``divisor_floor`` (line 502)
   * - 110
     - ``completes`` stuck at 1 in ``sample_pop`` (``mlsd_history.sv`` line 59), so a first sample waits for queue space. This changes only the cycles in which ``sample_ready`` is low, which the interface leaves to the block (doc/interface.rst, Links), so a test would have to fix a timing that the specification does not give
   * - 112
     - ``innovation_second`` inverted (``mlsd_partition_lane.sv`` line 312)

Not run
-------

* The partition's detailed route did not finish, so its antenna stage,
  ECO, final database, views and whole sign-off run are not run on this
  netlist. The previous figures in the README come from the lane change.
* The top was not built on the new netlists beyond the trials above, and
  no sign-off item ran on a new top.
* The top's parasitics item was not run again; the tie change is not yet
  routed at the top.
* DRC ran only on the top of the previous route; the stricter antenna
  deck is a probe, not one of the project's checks.
* ``make signoff`` was not run.
