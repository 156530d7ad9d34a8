Top layout on the handed-off partition: readback path, SRAM clock, setup at global route and the SRAM streams
==============================================================================================================

flow-T22 missed setup at sign-off on the register file's ``readback_valid[0]``
path, missed the skew over every sink of the hierarchy, read -0.032 ns after
global route, and held flow-P21's partition rather than flow-P21b's, which the
hand-off names. This record covers flow-T23, the top built with the flow of
07efb48 on flow-P21b's views and stream, and the check that compares the
partition inside the top with its own hand-off. The build folder of the last
record survived, so flow-P21b's partition was copied into a new folder and
only the top's stages from the floorplan on were run (``make -o`` on the
partition's final database, views, netlist and the technology set-up).

Readback request path
---------------------

On flow-T22 the path from ``u_register_file.access_address[6]`` to
``u_register_file.readback_valid[0]`` missed by 0.061 ns::

    u_register_file.access_address[6]$_DFFE_PP_/CLK  3.3007
    _23586_/Y (sg13g2_nand3_1)                         6.6105   decode beside the register port
    wire13252 ... wire13237 (16 x sg13g2_buf_2)        9.8646
    u_register_file.readback_valid[0]$_DFF_PN0_/D      9.9588   slack -0.0608

The placer put each ``readback_valid`` register beside the one partition pin
that it drives (``readback_valid[0]`` at x 628 um, 1.7 mm west of the decode
at x 2,060 to 2,410 um), so the long wire followed the decode within the same
cycle. The register's output goes straight to the partition, whose own port
register takes it, so it has the whole cycle for that wire. Global placement
now moves each listed register (``input_side_registers`` in
``flow/settings.tcl``) to the middle of the registers and pins that start its
input paths, and the gates that feed only it follow::

    global: u_register_file.readback_valid\[0\]$_DFF_PN0_ moved from (627, 267) to (2278, 144) um, the middle of its 14 startpoints

SRAM clock and the hierarchy's skew
-----------------------------------

The tree stage delays an SRAM towards its registers one buffer at a time,
while it keeps its lead, but only where the SRAM hung on a buffer of its own.
On flow-T22 the output buffer hung straight on ``clknet_3_5_0_clk_regs``, 0.46
ns ahead of its first register on the tree's estimate and 0.507 ns ahead
extracted, so the hierarchy's earliest sink came 0.756 ns before its latest.
The delay now applies to an SRAM on any net.

Setup after global route
------------------------

flow-T22's setup rounds at global route ended at +0.002 ns, and the hold
cells, stronger SRAM drivers, the delay cell before the output buffer's
``A_DIN[7]`` and the diodes placed after them left -0.032 ns on a matched
filter path. The rounds now repair to a margin of 0.05 ns
(``route_setup_margin``).

The SRAM streams in the top's stream
------------------------------------

The new check showed that the top's streams merged the SRAMs wrongly. The
kit's streams of the 1P and 2P SRAMs give 31 of their leaf cells
(``RSC_IHPSG13_*``) the same names with different shapes. The finish stage
read both streams into one layout, which merged each such pair into one cell,
so every SRAM of the top's stream, the partitions' included, carried the
union of both versions. The DEF's placeholder of the 2P SRAM also took the
partition's copy of it on top of its own, because a placeholder cell takes
every later read. flow-T22's top stream against the kit's streams::

    FAIL RM_IHPSG13_1P_256x48_c2_bm_bist ... differs ... (1281 boxes only in the stream, 189 boxes only in the reference, ...)
    FAIL RM_IHPSG13_2P_256x32_c2_bm_bist ... differs ... (1189 boxes only in the stream, 211 boxes only in the reference, ...)

The top's sign-off DRC and LVS read the SRAMs and partitions as black boxes,
and both passed on those streams. The partition's own stream holds one SRAM
type only and matches the kit's. The finish stage now copies each SRAM from a
layout of its own, so that its leaf cells keep their contents under new names
where the names clash, and marks it as a real cell.

Partition match
---------------

``make partition-match``, run by ``make signoff``, compares the partition
cell in the top's stream with the partition's final stream, each SRAM in
either stream with the kit's, and the partition views that the top was built
on with the partition's final views. The top records those views as
checksums before its floorplan (``build/mlsd/partition_views.sha256``). The
streams are compared cell tree by cell tree with KLayout's layout diff,
mapping cells by content. ``make partition-match-cases`` runs in CI on small
streams (``tests/cases/partition_match``).

.. list-table::
   :header-rows: 1

   * - Pair
     - Outcome
   * - flow-T22's top stream, flow-P21's views and stream
     - FAIL on the partition and both SRAMs (the merged leaf cells)
   * - flow-T22's DEF merged again with 07efb48's finish stage, flow-P21
     - pass
   * - the same, flow-P21b
     - FAIL on the slow, typical and fast views and on the partition cell
       (one buffer and its routes)

flow-T22 recorded no checksums, so its record was written afterwards from
flow-P21's views, which it was built on. flow-T23's was written by the
checksum rule's own command after its floorplan stage had run, from the same
files, which no stage changed.

flow-T23
--------

The top ran at 4 threads to the global route and at 9 threads in detailed
route and the ECO rounds. The readback registers moved as planned, the
output buffer's clock hung on ``clknet_5_23_0_clk_regs`` 0.278 ns ahead of
its first register on the tree's estimate (0.46 ns on flow-T22), and the
setup rounds at global route ended at +0.043 ns::

    grouted: setup round 3, worst setup slack 0.043 ns
    grouted: 6 drivers of SRAM inputs strengthened, 0 delay cells put before their pins

