Request synchronizer reset and the partition's placement
========================================================

This record covers one new layout of both levels. The register file's
request synchronizer now resets to 1, and the partition is laid out again
with its configuration registers held in the lane band, a smaller core,
stronger drivers on the decision memory's inputs and wire values fitted on
the last layout. Every stage ran from the committed scripts in a clean
clone, with its build folder under ``/var/cache``.

Request held across a short rst_n
---------------------------------

With ``reg_clk`` at 175 ns, a read acknowledged by the ``clk`` side in the
last ``reg_clk`` period before ``csr_ack`` could rise, and ``rst_n`` low for
2 ``clk`` cycles, no ``reg_clk`` edge came between the reset and its
release, so the front end's request was still high when the ``clk`` side
left reset. The request synchronizer reset to 0 while the last-request
register reset to 1, so one edge after the release the request counted as
rising, the ``clk`` side ran the read again and reloaded its read data, and
the front end loaded ``csr_rdata`` 113 ns later::

    [38851000] %Error: mlsd_register_front_end.sv:120: Assertion failed in
    mlsd_tb.dut.u_register_front_end.read_data_stable: 'assert' failed.

313c612 resets the synchronizer to 1 as well. The bench run
``reset_slow_reg`` (``+reg_period_ns=175``) asserts ``rst_n`` for 2 ``clk``
cycles at every delay from 93 to 126 ``clk`` cycles after ``csr_req``, 4
cycles either side of the last ``reg_clk`` period before ``csr_ack``
(97.98 to 122.49 cycles), for a read of CHANNEL_ENABLE_1 holding a value
other than its reset value and for a write, and checks ``csr_ack``, its
number of rises, the value read and the value read back.

.. list-table::
   :header-rows: 1

   * - Register file
     - ``reset_slow_reg``, seeds 12, 1, 2 and 3
   * - 3e5107e (synchronizer reset to 0)
     - each stops on ``read_data_stable`` at delay 98, the first inside
       the period
   * - 313c612
     - each passes, 79,580 cycles, about 0.9 s

The values at the ports are the same either way, so only the assertion
catches the old RTL: with assertions off (``+verilator+noassert``) the run
passes on 3e5107e too. The bench and sign-off both run with assertions on.

A review of this change and of the floorplan change below, from the
requirements and the changed specification only, gave V1 to V5 in
doc/design_review.rst. V1, V2 and V3 needed no change, V4 and V5 changed
the specification's text.

Partition placement
-------------------

The layout of flow-P17d left lane 0's noise adder in the south band beside
the ``process_noise`` registers, the decision memory's address drivers
above the SRAM stack, and a core sized for the repair of the earlier
estimate. Four changes went into one run (flow-P18):

* Global placement holds the 95 configuration registers (R, its floor, Q
  and the initial state) in five rows above the covariance memory's output
  registers, one width apart, as it holds the SRAM output registers.
* The core is sized for a growth of 1.54, the 1.52 of flow-P17d with a
  little room, against 1.75.
* Global route gives each driver of an SRAM input whose slew on the routes
  passes 0.4 ns the next drive of its function, up to three rounds, and the
  ECO rounds do the same on the extracted wires ahead of their repair.
* Both levels' wire values were fitted again on the final layouts of
  flow-P17d and flow-T17b (``make refit-wire-rc``).

The ECO's second round also no longer clocks a register later where the
later clock would pass the level's latest register clock, which had widened
the partition's clock window by 15 registers in flow-P17d.

Four runs stopped on faults of the new code before this one. The
configuration registers' match found 79 of 95, because ``noise_floor`` is
a synchronous-set register (``$_SDFF_PP0_``). The first strengthening
stopped on ``STA-0116 lib_cell must be a single lib cell``, since with both
corners loaded the name matches two cells. The next two, with and without
a new estimate inside the incremental route, stopped the setup repair
that followed on ``EST-0104 inconsistent parasitics state``. Two
trials on the global routes of flow-P17d showed that any cell swap made
outside the resizer stops a later ``repair_timing`` in the same session,
inside or outside an incremental route, while a third showed that on
extracted parasitics ``repair_design`` and hold repair run after it. The
swap now comes after the global route's repairs, and ahead of the ECO's.

