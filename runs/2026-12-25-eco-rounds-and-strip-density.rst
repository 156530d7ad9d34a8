ECO rounds in the partition and the top's strip density
=======================================================

This run closed the partition's last setup and clock-slew misses by ECO on
its routed database of 9720f58, and found why the top's strip overflowed at
global route. The build folder of the previous record survived, so the
partition restarted from its antenna-stage database (``routed.odb``) and
the top from a new synthesis of e1b47fc.

Partition: setup on lane 2's covariance path
--------------------------------------------

The worst path of the previous whole run starts at lane 2's
``covariance[62]``, a scan flop of drive 1 whose output runs 1.2 mm to the
gain logic of its own lane::

    2  124.6944  0.7899  0.8735  3.6976 ^ g_lane[2].u_lane/covariance[62]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    ...
                                        -0.1023   slack (VIOLATED)

Setup repair could not size the flop, because the cell lists bar the scan
flops from synthesis and repair, so that scan replacement alone places
them. The flow's own timing after the ECO also disagreed with its repair:
the ECO's repair read +0.042 ns after its moves, while the same database
extracted read -0.235 ns in the flow and -0.100 ns in sign-off. Resized
cells' nets are timed on the global router's estimate once the repair has
touched them, and this net detours round the lane band.

Two changes follow, both in ``flow/eco.tcl`` and the Makefile:

* The ECO's setup repair may size a scan flop up to its stronger twin
  (``sg13g2_sdfrbpq_2``, ``sg13g2_sdfrbp_2``). The first round sized
  ``covariance[62]`` up.
* A second ECO round (``eco2``) repairs on the first round's extracted
  routes, and the final database comes from it. It started at -0.052 ns,
  resized two cells, added three hold buffers and rerouted 25 nets.

Partition: clock slew
---------------------

Lane 3's ``transfer_tap[43]`` read 162 ps of clock slew at the typical
corner against 150. The tree builder had left it on a net that also drives
three leaf buffers, and it stands 680 um from that net's driver, beside the
tap memory that it stores to. 70 register clock pins in all hung on such
upper nets. Moving them to the nearest leaf net with room under the fanout
limit was not enough: the same flop then read 245 ps on its leaf net,
which was as far away. The first ECO round now moves such pins to a leaf
net and then gives every register clock pin more than 400 um (the tree's
repeater spacing) from its driver a ``sg13g2_buf_8`` beside it. It moved
70 pins, added 10 buffers for pins that found no leaf net with room, and
6 for far pins. A first version counted its own far-pin buffers as tree
buffers in the second round and moved 32 more pins onto them; those
buffers are now left out, and the second round moved nothing.

Partition results
-----------------

.. list-table::
   :header-rows: 1

   * - Final database, slow corner unless named
     - 9720f58 (previous record)
     - this run
   * - sign-off setup, func
     - -0.102 ns on 3 endpoints
     - +0.108 ns
   * - sign-off hold, slow / fast
     - +0.246 / +0.078 ns
     - +0.244 / +0.078 ns
   * - clock slew at the typical corner
     - 162.34 ps on 2 pins (limit 150)
     - 96.5 ps, no pin over
   * - flow's own extracted setup
     - not recorded
     - -0.044 ns
   * - cells, of the rows
     - 106,540, 53.4%
     - 106,559, 53.5%
   * - ECO run time at 6 and 12 threads
     - 688 s (one round, 12 threads)
     - 1,394 s and 642 s (6 threads)

The partition's verdict is SIGNOFF OPEN (whole run with ``--record``, figures in runs/signoff.csv): 27 checks pass, and only the cell count stays pending. The rows for slack, clocks and the record left signoff/pending. The LEF abstract written from the
final database is byte for byte the one that the top was placed and routed
on.

Top: strip size and wire resistance
-----------------------------------

The previous record found the top's cells growing 1.95 times from
synthesis to the clock tree against the 1.62 that its strip was sized for.
Sizing the strip for 2.0 would have changed the partition's width (the
floorplan searched the width that brings the die closest to 2:1), so the
width is now fixed at 28 strap pitches, the routed partition's, and the die
became 5367.36 x 2819.88 um (1.90:1) with a strip 298.62 um high.

