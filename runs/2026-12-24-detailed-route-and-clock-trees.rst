Detailed route on its own, and the clock trees of both levels
=============================================================

The build folder of 36ed03c survived from the last run, so both levels
started again from their global-route databases. Both detailed routes of
that run had been lost when the session stopped them in their first antenna
round, because the route stage wrote its database only after the antenna
rounds. 8303de1 splits the stage: ``flow/droute.tcl`` routes and writes
``drouted.odb`` with whatever markers remain, and ``flow/route.tcl`` repairs
antennas on that database. The partition routed at 11 threads and the top at
4, side by side, while the clock trees of both levels were reworked on copies
of the placed databases.

Detailed route
--------------

.. image:: images/top_drouted_36ed03c.jpg
   :alt: The top's detailed route of 36ed03c, the four partitions' early views in a row above the routed strip

The top reached no markers after 39 passes in 13,838 s at 4 threads, the
same count of passes as the last run. The markers after each pass::

  40662 20390 19060 4967 2722 2069 1718 1396 800 720 488 318 203 163 106
  81 75 75 50 34 26 25 25 25 25 25 24 24 4 3 3 3 1 1 1 1 1 1 0

The antenna stage then found 42 nets, as before. Its first repair round went
from 1,552 markers after its first pass to none after its 20th, and the check
then found no antenna net, so the top has a routed database with no markers
and no antenna nets (``routed.odb``, 2,984 s for the stage)::

  1552 275 234 164 155 127 124 124 124 124 42 33 33 2 2 2 1 1 1 0

.. image:: images/partition_drouted_36ed03c.jpg
   :width: 300
   :alt: The partition's detailed route of 36ed03c

The partition reached no markers after 33 passes in 17,209 s at 11 threads,
with the same markers after every pass as the last run at 10 threads, which
took 16,786 s::

  130216 104228 103427 35564 17876 8897 4791 3081 2009 1083 530 251 195
  178 167 152 148 148 77 58 33 24 22 22 22 22 19 12 12 1 1 1 0

The first four passes take 25 to 28 minutes each and carry most of the run.
Its antenna repair was not started in this run, since it could not end
before the session had to land.

The ECO stage on a routed database
----------------------------------

