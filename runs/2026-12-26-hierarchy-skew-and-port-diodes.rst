Skew over the hierarchy, input diodes and the Liberty revisions
==============================================================

This run went after the skew over every sink of the hierarchy (0.795 ns
against 0.7 in the previous record), the one gate over the stricter
antenna deck's allowance in the top's GDS, and the 0.15 ns between the
project's flat timing and sign-off on the partitions' covariance path. The
build folder of the previous record survived. Both levels restarted from
their antenna-stage databases (``routed.odb``) and ran the two ECO rounds,
the final stage, the views and a whole ``signoff run`` again with the flow
of this record.

Skew over the hierarchy
-----------------------

The previous top's sinks spanned 3.154 to 3.594 ns after ``clk``, and the
partitions' sinks 3.243 to 3.949 ns through their clock pins (1.416 to
1.477 ns) and their view (1.827 to 2.472 ns inside). Three causes add up:

* Inside the partition, every register lies between 2.039 and 2.476 ns,
  the SRAMs at 1.948 to 2.015 ns, and lane 3's ``transfer_tap[43]`` at
  2.596 ns. The first ECO round had given that flop, 673 um from its leaf
  buffer, a buffer of its own fed from the leaf net, one level below its
  neighbours.
* The partitions' trunk at the top brings the west pair of clock pins in
  0.05 ns after the east pair. The trunk's buffers are placed symmetrically,
  but the routed segment from ``clkbuf_trunk_2`` to ``clkbuf_trunk_3``
  arrives 0.026 ns later than its mirror (175 ps of slew against 155 ps).
  The clock-tree stage estimated the four pins within 0.008 ns.
* After routing, the top's own registers came 0.15 to 0.2 ns earlier
  against the partitions than the clock-tree stage had estimated, so the
  balance that the stage made on its estimate did not hold.

The partition's own spread and the trunk's together already came to
0.706 ns, so the top alone could not meet the limit. Two changes to
``flow/eco.tcl`` follow:

* A far register clock pin whose driver is a tree buffer now takes its
  buffer from that buffer's input net when that net's driver stands within
  three repeater spacings (1,200 um), so the pin keeps its depth in the
  tree. The six far pins of the partition's routed database lie 463 to
  1,011 um from those drivers.
* At the top, the first ECO round centres every group of sinks (the free
  clock's and the matched filter's gate) on the partitions' window again,
  on the extracted wires, with the same whole delay buffers
  (``sg13g2_buf_16``, about 0.1 ns each) that the clock-tree stage uses.
  The group walks moved from ``flow/cts.tcl`` into ``flow/common.tcl`` for
  this.

A trial of the centring alone on the previous top's routed database, with
the previous partition views, added two delay buffers at the free clock's
root and one at the gate's, and its clock report read 0.707 ns, as the
partition's spread predicted::

    eco: partitions                               3.242 to 3.949 ns
    eco: u_matched_filter.u_clock_gate.u_cell     3.490 to 3.563 ns at 1 roots, +1 delay buffers
    eco: free                                     3.154 to 3.590 ns at 1 roots, +2 delay buffers
    FAIL skew over every sink                           0.707 ns  limit 0.700

With the partition's far pins fed from above, its sinks span 1.951 to
2.436 ns, and ``transfer_tap[43]`` comes 0.006 ns after the next register.
Its view's clock tree path is 1.829 to 2.320 ns. The trunk's imbalance was
left as it is: the four clock pins still arrive 1.415 to 1.472 ns after
``clk``. The top's first round then added one delay buffer at the free
clock's root::

    eco: partitions                               3.245 to 3.798 ns
    eco: u_matched_filter.u_clock_gate.u_cell     3.490 to 3.563 ns at 1 roots, +0 delay buffers
    eco: free                                     3.154 to 3.590 ns at 1 roots, +1 delay buffers
    ok   skew over every sink                           0.547 ns  limit 0.700

Diodes at the input ports
-------------------------

