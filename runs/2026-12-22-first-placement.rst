First placement of both levels
==============================

Commit ac92e09, ``make THREADS=4 partition top`` in a fresh clone: Yosys
synthesis, floorplan with the SRAMs placed by query, scan replacement, the
TopMetal1 grid, global and detailed placement, the partition's views (LEF
and one Liberty file per corner, each written in its own session), then the
top placed around the four partitions. Timing is at the slow corner with
placement parasitics, 5% derate, the locked uncertainty and ideal clocks.
Nothing was clock-tree built or routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``mlsd_partition``
     - ``mlsd``
   * - synthesized cells (limit)
     - 65,301 (54,000)
     - 20,803 (39,000)
   * - die (um)
     - 1027.20 x 1908.90
     - 4215.36 x 2143.26 (1.97:1)
   * - utilization at the floorplan, after scan
     - 51.9%, 54.6%
     - 51.1%, 57.3%
   * - placed cells, cell area (um2)
     - 73,330, 1,012,127
     - 25,505, 421,888
   * - setup WNS, TNS (ns)
     - -0.109, -3.114
     - +0.037, 0.000
   * - hold WNS before the clock tree (ns)
     - -0.17
     - -0.68

.. image:: images/partition_placed.jpg

.. image:: images/top_placed.jpg

The top's worst setup path runs from the sample pin register through the
queue's write select into the sample queue (0.04 ns of slack). Its worst
hold path ends at the output buffer SRAM's data input, which needs 0.93 ns
of hold at the slow corner. The plan expects these SRAM holds to be fixed
by hold cells in front of the pins after the clock tree.

.. code-block:: text

   Endpoint: u_merge.u_output_buffer.u_macro
     0.297 ^ u_merge.u_output_buffer.u_macro/A_DIN[15] (RM_IHPSG13_2P_256x32_c2_bm_bist)
     0.925    0.975   library hold time
                     -0.677   slack (VIOLATED)

The partition's layout check (``make check-layout-partition``) passed every
floorplan and scan target: SRAM orientations and order, keep-outs, pin
edges and layers, nothing on TopMetal2, 6,741 scan flops with their scan
pins connected, four chains, and all 96 SRAM output registers within 50 um
of their pins. Its synthesized cell count is listed as an open miss. The
partition is 27% wider and 44% taller than the plan's 810 by 1,330 um,
because its logic is about twice the planned size.

Placement parasitics here come from the technology LEF's wire values. A
later fit of wire resistance and capacitance to the kit's extraction rules,
on a routed test block, gave about 1.86e-4 pF and 5.08e-3 kOhm per um,
roughly twice the capacitance and nine times the resistance of the LEF.
With the fitted values, in a flow whose changes were not committed, the
partition read -1.595 ns (TNS -415.9 ns) and the top -0.090 ns, so the
slack in the table above is optimistic and the -0.36 ns aim is not shown
met. The worst fitted paths run from the schedule's controls through an
operand select and a carry chain into the covariance and tap registers.

Not run: the top's layout check in CI, clock trees, routing, extraction,
sign-off timing, power, IR drop, DRC and LVS.