The ECO stage of 74eb76b had been tried only on a global-route database. On
a copy of the top's ``drouted.odb`` (antenna repair left out, early views,
4 threads) it found 4 misses of slew, capacitance, fanout or slack on the
extracted wires, added 3 buffers for 2 fanout misses, legalized the 184 new
and resized cells, and took the wires off 425 nets. Its detailed route then
stopped reading 13 of the untouched nets::

  [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(14.775, 129.99)
    end=(14.88, 130.62), layer Metal3 on net tie_net_657

Every one ends on an SRAM pin at y 129.99 um or on a port pin. The stage had
extracted the database in its own session, and extraction drops the router's
patch wires from the database in memory (finish.tcl writes its database
ahead of extraction for the same reason). 26759f6 extracts in a stage of its
own (``flow/extract.tcl``, ``routed.spef``) and the ECO reads the SPEF. On the
same database the ECO's detailed route then read every wire without an error.
That route went from 7,710 markers after its first pass to 393 after its
eighth, and had not ended when this record was written, so the stage's own
report, hold and setup after repair, and its antenna check are not known yet.
The first pass of an ECO's route reroutes far more than the touched nets,
since the new and moved cells land in rows whose fill was taken out.

Antenna nets after the partition's last detailed route
------------------------------------------------------

The report of the last run (``routed_antennas.rpt``, 36ed03c) lists 260 nets.
The global route had repaired every antenna on its estimate, with 301 diodes
at a ratio margin of 30%. After detailed routing, 234 of the 274 failing pins
fail on Metal4 and the rest on Metal2 and Metal3, so the router's Metal4
segments are longer than the global route's. The cumulative area ratios of the
failing pins, against the limit of 200:

.. list-table::
   :header-rows: 1

   * - Ratio
     - Pins
   * - 200 to 250
     - 174
   * - 250 to 300
     - 64
   * - 300 to 350
     - 27
   * - 350 to 480
     - 9

A global route of the new clock tree below at a margin of 50% found 428
violations before repair (434 at 30% on the old tree) and inserted 280
diodes, so the margin did not change how many nets the global route repairs.
That test was on a different tree, so it is not conclusive, and the margin
stays at 30%.

The partition's clock measured from its pin
-------------------------------------------

``scripts/clock_report.tcl`` measured the partition with the clock driver
that its SDC sets for timing (sg13g2_buf_2 on ``clk``). Its arrival at the
pin reads 0, so the 0.254 ns of that driver, and its 0.33 ns edge at the first
buffer, were counted into the insertion, although they stand for the top's
buffer. The timing views are written without that driver. 8303de1 times the
partition the same way as its views do. On the global route of 36ed03c
(estimated wires) the insertion from the pin is 2.511 ns, where the earlier
figure was 2.904 ns; the skew is 0.612 ns either way.

The partition's tree
--------------------

The lane trees were nine or ten buffers deep (``CTS-0102 Path depth 9 - 10``)
and the clock builder added 14 delay buffers to balance them against the
ungated registers. The worst clock path ran through 13 buf_16 cells of about
0.11 ns each::

  clk (in) 0.254, wire50347 0.263, delaybuf_8_clk ... delaybuf_13_clk 0.68,
  clkbuf_regs_0_clk, clkbuf_0_clk_regs ... clkbuf_leaf_67_clk_regs 1.32

Half of each lane's levels were repeaters at the tree's 200 um spacing, while
a wire of 400 um adds only a few picoseconds at the clock's resistance. The
same placement of 36ed03c was given clock trees with wider spacing, each as a
run of flow/cts.tcl at 2 threads (estimated wires, clock report from the
pin):

.. list-table::
   :header-rows: 1

   * - Repeater spacing
     - Lane depth
     - Insertion
     - Skew
     - Setup WNS
     - Hold WNS slow / fast
     - Cells
   * - 200 um (36ed03c)
     - 9 to 10
     - 2.494 ns
     - 0.608 ns
     - -0.612 ns
     - +0.065 / +0.040 ns
     - 99,581
   * - 400 um
     - 5 to 6
     - 2.111 ns
     - 0.611 ns
     - -0.610 ns
     - +0.141 / +0.031 ns
     - 99,390
   * - 600 um
     - 4 to 5
     - 2.081 ns
     - 0.673 ns
     - -0.533 ns
     - +0.110 / -0.208 ns
     - 99,405
   * - 400 um, SRAM slew check (98b90cb)
     - 5 to 6
     - 2.070 ns
     - 0.570 ns
     - -0.610 ns
     - +0.129 / +0.031 ns
     - 99,360

At 400 and 600 um the decision memory's clock pins hung on a net high in
the tree, with 0.42 and 0.66 ns of slew against the macro's 0.38 ns, and at
600 um its address missed hold by 0.208 ns at the fast corner. 98b90cb checks
each candidate net for slew as well as for arrival, and where the direct
choice fails it gives the pins a buffer of their own under the same net. The
decision memory then sits on ``clknet_sram_1`` at 2.007 ns with 0.041 ns of
slew, 0.155 ns ahead of its registers. The SRAMs are now taken in name order;
they had been taken in the order of their database handles, which can change
between runs. The run with that order gave the same figures.

Of the 7,177 sinks on the 400 um tree, 6,667 arrive between 1.70 and 1.85 ns.
The skew comes from the tails: the tap memory's clock, hung 0.2 ns ahead of
its registers on the latest net that was early enough, sinks left on nets
above the leaf level (about 0.1 ns early), and leaf buffers in the south band and in lane 3 whose input
wire is long (``clkbuf_leaf_137_clk_regs`` takes 0.46 ns from its parent).

The top's tree
--------------

On the top's clock-tree database of 36ed03c (early views of the old partition
tree, estimated wires) the partition clock pins arrive at 2.359 to 2.559 ns,
the top's own sinks at 4.492 to 5.412 ns, and the flat skew is 1.282 ns. The
builder hangs the four partition pins on its tree one by one, and its latency
balancing puts the top's registers after the partitions' flops. With the new
partition tree and its early views, the current flow gives pins at 2.080 to
2.431 ns and a flat skew of 1.303 ns.

