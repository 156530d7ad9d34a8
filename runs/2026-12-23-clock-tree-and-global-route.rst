Clock trees and global routing of both levels
=============================================

The re-pipelined partition (place-4, 07b517b) and the top placed on the
partition's early views went through the clock tree and global routing with
the stages of ebc3a97 and 0d113b7. The top routes globally without overflow.
The partition does not: its vertical layers are full, and detailed routing
from a database with overflow did not finish its first pass in the time it
was given. Nothing was detail-routed to the end, so no final database, GDS or
routed view of either level exists yet.

Clock trees
-----------

The tree is built from ``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` at eight
loads a driver, with each SRAM's clock pins hung on its output registers'
branch. Figures from ``scripts/clock_report.tcl`` at the slow corner with
estimated wires::

  clock_report: 7177 sinks of clk, from 2.338 to 3.432 ns after the clock pin
  FAIL insertion to every register and SRAM           3.432 ns  limit 2.700
  FAIL skew over every sink                           1.094 ns  limit 0.700
  ok   u_tap_memory.u_macro/A_CLK after its 32 registers  -0.161 ns  limit 0.000

The latest sinks are the south band's registers next to the clock pin
(``obs_registered``, ``decision_read_word``), and the earliest are lane
registers behind the clock gates, so the tree delays its ungated branch to
meet the gated ones and overshoots. The tree has 1,708 buffers for 7,177
sinks and puts dummy loads on the clock nets, ``sg13g2_inv_1`` among them,
which the cell lists bar from clock nets. Every SRAM clock pin arrives 0.16 ns
ahead of its output registers (R8 of the review), as it should.

At the top, on views from the partition's clock tree, insertion read 4.76 to
5.07 ns (limit 5.1), the partition clock pins 2.07 to 2.54 ns (budget 2.4), and
skew 1.46 ns, with the partitions' own spread inside it.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - Level and change
     - overflow
     - Metal2 / Metal4 use
   * - partition, placement at density 0.46, reserves 0.3/0.25/0.1/0.1
     - 36,031
     - 87% / 80%
   * - partition, routability-driven placement at density 0.41
     - 21,834
     - 89% / 82%
   * - the same, reserves 0.2/0.15/0.05/0.05
     - 5,528
     - 83% / 71%
   * - soft blockages beside the covariance and decision memories
     - 35,258
     -
   * - reserves 0.1/0.1/0/0, 10 congestion iterations
     - 1,804
     - 80% / 63%
   * - the same, 30 congestion iterations
     - 2,950
     -
   * - top, placement at density margin 0.08
     - 2,204
     - 32% / 13%
   * - top, routability-driven placement
     - 261
     - 26% / 7%
   * - top, no reserve on Metal3 and Metal5, 30 iterations
     - 0
     -

The reserves are Metal2 to Metal5 in that order. The partition's wires add up
to 13.5 m in its 2.9 mm2 core, which fills about 85% of the vertical tracks on
average, so the overflow is not a local crowding that placement can spread.
Its last overflow sits in the band of the covariance and decision memories,
where every wire between the lane band and the south band must pass the
memories' sides. Keeping the placer out of those side channels made it worse,
because the lanes' cells crowded the band above.

The top, routed globally with no overflow: setup -0.258 ns, hold +0.090 ns
(slow) and +0.050 ns (fast), after 1,018 diodes at the partitions' pins.

Detailed routing of the partition was started twice from databases with
overflow (5,528, then 1,804). The second reached 10% of its first pass in 12
minutes on 7 threads, so a pass would take about two hours, and both runs were
stopped.

Open
----

* The partition needs fewer vertical wires or more vertical tracks before it
  can route: placement regions for the four lanes around the centre column,
  so that the exchange and the SRAM buses stay short, and a check of which
  buses fill the tracks. Its shape (1267 x 2302 um) follows from the 2:1
  outline with four partitions in a row.
* The clock tree must meet 2.7 ns and 0.7 ns: balance the ungated branch
  against the gated ones, no dummy loads, and measure it on routed wires.
* The thread count moves placement: the same RTL placed at 2 threads read
  -0.066 ns, at 4 threads -0.312 ns. Each run is repeatable at its own count.
