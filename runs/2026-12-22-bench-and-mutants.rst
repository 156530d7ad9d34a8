Bench and mutants, first full pass
==================================

``signoff run signoff/mlsd.toml --only lock,design,bench`` on commit
853c2eb passed all ten bench runs in 23 s of simulation. The workload in
ascending channel order and the frame-order run both gave 17.502 Msym/s,
against the specification's 17.5 (the most that 8 cycles a symbol allows at
the bench's 7.142 ns period). The frame-order run's longest stretch of
``sample_ready`` low was 19 cycles.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   figures: bench_msym_per_s=17.502 bench_cycles=42889 bench_msym_per_s_frame=17.502 bench_ready_low_max=19

The readback run had failed before this commit. After the last sample, the
bench waited 600 cycles and expected the newest symbol, but a channel
running alone still had about 20 symbols queued, so the partition correctly
returned an older stored symbol. The interface now bounds the drain time
at 1,000 cycles (section Readback of a channel estimate), and the bench
waits that long.

``signoff run signoff/mlsd.toml --only mutants`` on the same RTL took
673 s and passed both bars:

.. code-block:: text

   all      86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)

The six survivors each need a better test, which the next bench work adds:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Why no run caught it
   * - 0
     - ``mlsd_partition_lane.sv:639``, ``~decision_q`` inverted in the covariance path
     - not yet analysed
   * - 14
     - ``mlsd_partition_reciprocal.sv:40``, seed register bit 14 stuck at 1
     - not yet analysed; the bit may only matter for the smallest mantissas
   * - 17
     - ``mlsd_partition_pkg.sv:322``, a term of the best-state tournament inverted, in the traceback
     - not yet analysed; needs metrics that reach that tournament branch
   * - 30
     - ``mlsd_partition_lane.sv:284``, bit 23 of the squared-error sum stuck at 0
     - saturation of the branch metric is rarely reached in the cases
   * - 108
     - ``mlsd_history.sv:59``, ``completes`` stuck at 1 in the sample pop
     - not yet analysed
   * - 110
     - ``mlsd_partition_schedule.sv:133``, ``normalize_enable`` inverted
     - not yet analysed

Not run: coverage, gate-level simulation, and the partition's own mutant
draw.