A trunk of its own now drives the partition pins at the top: a root buffer at
the clock port, then an H-tree to the centre, to one node per pair of
partitions and to a buffer beside each pin, with the same wire and the same
12 buf_16 cells to every pin, at most 700 um apart. After the SRAMs are hung,
the sinks are grouped (the partitions, each clock gate's sinks, the ungated
registers), and whole delay buffers at each group's highest private pins move
its window onto the latest group's. On the top's placement of 36ed03c with
the new partition views (2 threads, estimated wires):

.. list-table::
   :header-rows: 1

   * - Top tree
     - Partition pins
     - Top sinks
     - Flat skew
     - Setup WNS / TNS
     - Hold WNS slow / fast
   * - clock builder alone
     - 2.080 to 2.431 ns
     - 4.035 to 4.789 ns
     - 1.303 ns
     - -1.299 / -398.2 ns
     - +0.066 / +0.010 ns
   * - trunk and group balance
     - 1.782 to 1.783 ns
     - 3.223 to 3.768 ns
     - 0.580 ns
     - -1.299 / -394.9 ns
     - +0.090 / +0.010 ns

It took 19 delay buffers (10 above the ungated registers and 9 above the
matched filter's clock gate), and the builder's own balancing then added 1
instead of 37. Three runs gave the same figures, and the partition's own run
of the changed script is unchanged. The worst setup path is inside
``u_sample_input.u_queue`` in both. With the clocks aligned, the path from
``u_partition_0/dec_valid`` to ``u_merge.dec_ready[2]``, which crosses about
4 mm of the die to the merge at the east end, falls from -0.42 to -0.87 ns at
this stage; the late top registers had hidden it. Hold across the boundary
is +0.19 ns into the partitions and +0.40 ns out of them at the fast corner.

The top's clock port had been placed at x 22.7 um, at the south-west corner,
because only the partition constrained its clock pin. The top now puts it
within 50 um of the middle of the south edge; the pin placer refused a
window of 10 um there (``PPL-0107 Invalid pin placement``).

The top was placed again from its floorplan with the clock in the middle (4
threads, same partition views) and given the new tree:

.. list-table::
   :header-rows: 1

   * - Clock port
     - Partition pins
     - Top sinks
     - Flat skew
     - Insertion
     - Setup WNS after the stage
   * - south-west corner
     - 1.782 to 1.783 ns
     - 3.223 to 3.768 ns
     - 0.580 ns
     - 3.768 ns
     - -1.299 ns
   * - middle of the south edge
     - 1.073 ns at all four
     - 2.441 to 3.115 ns
     - 0.674 ns
     - 3.115 ns
     - -0.873 ns

The placement stage of that run aborted in ``save_image`` (GUI-0077), after
it had written ``placed.odb``, because the run was started without the
offscreen display that make sets for OpenROAD; the clock tree ran on that
database.

The new trees at global route
-----------------------------

The partition's new tree was taken through global routing once. It routed
without overflow, with setup +0.103 ns, but hold missed by 0.071 ns at the
fast corner after repair (``RSZ-0064 Unable to repair all hold checks within
margin``), on a scan path from ``g_lane[2].u_lane/gain[57]`` to
``g_lane[0].u_lane/branch_i[15]/SCD``, whose clocks arrive 0.35 ns apart at
the fast corner. The lane trees are balanced against each other only by the
builder's coarse latency step, and the chains are stitched by location across
lanes, so such paths are the next thing to mend before the new tree is routed.
The route in progress is of the old tree.

Not run
-------

The partition's antenna repair, the ECO stage to its end on either level, the
finish stage, the partition's final views, ``make signoff``, and the whole
sign-off runs of both levels. No flat timing, margin table, wire correlation,
IR drop, DRC or LVS was run on a routed database. The new clock trees were
judged at their clock-tree stage only (and the partition's once at global
route), on estimated wires and, at the top, on the partition's early views;
none has been routed or extracted. The top's clock trunk assumes a power of
two of partitions evenly spaced along one row, and stops with an error
otherwise.