The stricter antenna deck (the kit's deck with a driver counted only where
a diode of more than 0.16 um2 joins the net) finished on the previous top's
GDS in 35 minutes. It flagged 13 gate polygons: 5 deep inside partition 0
at a cumulative ratio of 200.1, and 8 within 154 um of a partition's
south-west corner and 5 to 19 um inside its south edge, at 202 to 209 and
one at 278 (Metal3 93, Metal4 172) in partition 1. The top's diode
beside that partition pin joins the net only through a higher metal, and
the partition's router never sees the top's wire. The first ECO round now
puts a diode beside every gate that an input port drives, on nets that
have none, at both levels. The partition took 129 and the top 98.

The stricter deck on the top's final GDS of this record took 38 minutes
and flagged 2 nets (5 gate polygons), both inside partition 0 and both at a
cumulative ratio of 200.1 (Metal4 192 and 194), within the ratio of 220
that sign-off's notes on this deck let stand. Those 5 were flagged before
at the same ratio. The 8 gate polygons at the partitions' south edges,
among them the one at 278, are gone. The first top run of this record
(partition of bd282c8) read the same 2 nets.

Flat timing against sign-off
----------------------------

The project's flat timing read -0.044 ns on the partitions' covariance
path (lane 2's ``covariance[142]`` to ``gain_overflow[6]``), where
sign-off's run on the partition read +0.108 ns. Both read the same
extraction: the flat run takes the partition view's SPEF, whose values are
byte for byte those of sign-off's own (132,400,975 bytes, ``*C_UNIT 1.12
PF`` at the slow corner in both), and a net on the path reads the same
1.5 fF of wire from either file. Stage by stage, every cell on the path is
1 to 7% slower in the flat run, and the data path from the launching
clock pin to ``D`` takes 6.504 ns against sign-off's 6.374 ns. The cause is
the cell library. The flow and the project's checks read the kit's Liberty
(``libs.ref/sg13g2_stdcell/lib``, revision 0.1.4 of November 2025), and
sign-off reads the copy in the installed OpenROAD flow's platform
(revision 0.1.3 of June 2025), whose delays are lower. The other 0.022 ns
are in the clock: through the top's trunk the flat run's capture clock
comes 0.455 ns before the launch clock with 0.309 ns credited back as
common path, against 0.308 and 0.184 ns in sign-off's run on the partition.

The project's sign-off configurations now name the kit's own Liberty for
all three corners (``[[corner]] lib``), so that sign-off times the block
with the library that the flow repaired against. With it, sign-off's run
on the partition of this record read exactly the flow's figure on the same
path::

    fail setup/func/slow_1p08V_125C: -0.008251 ns (at least 0), g_lane[2].u_lane/covariance[142]$_DFFE_PP_/Q to g_lane[2].u_lane/gain_overflow[7]$_DFFE_PP_/D; 1 of 14896 endpoints miss


Closing the covariance path
---------------------------

With the kit's Liberty the partition's worst endpoints are lane 2's
``gain_overflow`` registers, behind an XNOR, an OAI and a three-input NAND
that the kit offers in one drive only. The ECO rounds' repair kept reaching
its target on its estimate and losing it once the touched nets were routed:

.. list-table::
   :header-rows: 1

   * - Second round
     - Repair's estimate
     - Final, extracted
   * - no margin
     - +0.016 ns
     - -0.028 ns
   * - margin 0.05 ns
     - +0.054 ns
     - -0.008 ns
   * - margin 0.1 ns
     - +0.087 ns
     - -0.008 ns
   * - margin 0.05 ns, the two missing registers clocked a buffer later
     - +0.085 ns
     - -0.035 ns (``gain_overflow[9]``, +0.016 ns before the round)
   * - margin 0.05 ns, the four registers within the margin clocked a buffer later
     - +0.051 ns
     - +0.054 ns

