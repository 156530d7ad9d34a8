Partition re-pipelined for the fitted wire values, cores sized for grown area
=============================================================================

Once the wire resistance and capacitance were fitted to the kit's extraction
rules (f6182a2), the placed partition read -1.595 ns. The worst paths started
at the schedule's strobes (``covariance_update``, ``tap_write``,
``reciprocal_select``), fanned out through buffer trees to every lane and ran
through the operand selects and a carry chain into ``covariance_base``,
``taps`` and ``covariance``. A second group ran inside the multipliers and the
reciprocal, from ``sum_stage`` and ``carry_stage`` into ``product``::

  g_lane[0].u_lane/g_multiplier[0].covariance_base[15]$_DFF_P_/D   6.51   8.10   -1.60 (VIOLATED)
  g_lane[1].u_lane/taps[87]$_DFFE_PP_/D                            6.57   8.01   -1.44 (VIOLATED)
  g_lane[3].u_lane/covariance[52]$_DFFE_PP_/D                      6.59   7.80   -1.21 (VIOLATED)

The placed rows were also 75% full, although the core had been sized for
52%. Scan flops, repair buffers and ties grow the cell area by about half
from synthesis to the clock tree (860,020 um2 synthesized, 1,292,560 um2 at
the clock tree on the old RTL), and a trial clock tree and global route of
that database overflowed.

Fixes
-----

* Each lane registers its own copy of the tap and covariance strobes a cycle
  early. Tap and covariance entries are picked from the working set two
  cycles before their write, the updated entry is registered in the cycle its
  product arrives and written one cycle later (issue plus 4).
* The exchange selects are copied per 16 bits, the candidate metric adds the
  path metric inside the squares' sum, the reciprocal normalizes ahead of its
  multiplier, and the multiplier's final add is split over its last two
  stages.
* Synthesis maps adders as Han-Carlson trees, with no generic ABC pass. That
  pass turned the prefix trees back into carry chains. ABC no longer buffers,
  since the floorplan removes synthesis buffers anyway.
* The cores are sized for the synthesized area times its growth to the clock
  tree (``area_growth`` in flow/settings.tcl: 1.55 in the partition, 1.62 at
  the top), so that the routed database stands at 52%.

The survivor loop stays at 27 cycles (37 at one multiplier, 26 at three), and
the covariance is final at cycle 37, in time for its move at the end of slot
cycle 5. Every bench run passes at both levels.

Results
-------

All at the slow corner with placement parasitics from the fitted wire values,
5% derate, the locked uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and floorplan
     - synthesized cells
     - placed cells
     - of the rows
     - setup WNS, TNS (ns)
     - hold WNS (ns)
   * - place-2
     - f6182a2, sized for 52% of the synthesized area
     - 65,301
     - 84,729
     - 74.8%
     - -1.595, -415.9
     - -0.27
   * - place-3
     - f6182a2 RTL, cores sized for grown area
     - 65,301
     - 89,571
     - 50.8%
     - -1.826, -749.3
     - -0.20
   * - place-4
     - 07b517b
     - 65,728
     - 93,316
     - 51.0%
     - -0.066, -0.233
     - -0.21

The larger core alone made timing worse (place-3), because the paths were
logic, not congestion: the worst path of place-3 is a 38-stage carry chain
from ``covariance`` to ``gain``. The re-pipelined RTL in the larger core meets
the placement aim of -0.36 ns. The partition is 1267.20 x 2302.02 um, and the
top's die comes to 5175.36 x 2566.62 um (2.02:1).

.. image:: images/partition_placed_07b517b.jpg

Open
----

* 65,728 synthesized cells, 11,728 over the limit of 54,000 that sign-off's
  size check holds. Cheaper adder trees (58,404 to 60,348 cells) cost 1.1 to
  2.2 ns of placed slack, so the fast adders stay until the RTL is smaller.
* The tie cells that the SRAMs' constant inputs share (eight pins a tie) give
  slews of up to 2.75 ns at those pins. They carry constants, but sign-off's
  electrical check may count them.
* place-3 and place-4 were run in separate build folders from the working
  tree, then place-4's databases were taken as the build of 07b517b, whose
  files they were made from.
