Partition cell count against the size limit
===========================================

Sign-off's size check allows 54,000 cells in the partition's synthesized
netlist, buffers and ties aside (1.5 times the planned 36,000). The count has
been attacked three times, and each attempt missed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - size check cells
     - placed WNS (ns)
   * - 1, 853c2eb
     - one transfer buffer a lane instead of two register sets, lane-local
       controls, narrower operand storage
     - 59,005 (80,421 synthesized before)
     - -0.109 with the LEF's wire values
   * - 2, synthesis only
     - generic ABC pass kept, area scripts, Brent-Kung or Sklansky adders in
       place of Han-Carlson
     - 58,404 to 60,348
     - -1.06 to -2.17
   * - 3, RTL on 07b517b
     - a narrower Newton step (16 x 9 plus an offset row, exact for every S
       from 3 to 2^17 - 1), registered one-hot selects with a hold term in the
       lanes, one adder per multiplier for tap and covariance updates
     - 62,208
     - -0.711

The committed RTL (07b517b) stands at 65,718 by the size check, with placed
WNS -0.066 ns at two threads. Attempt 3's patch was kept out of the RTL because
its timing got worse, and its changes are described here so that they can be
made again.

Cause
-----

Each lane holds 1,356 flops for two 256-bit register sets and its pipeline,
and its adders sit on paths with less than 1 ns of placed slack, so they stay
prefix trees. One lane alone maps to 12,967 cells with every adder a ripple
carry and 12,990 with an area-only ABC script, so four lanes exceed 52,000
before the 7,900 cells of the rest. RTL changes that keep this architecture
cannot reach 54,000.

Two ways remain. The imaginary part of P02 and the real parts of P01 and P12
are always zero, because the hypothesized symbols alternate between the I and
Q rails, so three of the nine covariance terms need no registers or
arithmetic. This was found by tracing surviving mutants and confirmed in the
model over four runs, and it is not proved. Clock gates on register groups
inside the lanes would replace their hold multiplexers, estimated at about 800
cells a lane and not tried.