On that floorplan placement read -2.431 ns, on a register file output
(``initial_tap_q[7]``) that crosses the strip into partition 0 through 16
repeaters. The Steiner estimate before global route takes a resistance of
5.07e-3 kohm/um, fitted on the partition's short nets with their vias, ten
times the mean of the layers that the top's long runs use
(``flow/wire_rc_mlsd.tcl``, 4.57e-4 kohm/um). Timed on the layers' values,
the same placement read -0.642 ns. The top's estimate now takes the
layers' mean resistance, and placement read -0.323 ns, but its global
route overflowed by 342, all of it within x = 3,200 to 3,600 um across
the full height of the strip, mostly on Metal3 and Metal5::

    Metal3          633862        420511           66.34%             3 /  0 / 101
    Metal5          629678        282399           44.85%             3 /  0 / 198
    Total          2062901        950144           46.06%             6 /  3 / 342

Counting nets whose pins lie on both sides of a vertical line showed 1,332
nets across x = 3,400 um, against 400 to 550 near the strip's ends, with
about 1,350 horizontal tracks on Metal3 and Metal5 together. The placer
aimed at the rows' own fill plus 0.03 (0.41), so it spread every unit
along the whole strip: the matched filter's cells ran from x = 519 to
5,077 um, beside SRAMs at the west end, and the sample input's from 448 to
4,980 um. Repair then buffered 8,017 nets for length and slew. The top's
placer now aims at a density of at least 0.6.

.. list-table::
   :header-rows: 1

   * - Top, e1b47fc netlist
     - placed
     - clock tree
     - global route
   * - strip for 1.62, fitted resistance, density 0.41 (previous record, on
       clock-tree views)
     - -0.068 ns, 37,807 cells
     - -0.444 ns
     - overflow 171
   * - strip for 2.0, fitted resistance, density 0.41
     - -2.431 ns, 41,333 cells
     - not run
     - not run
   * - strip for 2.0, layers' resistance, density 0.41
     - -0.323 ns, 42,470 cells
     - -0.376 ns
     - overflow 342
   * - strip for 2.0, layers' resistance, density 0.60
     - +0.026 ns, 31,796 cells
     - +0.092 ns, skew 0.569 ns
     - overflow 0, +0.040 ns, hold +0.052 ns (fast)

With the density at 0.6 the cells grow 1.58 times to placement and 1.70
to global route, and 43.7% of the strip's rows are filled after placement.
The strip is left at 2.0, so it has room to spare. Metal3 carries 39.5% of
its capacity at global route, against 66.3%.

Top: first route and the clock skew over the hierarchy
------------------------------------------------------

The top of 99cf051 (clock tree balanced on the partition's views of the
previous ECO) routed without markers in 5,266 s at 8 threads (34,067
markers after the first pass, 117 after the tenth), and its antenna stage,
two ECO rounds and finish ended at setup +0.092 ns and hold +0.052 ns in
the flow's own extracted timing. The SRAMs' tie nets, which extracted open
on the previous top, now pass sign-off's ``parasitics`` check
(``signoff run --only parasitics``), so that pending row is removed.

``make clock-report`` failed on the skew over every sink of the hierarchy::

    clock_report: 4046 sinks of clk, from 2.916 to 3.600 ns after the clock pin
    clock_report:     2.916 ns  u_merge.u_output_buffer.u_macro/A_CLK
    clock_report: partition insertion 1.827 to 2.472 ns, from its view
    FAIL skew over every sink                           0.993 ns  limit 0.700
    ok   u_merge.u_output_buffer.u_macro/A_CLK after its 22 registers  -0.397 ns  limit 0.000

The output buffer had been hung on a buffer of its own 0.40 ns ahead of its
registers, where 0.05 ns is the margin, and the partitions' registers reach
3.91 ns through their views. The partition's own spread is 0.65 ns, from
its SRAMs to the far register that the ECO buffered (2.596 ns), so every
top sink has to lie within about 0.05 ns of it. The clock-tree stage now
puts delay buffers between such an SRAM buffer and its pins while the SRAM
stays the margin ahead of its first register, and the top was rebuilt from
its floorplan on the partition's new views (top2 below).

Top: second route on the partition's final views
------------------------------------------------

The top was rebuilt from its floorplan with the flow of this record on the
partition's final views (build folder of its own, then copied into
``build/mlsd``). All three SRAMs now hung directly on leaf nets of their
registers, 0.06 to 0.08 ns ahead of them, so the new delay step did not act.