Detailed route ended with 0 markers in 3,437 s, and the antenna stage
repaired 12 nets. Extracted, the routed database read -0.187 ns on the
matched filter's paths into partition 2's dispatch queue. The first ECO
round took it to +0.015 ns. The second round split a net over the fanout
limit (``fanout13124``, 10 loads against 8) with a buf_1,
and clocked 11 registers a buffer later. Its estimate passed, and extracted
it read -0.611 ns::

    fanout13124/X (sg13g2_buf_4)    2  0.129  0.219  0.304  7.096
    fanout23449/X (sg13g2_buf_1)    8  0.144  0.912  0.794  7.911
    u_dispatch.g_partition[2].u_queue.head_data[32]$_DFFE_PP_/D   slack -0.611

734dd9e keeps buf_1 out of the ECO repairs. Both rounds ran again on the
routed database, and the second round's buffer became a buf_2, which still
read 0.465 ns on its 0.134 pF and left -0.258 ns. 1329ba1 adds a third
round on the second round's extracted wires, from which the top's final
database now comes. It clocked 6 registers a buffer later, resized the
buffers and routed 13 nets again.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-T22
     - flow-T23
   * - placed setup
     - +0.039 ns
     - +0.036 ns
   * - after the tree
     - -0.000 ns
     - -0.106 ns
   * - global route setup, hold slow / fast
     - -0.032, +0.202 / +0.051 ns
     - +0.043, +0.221 / +0.053 ns
   * - detailed route
     - 0 markers, 3,187 s
     - 0 markers, 3,437 s
   * - routed, extracted setup
     - -0.248 ns
     - -0.187 ns
   * - final setup, hold slow / fast
     - -0.061, +0.171 / +0.057 ns
     - +0.052, +0.184 / +0.051 ns (second round alone: -0.258 ns)
   * - cells
     - 36,084
     - 35,956

Checks on the pair
------------------

These ran on flow-P21b and flow-T23 in the same build folder:

.. list-table::
   :header-rows: 1

   * - Check
     - flow-T22 with flow-P21
     - flow-T23 with flow-P21b
   * - ``make clock-report``, skew over every sink
     - 0.756 ns, FAIL
     - 0.604 ns (2.810 to 3.414 ns), pass
   * - SRAMs ahead of their registers, top
     - 0.298 to 0.508 ns
     - 0.302 to 0.331 ns
   * - ``make correlate-rc``
     - 4.2% / 8.0%
     - 4.2% / 8.6%, pass
   * - ``make flat-timing``, func setup
     - -0.0608 ns, FAIL
     - +0.0210 ns, pass (hold +0.184 / +0.051 ns, shift setup +2.813 ns)
   * - ``make margin-table``, top margins
     - 2.505 / 0.928 / 0.919 ns, one miss
     - 2.347 / 0.781 / 0.726 ns, no miss
   * - ``make partition-match``
     - FAIL
     - pass
   * - ``make check-layout``
     - pass
     - pass
   * - ``tests/scan/run.sh``, all 20 chains
     - pass
     - pass
   * - ``make antenna-gds-mlsd_partition``
     - 3 gates (218.4, 214.4, 200.3)
     - the same 3 gates, 1,466 s at 3 threads
   * - ``make antenna-gds-mlsd``, the top's own nets
     - none
     - one gate, **missed**: the input of ``fanout13591`` (buf_1, net13594) at 200.2 on Metal4, 1,824 s at 3 threads

Sign-off
--------

The partition's whole run on flow-P21b ran twice in this folder. The first
ended SIGNOFF FAIL on its record check alone, because the last record had
dropped the header line of ``runs/signoff.csv`` (restored in a1ac843). The
second, with ``--record`` at 3 jobs, ended::

    SIGNOFF OPEN mlsd_partition (not signed off): 27 passed; open: size

The top's whole run with ``--record`` at 6 jobs ended::

    FAIL  slack        39 of 40 items passed, 240 s
            fail pending/*: nothing fails under the pending row mlsd:slack: remove the row
    SIGNOFF FAIL mlsd (not signed off): 28 passed; failed: slack; open: levels

Setup met at +0.052 ns and hold at +0.051 ns, so the one failure is the
stale pending row of flow-T22's miss, which this record removes. ``signoff
run --only slack`` with the row removed passed 39 of 39 items. The whole
run was not repeated. Its other figures: electrical 19 of 19, DRC clean in
3,338 s, IR drop 0.23% (2.72 mV) at 503.0 mW, clock slew 71.6 ps, port skew
0.201 ns, mutants 30 of 30 and 19 of 20, coverage 100% and 99.8%.

Not done or missed
------------------

- The antenna gate at ``fanout13591`` is new on flow-T23 and was not
  repaired. flow-T22 had no fault at the top's own nets.
- The top's wire values are within 8.6% of its extraction, inside the limit
  of 10% but above flow-T22's 8.0%. They were not refitted.
- The tree stage's setup read -0.106 ns, against -0.000 ns on flow-T22.
  Global route recovered it.
- ``make check-layout``, run by the checks above, rebuilt the partition's
  floorplan, global placement and placement, because the flow files that
  they depend on are newer. They repeated flow-P21's figures (83,669 cells,
  1,187,855 um2), and the partition's final database, stream, views and
  hand-off kept their checksums.
- The flow changes of this record were not run on the partition, and
  ``make signoff`` was not run as one target.
