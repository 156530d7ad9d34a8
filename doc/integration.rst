Integration notes
=================

This page is for the chip team that places Mossbunker-MLSD. It gives what
the block expects of its surroundings. The ports and registers are in
:doc:`interface`, and the floorplan, clocks and grid in :doc:`plan`.

Outline and pins
----------------

The block is a rectangle of about 2:1. Samples enter on the west edge,
decided bits leave on the east edge, and the register port, both clocks,
both resets and the scan pins are on the south edge. Signal pins are on
Metal3 (west and east edges) and Metal4 (south edge). Nothing of the block
uses TopMetal2, which is left to the chip's grid.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside the block
   * - ``sample_*``
     - ``clk``
     - 2.9 ns each way
   * - ``bits_*``
     - ``clk``
     - 3.2 ns each way
   * - ``csr_*``
     - ``reg_clk``
     - 14 ns each way
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chain 19: ``reg_clk``), shift mode
     - half the shift period

Budgets count from the mean arrival of the clock at the block's port
registers. The input driver is taken as ``sg13g2_buf_2`` and the output load
as 20 fF. The insertion delay from the ``clk`` pin to every register and SRAM
is at most 5.1 ns at the slow corner, and the channelizer and framer are
balanced to it.

Each partition's ports are registered at both ends. Of the 7.142 ns period,
60% (4.285 ns) is the top's, for its register, its wiring to the partition's
south edge and its share of skew, and 40% is the partition's, for the port
buffer, the wire to the register and setup.

Every timing figure of the block, in the flow and in sign-off, uses the
cell Liberty of the installed kit, revision 0.1.4. The copy in the
OpenROAD flow's platform (revision 0.1.3) is up to 7% faster per cell, so
timing read with it looks better than the block is.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous. ``rst_n`` and ``reg_rst_n`` may be
asserted at any time, without a clock, and must stay low for at least two
cycles of their own clock. ``test_mode`` is 0 in use and 1 only in scan
test, where it bypasses both reset synchronizers.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS. The
chip's TopMetal2 grid feeds them where the two cross. That grid must run
horizontally over the whole block, with a VDD line every 100 um starting 25 um
above the die's lower edge and a VSS line every 100 um starting 75 um above
it. The IR drop figures of both levels are computed with feed points at
exactly these crossings (``make power-sources``), so a coarser chip grid
needs a new analysis. The block's share of the static drop is 3% a rail,
split as 1.0% at the top level and 2.0% inside a partition.

Hand-off
--------

``make handoff`` builds the hand-off of both levels, in
``build/mlsd/handoff/`` for the block and ``build/mlsd_partition/handoff/``
for its partition. Each folder holds the files below, named after its level.
The table gives the block's names, and the partition's files are named
alike, such as ``mlsd_partition.lef``. The block's stream already holds its
four partitions and its timing models include them. You need the
partition's folder only to time the block flat, because the block's netlist
and parasitics stop at the four ``mlsd_partition`` instances.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``mlsd.gds``
     - layout of the routed block, with the partitions, the SRAMs and the
       kit's cells merged in
   * - ``mlsd.v``
     - netlist of the routed block
   * - ``mlsd.lef``
     - abstract with the outline, the signal pins and their antenna areas,
       the full TopMetal1 straps as supply pins, and obstructions on Metal1
       to Metal5
   * - ``mlsd_slow.lib``, ``mlsd_typ.lib``, ``mlsd_fast.lib``
     - timing model of the extracted layout at 1.08 V and 125 C, 1.20 V and
       25 C, and 1.32 V and -40 C
   * - ``mlsd_slow.spef``, ``mlsd_typ.spef``, ``mlsd_fast.spef``
     - parasitics extracted with the kit's OpenRCX rules, with the
       capacitance scaled by 1.12, 1.0 and 0.88
   * - ``mlsd_func.sdc``, ``mlsd_shift.sdc``
     - constraints of the functional and the scan shift mode
   * - ``SHA256SUMS``
     - checksums of the files above

Every SRAM in either stream is the kit's own layout, and each partition in
the block's stream is the partition's own stream. ``make partition-match``
compares them cell by cell, and compares the partition's timing views and
abstract that the block was built on with the partition's hand-off.

The timing models carry no derate, so you derate each as a whole, and no
driver on the clock ports, so your timer counts your own clock buffers. Each
corner's model comes from a session of its own, so that no corner borrows
another's delays.

The SDC files are written by the timer from the working constraints on the
final layout, with every value resolved, so any standard timer reads them.
Ports are listed one by one, clocks are propagated, and every input and
output delay counts from a named register clock pin (``-reference_pin``).
That register is the one nearest the mean clock arrival at all three corners
together, which is where the budgets above count from. Times are in ns and
loads in pF. Read the SPEF after the SDC, because OpenSTA times a load that
is set after the parasitics wrongly until they are read again.

The netlist is flat, and each instance keeps its place in the RTL in its
name, such as ``g_lane[0].u_lane/accumulator[0]$_DFF_P_``. The SDC names
pins the same way. A timer that reads ``/`` as a hierarchy divider needs
it escaped, as ``\/``.

The flow reads each SDC again in a clean sta session on the hand-off netlist
and parasitics. It stops unless the file gives the same worst setup and hold
slack at every corner as the working constraints, and it stops on any net of
the netlist that has two drivers.
