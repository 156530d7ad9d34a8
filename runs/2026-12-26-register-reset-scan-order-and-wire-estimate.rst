Register port across rst_n, scan order, the pre-route wire estimate and hand-off
================================================================================

This record covers one new layout of both levels with four changes made
together: the register port's behaviour across a reset of ``rst_n`` alone,
the order of the scan chains, the wire resistance that the partition's
stages use before global route, and the hand-off views of both levels. The
machine of the previous record was replaced, so nothing of its build folder
was left, and every stage ran from the committed scripts in a clean clone
(build folder under ``/var/cache``).

Register port across rst_n
--------------------------

With ``reg_rst_n`` high, ``rst_n`` asserted 0 to 25 ns after the register
file raised its acknowledge let ``csr_ack`` rise one to three ``reg_clk``
edges later while ``rst_n`` was still low. The host then lowered
``csr_req``, the write was not carried out again after the reset, and the
register read its reset value although the write had been acknowledged.
In the same way a read cut by a 2-cycle ``rst_n`` could load ``csr_rdata``
3.7 ns after the ``clk`` side, rerunning the read, had reloaded its read
data, so the reason given on that crossing in both SDCs was false.

619fe94 added a second reset synchronizer of ``rst_n`` on ``reg_clk`` and
a flag behind it that gates the front end's count of the synchronized
acknowledge, and an assertion that read data has stood for two ``reg_clk``
edges when it is captured. The review of that change, from the
requirements and the changed specification only, found two more faults,
U1 and U2 in doc/design_review.rst:

* U1: after an access acknowledged before a short ``rst_n``, the request
  stayed high until the host lowered ``csr_req``, so the ``clk`` side ran
  the access again, and the rerun's short acknowledge could answer the
  host's next read with old data.
* U2: the flag, cleared asynchronously, fed both ``csr_ack`` and the
  ``csr_rdata`` load, which could resolve apart at an edge.

659e68f lowers the request as soon as its acknowledge counts, lowers a
request that a reset cut off and takes it again from the pins, takes none
while the ``clk`` side is in reset, resets the ``clk`` side's last-request
register to 1 so that it never runs a request held across its reset, and
loads ``csr_rdata`` on every edge at which the synchronized acknowledge is
high. An access acknowledged before ``rst_n`` is no longer carried out
again.

The reset run of the bench now asserts ``rst_n`` for 2 and for 40 ``clk``
cycles at every delay from 4 to 27 ``clk`` cycles after ``csr_req``, for a
write and a read, and checks that ``csr_ack`` never rises while ``rst_n``
is low, the value that the register holds or returns after the reset, that
``csr_rdata`` never changes while ``csr_ack`` is high, and a read of
IDENTIFICATION raised as early as the handshake allows after each access.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench run ``reset`` (seeds 6 and 9)
   * - 3725f8f (before)
     - both fail, for example ``csr_ack rose while rst_n was low`` and
       ``40 clk cycles, 12 into a write of address 01 acknowledged after
       it: expected 1300ffff, got ffffffff``
   * - 98ad3ed (flag only)
     - both fail 8 times on a write acknowledged before the reset and run
       again after it (the expectation of 659e68f)
   * - 659e68f
     - both pass; the whole bench takes 13.6 s of simulation

At the specified clocks a zero-delay simulation cannot show U1: the rerun's
acknowledge ends within 4 ``clk`` periods (28.568 ns) of the request's
fall, under one ``reg_clk`` period. With ``clk`` at 8.0 ns, in a run
outside the bench, the next-read check failed on the RTL of 98ad3ed in 2
of 4 seeds. U2 is a race inside one setup window, which no zero-delay
simulation shows either, so both fixes rest on their structure.

Mutants on 659e68f (whole draw 30 of 30, control logic 19 of 20, the
survivor in ``mlsd_partition_readback.sv`` line 43 as before) and coverage
(lines 100%, branches 99.79%) pass.

Scan order
----------

``flow/global_place.tcl`` sorted each clock's flops by band and then by the
position key, and Tcl's stable ``lsort`` left the key in charge, so
consecutive flops lay at about the same x anywhere in the partition's
height. The band's sort now comes last. The chains were still stitched on
the placement without pins, and the timing-driven placement that follows
moved the flops far from where they were ordered, so they are now stitched
again on the flops' final global places. The second stitching left 45
buffers that the timing-driven placement had put on the first chains'
links driving nothing, two of them on nets still named ``scan_out[1]`` and
``scan_out[2]``, which a written netlist joins to those ports (a short
that the new hand-off check found). The stage now removes such buffers and
their nets (47 in the partition and 28 at the top in the final runs).

``scripts/check_layout.tcl`` measures every chain link on the placed
layout, through buffers, and fails a mean link above the 40 um band:

