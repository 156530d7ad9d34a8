Wire values before routing, and whole sign-off runs on routed levels
====================================================================

The routes of 36ed03c had read setup -1.846 ns in the partition once
extracted, against +0.374 ns estimated at global route
(runs/2026-12-24-antennas-and-extracted-timing.rst). This run found the
cause, changed the wire values that every stage before routing uses, and
took both routed levels of 36ed03c through finish, views, GDS and a whole
``signoff run`` without the ECO, with the project's own checks on the same
databases.

Cause of the lost setup
-----------------------

Global route timed its wires with ``estimate_parasitics -global_routing``,
which reads each layer's resistance and capacitance from the database. The
flow never loaded its fitted per-layer values, so the database kept the
technology LEF's, about 0.09 fF/um on Metal2 to Metal5 against 0.20 to
0.27 fF/um extracted. The same global-route database of 36ed03c, timed
again with the per-layer values fitted to the partition's routes, reads
almost what extraction gives:

.. list-table::
   :header-rows: 1

   * - Partition, global route of 36ed03c
     - Setup, slow
     - Wire C of ``lane_taps[238]``
   * - technology LEF values (the flow as it was)
     - +0.374 ns
     - 0.072 pF
   * - per-layer values fitted to the routes
     - -1.47 ns, TNS -440.5 ns
     - 0.166 pF
   * - extracted routes (ECO stage, nominal C)
     - -1.846 ns, TNS -191.9 ns
     - 0.180 pF (0.201 pF at the slow corner's 1.12)
   * - ``signoff run``, slow corner
     - -2.169 ns, TNS -290.7 ns
     -

``lane_taps[238]`` is the net of the worst path's first stage
(``g_lane[2].u_lane/taps[46]``). Its two loads are 340 um apart, and global
route takes it about 870 um, round the congestion in the lane band.

The placement and clock-tree estimates had a smaller error of the same
kind. They take one value per um of Steiner length (1.86e-4 pF), fitted on a
routed lane alone. Over every routed net, the extraction at the slow corner
gives 1.46 times that estimate in the partition and 1.36 times at the top.
The ratio grows with length: 1.20 for nets under 27 um and 1.65 for nets of
270 to 540 um in the partition. Each level's own routes are denser and
longer than the test block's.

A third error sat in the flow's own extracted timing. ``flow/extract.tcl``
and ``flow/finish.tcl`` wrote one nominal SPEF and read it at both corners,
where sign-off scales capacitance by 1.12 at the slow corner and 0.88 at
the fast one. The ECO stage therefore read -1.846 ns where sign-off reads
-2.169 ns.

Fixes
-----

* ``flow/wire_rc_mlsd_partition.tcl`` and ``flow/wire_rc_mlsd.tcl`` hold
  each level's per-layer values, fitted by ``make refit-wire-rc`` on that
  level's extracted routes. The global-route and ECO stages load them. One
  set for both levels missed 10% on Metal2, Metal4 and Metal5, because the
  partition's lane band loads Metal4 and the top's long runs load Metal5.
* ``wire_capacitance_factor`` in ``flow/settings.tcl`` scales the Steiner
  estimate by 1.46 in the partition and 1.36 at the top, in every stage
  before global route.
* ``write_corner_spefs`` writes each extraction nominal and for each corner
  with sign-off's scale, and the ECO, finish, views and clock report read
  the corner's file.
* ``scripts/correlate_rc.tcl`` also compares the Steiner estimate with the
  extraction, summed over every routed net, and ``make correlate-rc`` fails
  beyond 10%.
* Hold repair at global route runs again, up to three rounds, while it adds
  cells and misses its margin, and a net that antenna diodes take over the
  fanout limit is split. At the clock-tree stage, an SRAM clock buffer that
  lands after the SRAM's output registers is taken back and an earlier net
  is tried, since with the new factor the decision memory's buffer landed
  0.029 ns late and stopped the stage.

Correlation on the routes of 36ed03c (``make correlate-rc``, slow corner,
nets over 100 um), before and after the refit. The values after the refit
were fitted on these same routes, so they agree by construction; the check
means something again only on routes made with them.

.. list-table::
   :header-rows: 1

   * - Level, layer
     - C extracted, fF/um
     - Error of the lane's values
     - Error after the refit
   * - partition Metal2
     - 0.219
     - -12.3%
     - 0.0%
   * - partition Metal3
     - 0.242
     - -5.5%
     - 0.0%
   * - partition Metal4
     - 0.268
     - -28.3%
     - 0.0%
   * - partition Metal5
     - 0.200
     - -8.4%
     - 0.0%
   * - top Metal2
     - 0.193
     - -0.4%
     - 0.0%
   * - top Metal3
     - 0.258
     - -11.3%
     - 0.0%
   * - top Metal4
     - 0.213
     - -9.5%
     - 0.0%
   * - top Metal5
     - 0.248
     - -26.1%
     - 0.0%
   * - partition, Steiner estimate
     - 2282.3 pF in all
     - -31.5%
     - +0.2%
   * - top, Steiner estimate
     - 802.5 pF in all
     - -26.5%
     - -0.1%

The top's fit first chose Metal3 and Metal5 alone for its Steiner layers,
both horizontal, and the estimate refused them (EST-0017, no vertical
layer). ``scripts/fit_wire_rc.py`` now adds the busiest layer of a missing
direction.

Whole sign-off on the routes of 36ed03c
---------------------------------------

Both levels went from their antenna-stage databases (``routed.odb``,
runs/2026-12-24-antennas-and-extracted-timing.rst) through finish, views and
GDS with ``make FINAL_FROM=routed``, which builds the final database without
the ECO, since the partition's ECO route had not converged (20,391 markers
after six passes). These are the clock trees of 36ed03c, and the top was
routed on the partition's early views. Each level then had a whole
``signoff run`` (4 and 3 jobs).

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - routing, grid, parasitics, power
     - pass
     - pass
   * - drc
     - pass
     - not ended: KLayout was killed (signal 9) on one deck after 9,919 s,
       with three place-and-route runs beside it
   * - rtl
     - pass
     - 4 of 3,829 registers' next states differ from the RTL
       (``product[24]`` of the four matched-filter multipliers), every
       output equal; not yet examined
   * - lvs
     - pass
     - open: the partition's own run is not a pass
   * - ir
     - pass, 0.165% (1.98 mV) at 134.0 mW
     - pass, 0.207% (2.49 mV) at 60.5 mW
   * - antenna
     - 1 net (net29231, Metal2, 314 against 200)
     - pass
   * - slack
     - setup -2.169 ns, 741 of 14,532 endpoints, TNS -290.7 ns; hold met
     - setup -1.177 ns, 1,088 of 8,221 endpoints
   * - electrical
     - decision memory address slew up to 1.19 ns against 0.595; 6 drivers
       over 300 fF
     - clock gate enable slew 2.736 ns against 2.507
   * - clocks
     - clock slew 201.6 ps against 150 at the typical corner on 9 pins
     - pass
   * - macros
     - pass
     - the partition's LEF: the top was made on its early views, whose
       obstructions differ from the final views
   * - size, mutants
     - 65,821 cells against 54,000; mutants 65% against 70%
     - pass

