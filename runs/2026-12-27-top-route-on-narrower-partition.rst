Top routed on the narrower partition's views
============================================

This record covers the top of flow-T19 on flow-P19's final views from its
detailed route to its first ECO round, and a sign-off run and the
hierarchy's own checks on a final database built ahead of the ECO rounds. The partition is the one described in
runs/2026-12-27-traceback-clock-and-narrower-partition.rst, unchanged.

Detailed route
--------------

flow-T19's detailed route had been stopped after its tenth pass by the
last landing, and its global-routed database was kept. The route was
started again from that database in the same clean clone, at 11 threads
with nothing else running. The stages up to global route ran on the flow
of 8a004c5, and every later stage on 3cb27bf. Main's flow differs from
3cb27bf only in renaming a stray port net at global placement, which finds
none on the top (the final stage's own check renamed none).

The router is deterministic across thread counts here: its first ten
passes repeated the stopped run's counts exactly. It ended with no marker
after its nineteenth pass, in 8,616 s::

    pass   0      1      2      3     4     5     6    7    8    9
         37714  17299  15764  3174  1728  1369  1046  978  775  643
    pass  10     11     12    13    14    15    16   17   18
           264    202     74    68    68    26    12   12    0

flow-T17b, on the wider partition of flow-P17d, ended after its
seventeenth pass in 3,800 s. The early passes of flow-T19 took twice the
processor time of flow-T17b's, and the late ones ran on two or three
cores while a few worker tiles finished, so more threads shortened them
little.

The antenna stage found 9 nets over the ratio, repaired them in one
round and routed again to no marker and no antenna net, in 1,828 s.

ECO rounds
----------

Extracted before the ECO rounds, the top missed setup by 0.511 ns on 73
endpoints (TNS -11.065 ns), and met hold (+0.117 ns slow, +0.029 ns fast).
The worst path runs from partition 0's decided-word register in the strip
(``g_decided[0].u_slice.out_data[1]``) to the merge at the east end, about
4 mm, through 28 repeaters::

    eco: partitions                               2.815 to 3.386 ns
    eco: u_matched_filter.u_clock_gate.u_cell     3.061 to 3.246 ns at 1 roots, -1 delay buffers
    eco: free                                     2.625 to 3.133 ns at 1 roots, +2 delay buffers
    eco: 100 diodes beside the gates of 100 input ports
    eco: 419 nets to route again

The first ECO round resized 116 cells, added 15 fanout buffers, 16 hold
buffers, 10 clock buffers and 2 delay buffers at the free registers' root,
and rerouted 419 nets. Its detailed route started from 13,028 markers,
against 923 on flow-T17b's first round, and reached none after 23 passes
in 2 hours 33 minutes (up to 19 minutes a pass, mostly on two or three
busy cores)::

    13028 3274 2825 1968 1503 1141 1054 954 887 688 384 198
    101 21 15 11 11 11 5 3 2 2 0

The round then found 3 antenna nets and was routing them again when this
work landed, which stops it. So the second round, the final database, the
views and the hand-off of this top were not reached.
Most of the first pass's markers were shorts, 4,934 on Metal3, 2,364 on
Metal5 and 1,941 on Metal2. Where they stood was not read.

Sign-off and the hierarchy's checks before the ECO rounds
---------------------------------------------------------

So that the routed layout's other figures were known, a second clean clone
built the top's final database from the antenna stage's
(``make top-final FINAL_FROM=routed``) and ran the whole sign-off and the
hierarchy's checks on it. These figures are of a database that the ECO
rounds still change, and are not the layout's hand-off figures.

The whole run on that database::

    PASS  structure    6 of 6 items passed, 109 s
    PASS  routing      6 of 6 items passed, 395 s
    PASS  bench        16 of 16 items passed, 404 s
    PASS  equiv        6 of 6 items passed, 473 s
    FAIL  electrical   13 of 19 items passed, 482 s
            fail fanout/func/slow_1p08V_125C: 4 pins over; worst fanout_split_1/X 24 (at most 8), fanout_split_2/X 23 (at most 8)
    FAIL  slack        38 of 39 items passed, 492 s
            fail setup/func/slow_1p08V_125C: -0.51072 ns (at least 0), g_decided[0].u_slice.out_data[1]$_DFFE_PP_/Q to u_merge.merge_word[1]$_DFF_P_/D; 73 of 9017 endpoints miss, by 11.07 ns in all
    PASS  clocks       16 of 16 items passed, 585 s
    PASS  lvs          12 of 12 items passed, 876 s
    PASS  gatesim      24 of 24 items passed, 904 s
    PASS  ir           2 of 2 items passed, 976 s
    PASS  mutants      2 of 2 items passed, 1941 s
    PASS  drc          3 of 3 items passed, 5313 s
    OPEN  levels       0 of 1 items passed, 0 s
    FAIL  record       13 of 19 items passed, 0 s
    SIGNOFF FAIL mlsd (not signed off): 26 passed; failed: slack, electrical, record; open: levels; not applicable: lock, frozen, rebuilt, faults

Every other item passed (design, size, placement, grid, antenna,
crossings, parasitics, corners, macros, constrained, sdc, exceptions,
power, coverage, rtl, goals). The record item compares the figures with
those of flow-T17b in ``runs/signoff.csv``, which this layout changes
(die area, power 502.29 mW against 533.06, setup), and levels is open on
the partition's verdict. The worst static drop was 2.58 mV on
VDD and 2.26 mV on VSS (``ir/VDD.log`` and ``ir/VSS.log``). This clone had
no lock folder beside it, so the lock item was not applicable there.

One of sign-off's six DRC decks wrote 8 Metal4 minimum-area markers
(M4.d, 0.144 um2) into its report (``drc/extra5.lyrdb``), and the DRC item
passed with them. They stand two in each partition at the same place,
0.2 by 0.57 um, 2.79 um above the partition's south edge. In the
partition's own GDS each is a Metal4 box of that size whose upper end is
joined by the Metal4 pads of a Via3 and a Via4 cell, 0.1459 um2 when
merged. Sign-off's DRC copy (``drc/checked.gds``) holds the box, flattened
into the top cell, but not the two via cells, and a KLayout probe (not
committed) found all eight shapes merged with their pads in the top's
own GDS. Why the item passes with the markers in the deck's report was not
read.

The stricter copy of the kit's antenna deck from sign-off's tool notes,
run with KLayout on the top's GDS before ECO (52 minutes), reported three
gates, all inside the partition's own layout and none on the top's nets,
with cumulative ratios of 218.3, 200.5 and 200.4 against 200 (the
partition at local (311.7, 2025) um, (413.8, 1276) um and (941.9, 614) um).
The tool notes let a ratio up to 220 stand, and all three are within it.

.. image:: images/top_routed_narrower_partition.jpg
   :alt: The top's final database built from its antenna stage: the four partitions in a row and the strip along the south edge

The project's checks on that database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - partition passes; top: 4,046 sinks 2.625 to 3.246 ns after ``clk``,
       partition clock pins 1.295 to 1.397 ns, every SRAM 0.175 to 0.323 ns
       ahead of its registers, skew over every sink **0.761 ns** against
       0.7 (the history SRAMs at 2.625 ns to partition 1's latest sink at
       3.386 ns): fail
   * - ``make correlate-rc``
     - partition within 4.3%; top Metal4 capacitance **13.1%** below
       extraction (0.1931 against 0.2223 fF/um), every other layer and
       estimate layer within 4.9%: fail
   * - ``make flat-timing``
     - func slow setup **-0.511 ns**, hold +0.117 / +0.029 ns, shift met,
       no unannotated driver: fail
   * - ``make margin-table``
     - top margins 2.420, 1.177 and 0.525 ns at placement, clock tree and
       global route, with 42, 66 and 73 endpoints that met a stage failing
       on this unrepaired database; partition no miss
   * - ``tests/scan/run.sh top``
     - all 20 chains flushed through the top's and partition's netlists:
       pass
   * - ``make check-layout``
     - both placed levels: pass

The ECO rounds are built to close the first three. The first round moved
the free registers' root by two delay buffers, toward the partitions'
window, and the repair works on the merge path. The top's Metal4
capacitance is another matter: its wire values were fitted on flow-T17b,
whose die was 336 um taller, and the strip of flow-T19 packs its vertical
Metal4 runs closer, so the estimate before routing reads Metal4 13.1% light.
A refit on this layout would make the comparison circular, so the values
stay as committed and the miss is listed. The next top run needs values
that hold for its own layout.

The strip's fanout split at global route moves one group of loads behind
one buffer, so the two nets of 48 and 46 loads kept 23 to 25 on each side
(``wire17749`` and ``max_length17750``, and ``fanout_split_1`` and
``fanout_split_2`` behind them), which sign-off's fanout check counts on
this database. The first ECO round's design repair buffered 10 nets over
the fanout limit (RSZ-0035, RSZ-0038). Whether these four pins are within
the limit after it was not measured, because the round did not finish.

Not run, and open
-----------------

* The top's ECO rounds did not finish (the first was in its antenna
  repair), so its final database, views,
  hand-off and whole sign-off run on the repaired layout, and the
  hierarchy's checks on it, were not run.
* On the database before the ECO rounds: setup -0.511 ns, hierarchy skew
  0.761 ns and four pins over the fanout limit, which the rounds are built
  to close, and the top's Metal4 capacitance 13.1% light, which they are
  not.
* The whole sign-off runs of flow-P19 (last session) ran with no lock
  folder beside the clone, so their lock item was not applicable. The lock
  item passed in a run of ``--only lock`` on both levels in the same
  clone, and in the local CI.
* The 8 Metal4 minimum-area markers in the report of sign-off's DRC deck,
  with the DRC item passing, are explained only as far as above.
