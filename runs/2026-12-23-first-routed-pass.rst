Rebuild from the checkout, tied pins and the routed pass
========================================================

The build folder was empty at the start of this run, so every stage of both
levels was rebuilt from the committed files. Synthesis of the partition gave
65,831 cells, where the record of 07b517b gives 65,728 for the same RTL and
scripts, so the placement at 5 threads is not the one of E5 in
runs/2026-12-23-partition-vertical-wiring.rst either (placed setup -0.990 ns
against -0.497 ns, 95,985 cells against 94,370). The cause of the different
count was not found. Figures in this record come from the rebuilt databases.

.. image:: images/partition_placed_36ed03c.jpg
   :width: 300
   :alt: The placed partition of 36ed03c, tap memory at the north edge, covariance and decision memories above the south band

.. image:: images/top_placed_36ed03c.jpg
   :alt: The placed top of 36ed03c, the four partitions' early views in a row above the strip

Global route overflow on Metal3
-------------------------------

On that placement the global route of 50c82e0 (0.3 of Metal2 and 0.15 of
Metal3 held back) ended with 25 overflows after its 30 extra passes. Every
one is horizontal and lies in the south band, in two columns of global cells
at x 296 to 302 um and 964 to 970 um, from y 0 to 88 um::

  violation type: Horizontal congestion
    comment: capacity:24 usage:26 overflow:2
    bbox = (963.9000, 44.1000) - (970.2000, 50.4000) on Layer -

The decision memory spans x 282 to 985 um above the band, so these columns
are the mouths of the two side channels, where every connection between the
lanes and the south band turns east-west. 36ed03c holds 0.05 of Metal3 back
in the partition instead of 0.15. On the same clock-tree database, 0.05
routed without overflow, and a run at 0.10 was still in its extra passes
after 20 of them when it was stopped.

Tie cells far from their pins
-----------------------------

After the clock tree the partition read a slew of 3.38 ns at
``u_tap_memory.u_macro/A_BIST_ADDR[0]`` and 0.96 ns at two pins of
``u_covariance_memory.u_macro/B_DIN``, and the top 0.88 ns at
``u_history.u_history_1.u_sram/A_BIST_WEN``, against the SRAMs' 0.38 ns.
Each is a constant input. The placement script gave each group of up to
eight tied pins a tie cell, but it grouped the pins by their cell's origin
and split the groups by count alone, so one group held six pins of the
output buffer at x 4,462 um and the history memory's pin at x 627 um, and
its tie cell stood at x 3,910 um::

  tie_net_544
    u_merge.u_output_buffer.u_macro  A_BIST_ADDR[0..5]  4462160 11340
    u_history.u_history_1.u_sram     A_BIST_WEN          627300 11340
    tie_544 sg13g2_tielo             L_LO               3909600 11340

36ed03c groups the pins by their own position and splits any group wider or
taller than 40 um. The partition then has 3,180 tie cells, and no SRAM pin
is over its slew limit after the clock tree.

.. list-table:: The partition's stages at 36ed03c (5 threads)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS slow / fast
     - Cells
   * - placed
     - -0.990 ns
     -
     - 97,812
   * - clock tree
     - -0.61 ns
     - +0.04 ns
     - 99,581
   * - global route (estimated)
     - +0.374 ns
     - +0.090 / +0.014 ns
     - 99,581 and fill

The global route has no overflow and 10.95 m of wire::

  Layer         Resource        Demand        Usage (%)
  Metal2          568063        440239           77.50%
  Metal3          903475        375965           41.61%
  Metal4          962027        565495           58.78%
  Metal5          974360         69209            7.10%

scripts/clock_report.tcl on that database (estimated wires) reads 7,177
sinks from 2.293 to 2.904 ns after the partition's clock pin: insertion
2.904 ns against 2.7, skew 0.611 ns against 0.7, and every SRAM clock pin
0.149 to 0.225 ns ahead of its output registers.

The top, on the early views of this clock tree, placed at -0.700 ns (a
recovery path through the reset tree, with ideal clocks) and routed globally
with no overflow, setup +0.247 ns and hold +0.111 / +0.051 ns. One net is
still over the slew limit there: ``net18365`` runs 1,080 um from the
``sg13g2_buf_16`` repair buffer ``wire18371`` to three loads under the
samples' pins, at 1.16 ns against 0.5.

ECO stage on the routed database
--------------------------------

74eb76b adds ``flow/eco.tcl`` between detailed routing and finishing. It
extracts the routed database with the kit's rules, and where a slew,
capacitance or fanout limit or a setup or hold check is missed it repairs
them with the resizer on the extracted wires, legalizes only new and resized
cells, takes the wires off every touched net and routes those nets again.
Fill is taken out ahead of the timing, because any edit of the database
after the parasitics are read stops the resizer with ``EST-0104
inconsistent parasitics state``, which a first dry run on the top's
global-route database showed. The second dry run, with placement
parasitics and stopped before detailed routing, repaired, legalized and
rerouted 1,760 nets globally without error.

Detailed routes
---------------

Both levels were detail-routed side by side, the partition at 10 threads
and the top, on the partition's early views, at 4. Both reached no markers,
but both were still in their first round of antenna repair when the session
had to land, so neither level has a routed database, GDS, ECO run or final
views from this run, and no whole sign-off run was made.

The partition's passes ended with these marker counts, the first taking 28
minutes and the later ones 6 to 10, and the 33rd with none (16,786 s)::

  130,216  104,228  103,427  35,564  17,876  8,897  4,791  3,081  2,009
    1,083      530      251     195     178    167    152    148    148
       77       58       33      24      22     22     22     22     19
       12       12        1       1       1      0

The antenna check then found 260 nets over the ratio, against none after
the global route's repair, and the first repair round was running when the
run was ended.

Against route-G3 of the last record (114,368 and 6,328 after its first and
eighth passes) the first pass starts higher, but the fifth to eighth end
lower (8,897 and 3,081 against 11,272 and 6,328). From the 13th pass the
count fell by only a few a pass, and the last 33 markers took 12 passes.
Which places held them was not examined, since the router writes its marker
report only at the end.

The top reached no markers after 39 passes (13,349 s, against 11,699 s for
the route of a66b3b4), from 40,662 after the first, and held one marker for
seven passes before the last. The antenna check then found 42 nets, and the
first repair round brought 4,440 markers back, one after its 23rd pass, when
the run was ended.

Other results
-------------

The partition's mutant draw still catches 13 of 20 control mutants. Each of
the seven survivors was worked through, and no legal input tells any of them
apart from the design. ``tests/formal/run.sh`` proves for two of them that
the registers they change are read only before the change shows, and fails
as it must with a reader added one cycle later. A model test shows that the
covariance halves that four of them write stay zero. The reasons stand in
signoff/pending.

``.ci/run`` on a fresh clone of 9c78e10 with an empty HOME: 21 passed, 0
failed.

Not run
-------

The ECO stage on a routed database, the finish stage, the partition's final
views, ``make signoff`` and the whole sign-off runs of both levels, flat
timing, the margin table, the wire correlation and IR drop on routed
databases. The partition's detailed route (4.7 hours to no markers, then antenna
rounds) takes longer than a working session that also has to build, extract
and sign off, so the next run must start it first, or save the routed
database before the antenna rounds, and cut the antenna nets that the
detailed route leaves (260 here, against none after global routing).