Every other item passed at both levels (gatesim, equivalence, crossings,
coverage and mutants among them), and the verdicts are SIGNOFF FAIL.
The rows of signoff/pending that no longer fail were removed, and the rest
carry these figures.

The project's own checks ran on the same final databases:

* ``make clock-report``: the partition meets every limit when routed
  (insertion 2.641 ns against 2.7, skew 0.511 ns against 0.7, every SRAM
  clock pin 0.134 to 0.328 ns ahead of its output registers). The top of
  36ed03c does not (5.256 ns at its registers against 5.1, u_partition_0 and
  u_partition_2 pins at 2.460 and 2.515 ns against 2.4, flat skew 1.061 ns).
* ``make flat-timing``: setup -2.383 ns (func, slow) and hold -0.046 ns
  (fast) across the hierarchy.
* ``make margin-table``, with the flow's new estimates on the old stage
  databases: the largest loss of any endpoint from a stage to the extracted
  layout is 3.965 ns from placement (a clock gate's enable, timed there with
  ideal clocks), 1.778 ns from the clock tree and 0.985 ns from global route
  in the partition, and 5.046, 1.044 and 0.295 ns at the top. Two partition
  endpoints met at global route and failed once extracted.

The flow with the new values
----------------------------

The partition of 36ed03c's placement, with the frozen RTL, went through the
flow of 911cdcb from global placement (5 threads, in a build folder of its
own). The Steiner factor made the estimates honest and the design larger:

.. list-table::
   :header-rows: 1

   * - Partition, slow corner
     - Setup
     - Hold slow / fast
     - Cells
   * - placed, 36ed03c flow
     - -0.990 ns
     -
     -
   * - placed, factor 1.46
     - -1.312 ns, TNS -319.4 ns
     - +0.30 ns
     - 107,388
   * - clock tree
     - -1.139 ns, TNS -294.4 ns
     - +0.064 / +0.040 ns
     - 108,968
   * - global route, fitted values, before hold repair
     - -2.286 ns, TNS -594.8 ns
     - -0.885 / -0.729 ns
     -