The partition placed at -0.069 ns and reached the clock tree at
-0.084 ns. Global route read -0.631 ns on the refitted values before its
repair and -0.006 ns after it, with no overflow, where flow-P17d had read
-1.186 ns. Lane 0 keeps 14 of its 16,632 cells in the south band, and the
noise adder stays in the lane band. Four drivers of the decision memory's
inputs were strengthened at global route and one in the first ECO round.
Detailed route ended with no markers in 2,262 s on 10 threads, and the
antenna stage with no antenna nets. The extracted routed layout met setup
at +0.064 ns, and the final database, after two ECO rounds that clocked no
register later, reads::

    slow  setup wns ns    0.087
    slow  hold  wns ns    0.086
    fast  hold  wns ns    0.047
    cells           85800
    of the rows     48.6%

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Requirement
     - Layout of 858a8b2
     - flow-P17d
     - flow-P18
   * - Setup after global route, estimated
     - met
     - -0.490 ns
     - -1.186 ns
     - -0.006 ns
   * - Setup, extracted, slow corner
     - met
     - +0.054 ns
     - -0.659 ns
     - +0.087 ns
   * - Slew at the decision memory's inputs
     - 0.595 ns
     - within
     - 1.257 ns
     - within (sign-off's electrical check)
   * - Utilization, routed (``check_layout``)
     - 52%, within 3 points
     - 53.5%
     - 45.8% of the rows
     - 47.9% (48.6% of the rows)
   * - Per-layer C against extraction
     - within 10%
     - within 5.5%
     - 8.8 to 29.9% high
     - within 6.8%
   * - Insertion and skew inside the partition
     - 2.7 ns, 0.7 ns
     - skew 0.547 ns over the hierarchy
     - 1.574 to 2.397 ns
     - 1.511 to 3.053 ns

The core is still too large. The cells grew 1.42 times from synthesis
(884,683 to 1,256,262 um2), less than the 1.52 of flow-P17d, because
placement and the ECO rounds repaired less once setup was met, so the
rows are 47.9% full by the layout check, 0.1 points short of its band.

The clock report fails inside the partition. The placer now keeps the
traceback's registers in the south band, beside the decision memory's
output registers, as the specification plans, while the traceback's clock
gate stays in the lane band at y = 1,009 um, near its enable. The tree
below the gate therefore runs round the SRAM stack, which the tree's
estimate does not see, and the first ECO round gave 49 of those
registers a clock buffer of their own as far pins. Two of the traceback's
``state`` registers stand in the lane band at y = 1,735 and 2,007 um::

    clock_report: 7359 sinks of clk, from 1.511 to 3.053 ns after the clock pin
    clock_report:     2.586 ns  u_traceback.state[1]$_DFFE_PP_/CLK
    clock_report:     3.053 ns  u_traceback.state[0]$_DFFE_PP_/CLK
    FAIL insertion to every register and SRAM           3.053 ns  limit 2.700
    FAIL skew over every sink                           1.542 ns  limit 0.700

The next change is to place each clock gate among its registers after
global placement, on the same side of the SRAM stack, and to keep the
traceback's registers together, and to size the core for a growth of
1.42.

.. image:: images/partition_final_configuration_hold.jpg
   :width: 300
   :alt: The partition's final layout of flow-P18

The top
-------

A trial of the top on the partition's clock-tree views (flow-T18a) placed
at -1.040 ns. The worst paths ran through the matched filter's outer
multipliers from the shared coefficient register to ``low_stage``, about
21 gates with 13 buffers between them, all within 150 by 120 um, so the
buffers served no wire. The timing-driven placement had put 3,944 buffers
(``place*``) into the top while its cells were still spread, and kept them.
The top's global placement now takes them out and lets its placement
repair buffer on the final places. The same database then placed at
-0.266 ns, with the register file's ``readback_result`` worst, and reached
-0.054 ns after global route with no overflow. The partition keeps its own
buffers, with which it met setup at global route in flow-P18.

The top then ran on the partition's final views (flow-T18b):

.. list-table::
   :header-rows: 1

   * - Top stage
     - Setup, slow
     - Hold, slow / fast
     - Cells
   * - placed (4,000 buffers of the timing-driven placement taken out)
     - -0.177 ns
     -
     - 33,741 (43.7% of the strip's rows)
   * - clock tree
     - -0.079 ns
     - +0.090 / +0.043 ns
     - 34,699
   * - global route, no overflow
     - -0.003 ns
     - +0.169 / +0.052 ns
     -

The tree hung the SRAMs 0.267, 0.273 and 0.155 ns ahead of their first
registers on its estimate, and read the skew over every sink at 1.498 ns,
because the partition's view carries its own sinks from 1.511 to 3.053 ns.
Detailed route did not converge as flow-T17b's had. It ended its ninth
pass with 1,953 markers after 2 hours on 10 threads, where flow-T17b had
117 after its tenth, 44 minutes in, with about the same global-route
usage (23.6% of the resources against 23.8%, Metal4 at 7.0% against 4.6%).
For part of that time the partition's sign-off runs and the local CI
shared the cores, which slows each pass but does not explain the markers.
The run was stopped there, and its cause is not yet found.

What was not run
----------------

The top's ECO rounds, final database, views and hand-off, its whole
``signoff run``, and the project's clock report, flat timing, margin
table, wire correlation of the top, scan flush on the final netlists and
the layout check of the final top were not run on this layout, because the
top's detailed route did not end in time. The partition's figures above
come from its own final database and its whole sign-off run. The top's
feed points in ``signoff/mlsd.power.toml`` still belong to the old die
(2,819.88 um high, now 2,547.72 um) and must be written again with ``make
power-sources`` before the top's sign-off.

The partition's first whole ``signoff run`` ended SIGNOFF FAIL on ``ir``
only: its feed points had been written for the old outline, and one lay on
no strap (``power.sources: ['TopMetal1', 1233.92, 2271.74] lies on no wire
of VDD``). They were written again with ``make power-sources`` from the
top's floorplan, which places the partitions as the final does, and the
run was repeated. An earlier start had been stopped after 12 minutes,
because the pending list still named the slack and electrical misses of
flow-P17d, which that run reported as rows to remove.

The repeated run ends::

    SIGNOFF OPEN mlsd_partition (not signed off): 25 passed; open: mutants, size

with setup +0.067 ns and hold +0.047 ns, no pin over its slew limit (the
decision memory's worst input 0.239 ns at the typical corner against
0.476), a drop of 0.22% at 110.7 mW, clock slew 58.7 ps, port skew
0.231 ns, and DRC and LVS clean. The mutants stay at 13 of 20 control
mutants caught, the same seven survivors as before.
