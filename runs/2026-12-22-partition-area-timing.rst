Partition area and placed timing, first pass
============================================

The first placement of the partition (run trial-1, RTL of commit 09a4b1c,
flow scripts not yet committed) was far from its targets. Synthesis gave
80,421 cells against the sign-off limit of 54,000, and placement at the
slow corner missed by 2.38 ns:

.. code-block:: text

   synthesized     80421 cells, 1025461 um2
   cells           94650
   setup wns ns    -2.384
   setup tns ns    -1327.461

   Startpoint: u_sequencer.symbol_index[0]$_DFFE_PN0P_
   Endpoint: g_lane[0].u_lane/branch_q[2]$_DFFE_PP_
   ...  place31128/X (sg13g2_buf_16)  ... 13 buffers ...  4.151 ^ g_lane[0].u_lane/place31097/X
   -2.384   slack (VIOLATED)

Cause
-----

Over 4 ns of the worst path was a buffer tree. The symbol parity and the
lane controls left the sequencer and the schedule as single nets and fanned
out to all four lanes, where they selected rotations and multiplier
operands in the same cycle. Each lane held three 256-bit register sets
(working set, load buffer, store buffer), 1,543 flops of the lane's 14,500
cells, and every register in the kit maps to a reset flop with a mux for
its enable.

Fix
---

* One transfer buffer replaces the load and store buffers. The store of
  word i precedes the load of word i into the same position, so one buffer
  serves both. The specification (Partition timing) was changed, and the
  change was reviewed from the requirements and the changed plan alone
  (review rows R10 to R14).
* Every control that reaches the lanes leaves the sequencer a cycle early
  and is registered in each lane. The parity is kept in each lane, and the
  rotation and sign selects are registered in copies that drive about 8
  bits each.
* The multiplier's last add became a ripple carry, the accumulator lost its
  enable, and the second branch's innovation moved to cycle 1.

Results
-------

Each run is ``make partition-synth partition-place`` into its own build
folder, four threads, the slow corner with 5% derate and the locked
uncertainty, placement parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Cell area (um2)
   * - trial-1
     - 80,421
     - 94,650
     - -2.384
     - -1327.5
     - 1,415,165
   * - area-2 (buffers merged, parity in each lane)
     - 72,507
     - 80,084
     - -0.787
     - -115.2
     - 1,219,545
   * - area-6 (registered selects in each lane)
     - 66,331
     - 74,768
     - -0.320
     - -21.4
     - 1,170,596
   * - area-11 (RTL as committed in 853c2eb)
     - 65,301
     - 73,330
     - -0.109
     - -3.1
     - 1,012,127

.. image:: images/partition_placed.jpg

The bench of the whole block (``signoff run signoff/mlsd.toml --only
lock,design,bench``) passed its nine runs that passed before after each
step, and the partition's own bench passed at all three values of
``LANE_MULTIPLIERS``.

Still open
----------

The synthesized count is still about 5,000 cells over the limit of 54,000
(buffers and ties aside), and the plan's estimate of about 18,000 placed
instances is out of reach with per-survivor Kalman state in registers.
The remaining candidates are the operand storage and muxes (about 800
cells a lane), the reciprocal unit (3,200 cells) and sharing the innovation
adders with the P·v adders. Repeat placements of one netlist differed by
about 0.3 ns while the flow's own scripts were changing, so the WNS
figures above are not a converged series. Hold before the clock tree was
-0.17 ns in area-11. Nothing was routed.