The clock tree of 98b90cb drifts at global route: the fast-corner hold
misses come from lane-to-lane skew of about 1 ns (lane 2 at 1.164 ns, lane
3 at 2.191 ns on a scan path between them). Two remedies were tried on the
same clock-tree database. Clock nets kept on Metal4 and Metal5 at double
width and spacing read hold -0.214 ns and setup -1.905 ns, but the hold
repair's incremental route then stopped (``[ERROR GRT-0183] Net
clknet_5_26_0_g_lane_gate[2].u_gate.gated_clk: heap underflow during 3D
maze routing``). Taking the rules off before the repair rerouted the clock,
and the first hold round ended at -0.740 ns with 664 cells. b7033bd returns
to the tree without rules. Two earlier attempts at repair on global-route
parasitics, repair_design and the hold repair at -0.729 ns, reran the global
router for each repaired net (``FastRouteCore::getOverflow3D`` in every
stack sample) and were stopped after 25 and 13 minutes. Setup is therefore
repaired no later than the clock tree.

RTL change in the lanes
-----------------------

The clock-tree report shows why the partition misses by 1.1 ns. The worst
endpoints are ``gain[*]`` (297 of them), ``branch_i[*]`` and
``branch_q[*]``, and ``divisor_q[*]``. Each ends in a 19-bit sum whose
saturation select comes from its last carry and fans out to 32 or more
register bits: in the worst path a ``nor2_2`` drives a four-level tree of
``buf_16`` (1.2 ns). The change in ``rtl/partition/mlsd_partition_lane.sv``
registers each sum as its sign and low 16 bits with an overflow flag in two
copies, and applies the limit where the register is read. No value and no
cycle changes: the schedule stays at 27 cycles to the updated taps and the
model is untouched. It adds 48 flops a lane.

Checks on the change: ``signoff run --only lock,design,bench,coverage,mutants``
on the partition passes the bench (11 runs, 17.502 Msym/s) and coverage;
mutants read 65% (13 of 20) against 70%, as before, on a draw that moved
with the change. One survivor (91, ``innovation_second`` stuck at 1 on the
flag of the second branch) is in the new logic. It cannot be seen: the flag
is read only in slot cycles 2 and 7, and every input of the innovation holds
from cycle 1 to cycle 7, so a flag reloaded in every cycle equals the one
loaded in cycle 1 at both reads. A shadow flag in a scratch copy, compared at
every read over the 11 bench runs, found 0 differences in 278,568 reads (51,655
cycles where it differed from the real flag). Sign-off's own proof of the
mutant ran out of time, and no proof of ours was run.
``tests/xcheck/run.sh partition`` passes on its netlist. The partition's
unit benches passed at 1, 2 and 3 multipliers. Equivalence, gate-level
simulation and the formal proof were not run on it.

With the flow of 911cdcb and b7033bd, same floorplan, 5 threads:

.. list-table::
   :header-rows: 1

   * - Partition, slow corner
     - Frozen RTL
     - Lane change
   * - placed
     - -1.312 ns, TNS -319.4 ns, 107,388 cells
     - -0.456 ns, TNS -18.6 ns, 101,386 cells
   * - clock tree
     - -1.139 ns, TNS -294.4 ns
     - -0.579 ns, TNS -30.4 ns, 103,059 cells
   * - global route, fitted values
     - -2.286 ns (before hold repair)
     - -0.379 ns before and -0.476 ns after hold repair
   * - hold at global route, slow / fast
     - -0.885 / -0.729 ns before repair
     - +0.196 / +0.050 ns after two rounds (45 cells)

On the lane change's global-route database the technology LEF's values
would read +0.554 ns, and the fitted ones read -0.476 ns. The remaining
worst endpoints are ``covariance_result[*]`` and ``gain_sum[*]``.

.. image:: images/partition_placed_lane_limits.jpg
   :width: 300
   :alt: The partition with the lane change, placed

Top-level RTL changes not taken
-------------------------------

Two top-level changes were tried in a copy: a register stage on each
partition's decided-word offer at the merge, with its registers held over
the output buffer at global placement, and a local copy of the 64 channel
enables in the sample input, since the top's placement had read -1.111 ns
from ``u_sample_input.pin_data[25]`` through the enable multiplexer, about
2 mm away, to the sample queue. Both passed the top bench (11 runs, 17.502
Msym/s), coverage and mutants (control 90%), and a new bench check in the
backpressure run caught the one surviving merge mutant. At placement the top
then read -2.035 ns with 39,530 cells (73.3% of the rows) against -1.423 ns
and 32,103 cells with the frozen RTL on the same flow, and -9.486 ns
without the held merge registers. They are not in main.

Not run
-------

The ECO on either level, any detailed route on the new values, the lane
change beyond global route, the top beyond placement on the new values (its
global route on the frozen RTL overflowed by 65), equivalence and
gate-level simulation of the lane change, ``make signoff`` as one target,
and the top's DRC to its end.