.. list-table::
   :header-rows: 1

   * - Partition placement
     - Chain links
   * - x order (the old sort, rebuilt by ``make check-layout-bad``)
     - 4,787 mm, mean 651 um: FAIL
   * - band order, stitched once (3725f8f)
     - 665 mm, mean 90.5 um, longest 2,502 um: FAIL
   * - band order, stitched again (7e36ae1)
     - 185.1 mm, mean 25.2 um, longest 1,246 um: pass

Wire estimate before global route
---------------------------------

The partition's global placement, placement and clock tree took 5.07e-3
kohm/um, fitted on a test lane with its vias, about 11 times its layers'
extracted 4.44e-4 to 4.66e-4 kohm/um, while the top took the mean of its
layers. Both levels now estimate every Steiner segment at the mean of
their estimate layers in its direction (``estimate_values`` in
``flow/wire_rc.tcl``), for signal and clock nets alike, and the Steiner
capacitance factor is gone (its product with the old capacitance, 2.36e-4
pF/um in the partition, equalled the layers' mean already).

.. list-table::
   :header-rows: 1

   * - Partition stage
     - Layout of 9720f58
     - This flow (7e36ae1, flow-P17d)
   * - placed
     - -1.020 ns (place-P14)
     - -0.226 ns, TNS -1.577 ns, 89,157 cells, 43.0% of rows
   * - clock tree
     - -0.950 ns
     - -0.163 ns, TNS -0.734 ns, 90,789 cells
   * - global route, per-layer values
     - -0.490 ns
     - -1.186 ns, TNS -19.766 ns, no overflow

With a resistance near the extracted one, placement repairs far less
(89,157 placed cells against 104,436 for place-P14 of the same RTL, and
1.27 against 1.49 mm2 of cells). Global route now reads worse than the clock tree:
lane 0's ``covariance_result[*]`` (and lane 3's, -0.85 ns) take
``process_noise`` from the south band's configuration registers, and the
path runs from y = 1,186 um down across both state memories to the south
band (y = 11 to 50 um) and back into the lane band. One of its nets, 325 um
from an ``a21oi_2`` to its buffer, routes at 0.160 pF against 0.086 pF on
the Steiner estimate, at a slew of 1.04 ns. A slew repair on the global
routes (96689f6) made the stage worse, -1.409 ns and TNS -36.4 ns, with
its wire-length buffers on the same paths, and was taken out again
(f86dda4).

Detailed route ended with no markers in 2,125 s on 10 threads, and the
antenna stage with no antenna nets. The extracted routed layout read
-0.865 ns, the first ECO round -0.787 ns, and the second, which clocked 15
registers a buffer later, ended the final database at -0.659 ns (TNS
-8.202 ns) with hold +0.187 / +0.045 ns, 91,539 cells and 45.8% of the
rows. Every path that misses still ends at lane 0's
``covariance_result[*]``, now from its own ``covariance_diagonal``
register through the noise adder, whose cells lie in the south band::

    g_lane[0].u_lane/g_multiplier[1].covariance_diagonal$_DFF_P_/Q   3.249
    g_lane[0].u_lane/_13719_/Y (nand2_2)                              4.113
    g_lane[0].u_lane/_13869_/Y (a21oi_2)                              8.716   0.840 on one net
    g_lane[0].u_lane/wire34883/X (buf_8)                              9.211
    slack (VIOLATED)                                                 -0.659

The ECO's repair could not buffer these nets (``RSZ-0075 makeBufferedNet
failed`` for each driver on the path). Lane 0 has 352 of its 17,123 cells in
the south band (y below 75 um), the other lanes 0 to 19, and 10 of the 16
``process_noise`` port registers sit there beside their pins: the
registers hold lane 0's adder there and the adder holds the registers. The next change is to hold the configuration
port registers in the lane band at global placement, as the SRAM output
registers are held, and to shrink the partition's core, whose rows the
smaller repair leaves 45.8% full against the 52% that the specification
sets.

.. image:: images/partition_final_wire_estimate.jpg
   :width: 300
   :alt: The partition's final layout of flow-P17d

The top
-------

A trial of the top on the clock-tree views of flow-P17d (flow-T17a) placed
at +0.591 ns and reached global route at +0.082 ns with no overflow. The
top then ran on the partition's final views (flow-T17b):

.. list-table::
   :header-rows: 1

   * - Top stage
     - Setup, slow
     - Hold, slow / fast
     - Cells
   * - placed
     - +0.398 ns
     -
     - 32,173 (44.1% of the strip's rows)
   * - clock tree
     - +0.143 ns
     - +0.141 / +0.048 ns
     - 33,146
   * - global route
     - +0.010 ns, no overflow
     - +0.195 / +0.051 ns
     -
   * - routed, extracted
     - +0.223 ns
     - +0.105 / -0.007 ns
     - 34,492
   * - final (two ECO rounds)
     - +0.234 ns
     - +0.179 / +0.024 ns
     - 34,661 (47.9% of the rows)

Detailed route ended with no markers in 3,935 s on 10 threads. The first
ECO round took 12 far clock pins onto buffers of their own and put 97
diodes at the input ports' gates, and the second found nothing to repair.
The top's chains end on ordinary registers (``u_register_front_end.
csr_rdata[14]`` for the ``reg_clk`` chain), and 28 loadless buffers came
out after its second stitching.

