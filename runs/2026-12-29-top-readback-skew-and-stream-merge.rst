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