The paths that these registers launch keep 0.69 to 1.07 ns, so the second
ECO round now gives every register within its margin (0.05 ns) a clock
buffer of its own beside it, where every path that the register launches
keeps at least 0.3 ns. The four registers' clocks then arrive a buffer
later, and none of them is among the partition's five latest sinks in the
clock report. The second round's
margin is kept at 0.05 ns.

Results
-------

The partition is the second round's result with the margin and the four
late registers (flow of 858a8b2), and the top is both ECO rounds on its
routed database of the previous record with that partition's views. Both
levels ran a whole ``signoff run --record`` with the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous record (e53632d partition, 3a77aa3 top)
     - This record (858a8b2)
   * - Partition setup, flow's final timing
     - -0.044 ns
     - +0.054 ns
   * - Partition sign-off setup / hold (slow / fast)
     - +0.108 / +0.244 / +0.078 ns (platform Liberty)
     - +0.054 / +0.209 / +0.050 ns (kit Liberty)
   * - Partition insertion and skew
     - 2.596 and 0.647 ns
     - 2.436 and 0.485 ns
   * - Top setup, flow's final timing
     - +0.012 ns
     - +0.084 ns
   * - Top sign-off setup / hold (slow / fast)
     - +0.067 / +0.150 / +0.071 ns (platform Liberty)
     - +0.084 / +0.120 / +0.050 ns (kit Liberty)
   * - Skew over every sink of the hierarchy
     - 0.795 ns
     - 0.547 ns
   * - Flat timing, func setup / hold (slow / fast)
     - -0.044 / +0.119 / +0.036 ns
     - +0.054 / +0.120 / +0.049 ns
   * - Stricter antenna deck on the top's GDS
     - 13 gate polygons over 200, one at 278
     - 2 nets (5 gates) at 200.1, inside partition 0

Partition sign-off: SIGNOFF OPEN, 27 checks pass and only the cell count
stays open (65,520 against 54,000). Clock slew 87.8 ps, port skew 0.194 ns,
IR drop 0.214% on VDD (2.57 mV) and 0.18% on VSS at 137.1 mW, DRC clean
(2,595 s), LVS and antennas clean, 53.5% of the rows. The project's checks
on both final databases all pass: ``make clock-report``,
``make correlate-rc`` (partition within 5.5%, top within 3.0%),
``make flat-timing`` and ``make margin-table`` (no endpoint that meets at a
stage and misses after extraction; the partition's placement, clock-tree
and global-route stages still end at -1.020, -0.950 and -0.490 ns), and
the scan flush of every chain of both final netlists.

Top sign-off: SIGNOFF OPEN, 29 checks pass and only the check of levels
stays open, because the partition's run is OPEN rather than PASS. Clock
slew 70.3 ps, port skew 0.148 ns, IR drop 0.18% on VDD (2.12 mV) and 0.17%
on VSS (2.09 mV) at 611.4 mW, DRC clean (2,600 s), LVS, antennas and
parasitics pass. The top's ECO rounds rerouted 239 and 36 nets
with no marker and no antenna net.

.. image:: images/top_final_hierarchy_skew.jpg
   :alt: The top's final layout of this record, the four partitions above the routed strip

.. image:: images/partition_final_useful_skew.jpg
   :alt: The partition's final layout of this record

Not run
-------

``make signoff`` did not run as one target. Each stage ran from the
committed scripts by hand, from the antenna-stage databases of the previous
record, so the placement, clock-tree and routing stages of both levels were
not rebuilt with this flow. The clock-tree stage (``flow/cts.tcl``), whose
group walks moved into ``flow/common.tcl`` unchanged, ran once at each level
in a scratch folder after the move. The partition's report matched that of
its kept clock-tree database exactly (setup -0.843 ns, hold -0.037 ns at
the fast corner before the later stages, 106,165 cells), and the top's ran
on this record's partition views to a skew of 0.498 ns over every sink at
that stage. Neither result was kept. Local CI passed on 858a8b2 (21
checks, 0 failed).