.. image:: images/top_final_register_reset.jpg
   :width: 600
   :alt: The top's final layout of flow-T17b

Hand-off
--------

``make handoff`` writes, for each level, the GDS, netlist, LEF abstract,
Liberty and SPEF of each corner and an SDC of each mode with every value
resolved, and reads each SDC again in a clean ``sta`` session. The
integration notes list the files under Hand-off.

Sign-off and the project's checks
---------------------------------

A whole ``signoff run --record`` of each level (kit Liberty, as in the
previous record) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Failed or open
     - Figures
   * - partition (flow-P17d)
     - SIGNOFF FAIL, 23 passed
     - slack (setup -0.659 ns), electrical (15 decision-memory address
       pins, 1.257 ns against 0.595), mutants (control 13 of 20); size
       open (65,520 against 54,000)
     - hold +0.187 / +0.045 ns, clock slew 148.9 ps, port skew 0.399 ns,
       IR 0.16% (1.94 mV) at 117.6 mW, DRC clean (3,240 s), LVS clean
   * - top (flow-T17b)
     - SIGNOFF OPEN, 29 passed
     - levels open (the partition's run fails)
     - setup +0.234 ns, hold +0.179 / +0.024 ns, clock slew 62.9 ps, port skew 0.127 ns, IR 0.21% (2.48 mV) at 533.1 mW, DRC clean (3,176 s), LVS clean, crossings pass with the new reset synchronizer

The partition's run had no lock beside its clone, so its lock check read
N/A; ``signoff lock`` passes on the same commit, and the top's run, with the
lock beside it, passed it.

.. list-table::
   :header-rows: 1

   * - Project check (both final databases)
     - Result
   * - ``make clock-report``
     - FAIL: skew over every sink 0.904 ns (limit 0.7), the partition's
       sinks 1.574 to 2.397 ns from its view after its second ECO round
       clocked 15 registers a buffer later; the output buffer's clock pins
       0.027 ns after its 22 registers. Insertion 3.636 ns to the top's
       registers, partition pins 1.364 to 1.445 ns, up to 3.842 ns through
       them
   * - ``make correlate-rc``
     - FAIL: partition capacitance 8.8 to 29.9% above extraction per layer
       and the estimate's 14.0 to 20.0%; top Metal4 capacitance 10.1%, its
       estimate within 6.9%; resistance within 3.0% at both levels
   * - ``make flat-timing``
     - FAIL: func setup -0.659 ns (the partition's path); hold +0.179 /
       +0.024 ns; shift setup +3.805 ns; every driver with a load
       annotated
   * - ``make margin-table``
     - losses 2.994, 1.816 and 0.770 ns (partition), 3.000, 0.905 and
       0.832 ns (top); 1 and 14 partition endpoints meet at placement and
       at the clock tree and miss after extraction
   * - ``tests/scan/run.sh`` on both final netlists
     - every chain of the partition and all 20 of the top shift through
   * - ``tests/xcheck/run.sh``, ``make check-layout``
     - pass; the top's chains 82.3 mm, mean 20.0 um a link
   * - ``make handoff``
     - pass (658 s): each level's 11 files and their checksums; every SDC read again in a clean ``sta`` session gives the working SDC's worst slacks, with no net of two drivers
   * - ``make flat-timing-bad``, ``correlate-rc-bad``, ``clock-report-bad``
     - each refuses its bad inputs: one partition's parasitics left out and a 2 ns ``clk`` period; Metal3 capacitance 30% low, an estimate 30% low in capacitance or at 11 times the resistance, and missing, empty and unparsed tables; a lowered insertion limit

The first run of ``make flat-timing`` counted 427 unannotated drivers and
failed on them: all drive nothing (an unused SRAM read port, and a clock
leaf buffer whose registers the ECO moved, which is left in the layout).
e97aa4f counts only drivers with a load.

Not run, and open
-----------------

* ``make signoff`` was not run as one target. Every stage ran through make
  from a clean clone, with ``-o`` on the partition's floorplan once the top's
  RTL changed, since that stage reads the top's synthesized netlist for the
  partition's pins and the change did not touch them.
* The partition misses setup, slew, skew, utilization, wire correlation and
  the control mutants' bar, as above. The layout of 858a8b2, whose RTL is
  older, is not rebuilt.
* The U1 and U2 fixes rest on their structure at the specified clocks, as
  described above.
* The stricter antenna deck of the tool notes was not run on the new top's
  GDS.