.. list-table::
   :header-rows: 1

   * - Top, slow corner
     - first route (99cf051)
     - second route
   * - placed
     - +0.026 ns, 31,796 cells, 43.7% of the rows
     - +0.313 ns, 31,711 cells, 43.7%
   * - clock tree
     - +0.092 ns, skew 0.569 ns
     - +0.180 ns, skew 0.652 ns (partitions from their new views)
   * - global route
     - overflow 0, +0.040 ns
     - overflow 0, +0.010 ns, hold +0.050 ns (fast)
   * - detailed route
     - 0 markers in 5,266 s (34,067 after the first pass)
     - 0 markers in 5,123 s (33,403 after the first pass)
   * - antenna stage and ECO rounds
     - 23 nets repaired; 40 and 2 nets rerouted
     - 11 nets repaired; 139 and 6 nets rerouted, 7 far clock pins buffered
   * - flow's extracted timing
     - setup +0.092 ns, hold +0.052 ns (fast)
     - setup +0.012 ns, hold +0.051 ns (fast)
   * - skew over every sink of the hierarchy (``make clock-report``)
     - 0.993 ns
     - 0.795 ns (limit 0.7)

The skew still misses. The top's own sinks span 3.154 to 3.594 ns and the
partitions' registers 3.24 to 3.95 ns through their views, so the
partition alone spans 0.71 ns with the spread of its clock pins. Its
latest register is the one that the ECO gave a buffer of its own, 0.12 ns
after the next. Feeding such a buffer from the parent of the leaf net, at
the leaf's depth, would bring the partition to about 0.53 ns; that change
and the partition's ECO and views again did not fit in this run.

A whole sign-off run on this top failed ``electrical`` on the register
clock's root, which the tree builder had given sixteen buffers::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_reg_clk/X 16 (at most 8)

The run was stopped. The ECO now splits every clock net over the fanout
limit into equal groups along its longer side, each behind a buffer of
its own, so each load gains the same buffer. Both ECO rounds ran again on
the same routed database (two buffers, 142 and 8 nets rerouted, setup
+0.012 ns and hold +0.051 ns in the flow), and this is the top's final
database.

The whole sign-off run on this final database (``--record``) ends SIGNOFF
OPEN: 29 checks pass, and ``levels`` stays open because the partition's run
is OPEN rather than PASS::

    SIGNOFF OPEN mlsd (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top, final database
     - figure
   * - setup, slow corner
     - +0.067 ns (func), +3.943 ns (shift)
   * - hold, slow / fast
     - +0.150 / +0.071 ns
   * - clock slew at the typical corner, port skew
     - 69.7 ps, 0.157 ns
   * - IR drop
     - 0.175% (VDD) and 0.171% (VSS) at 604.9 mW
   * - DRC
     - clean, 862 rules in 2,425 s
   * - LVS, antennas, tie nets (``parasitics``), electrical
     - pass
   * - cells, of the strip's rows
     - 34,123, 47.5%

The project's own checks on both final databases:

* ``make clock-report``: insertion 2.596 ns in the partition and 3.594 ns to
  the top's sinks, 3.888 to 3.949 ns through the partitions, partition clock
  pins 1.416 to 1.477 ns; skew 0.647 ns in the partition and 0.795 ns over
  the hierarchy (**missed**, pending as ``clock_report``); every SRAM clock
  ahead of its registers (0.032 to 0.171 ns).
* ``make correlate-rc``: every layer within 5.5% in the partition and 3.0%
  at the top, the Steiner estimates within 0.1% and 3.0%. The pending row
  is removed.
* ``make flat-timing``: func setup -0.044 ns at the slow corner on the
  partitions' covariance path, hold +0.119 / +0.036 ns; shift setup
  +2.176 ns. Sign-off's run on the partition reads +0.108 ns on the same
  path, and the flow's own final timing of the partition -0.044 ns, so the
  project's extraction or timing reads that path about 0.15 ns worse. The
  cause was not found, and the miss is pending as ``flat_timing``.
* ``make margin-table``: an endpoint loses at most 2.168, 0.730 and
  0.725 ns at the top from placement, clock tree and global route, and
  1.834, 1.405 and 0.872 ns in the partition, with no endpoint that meets
  at a stage and misses after extraction.
* ``tests/scan/run.sh``: every chain of both final netlists flushes (4 in
  the partition, 20 at the top).
* The stricter antenna deck on the top's final GDS had not finished when
  this record was written, and is not reported.

Not run or still open
---------------------

* The partition's cell count (65,520 against 54,000) stays pending.
* The partition was not placed again with the layers' resistance. Its
  failing path had six wire buffers over 1.2 mm from the fitted value,
  which the ECO did not remove.
* ``make signoff`` has not run as one target: each stage ran by hand with
  the committed scripts in build folders of its own, and the top's final
  database was copied into ``build/mlsd``.
* The skew over the hierarchy and the flat setup above.
* The ECO's refactoring into ``insert_clock_buffer`` (after 3a77aa3) was
  checked on the top's clock tree (same SRAM report and slack) and on the
  first ECO round (same moves, splits and rerouted nets), not on a whole
  run.
