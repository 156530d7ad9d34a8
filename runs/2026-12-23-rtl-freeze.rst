RTL freeze
==========

The RTL is frozen at commit 07b517b. Later RTL changes need a reason from a
report, a review or a failing test, and each is recorded here.

The last changes before the freeze, each with its reason:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - lane-local copies of the schedule's strobes, split tap and covariance
       updates, copied exchange selects, re-pipelined reciprocal and
       multiplier
     - placed slack of -1.595 ns with the fitted wire values
       (runs/2026-12-23-repipeline-and-floorplan.rst)
   * - the assertions of the lanes, the queues and the SRAM wrappers wait for
       a reset
     - signoff's gate-level bench at the top failed in every run from random
       starts, at ``covariance_written``, before reset had acted
   * - the output buffer's wrapper takes ``rst_n``
     - the same assertion change, which needs a reset at every wrapper

What stood at the freeze, by the project's checks: every bench run passes at
both levels (11 runs, 17.502 Msym/s), coverage is 100% of lines at both levels
and 99.8% and 99.6% of branches, the top's mutant draw catches 30 of 30 and 18
of 20, and signoff's equiv, gatesim, structure and crossings pass on the placed
netlists of both levels.

Known reasons for changes after the freeze, each open:

* The partition's 65,718 cells against the size limit of 54,000
  (runs/2026-12-23-partition-size.rst).
* The partition's mutant draw catches 13 of 20 control mutants, against 70%.
  Four of the seven survivors sit on covariance terms that are always zero.
* The lanes' assertions count only while the lane clock runs during reset,
  which the testbench arranges with a ``scan_en`` pulse.

Changes after the freeze
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - ``rtl/partition/mlsd_partition_lane.sv``: each 19-bit sum in the
       innovation, P v and S is registered with an overflow flag and limited
       where it is read
     - the partition's clock-tree report on honest wire estimates, -1.139 ns
       at ``gain[*]``, ``branch_i[*]`` and ``divisor_q[*]``, where each
       saturation select fanned out through a four-level buffer tree
       (runs/2026-12-24-wire-values-and-whole-signoff.rst)
