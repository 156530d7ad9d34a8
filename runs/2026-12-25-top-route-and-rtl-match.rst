Top route on the partition's final views, and the RTL match
===========================================================

The top had been placed and globally routed on the finished partition's
final views (runs/2026-12-24-setup-at-global-route.rst), and its detailed
route was lost at the end of that session. This run routed it again from
the same global-route database, and looked again at the two RTL-match
failures of sign-off's ``rtl`` item.

RTL match
---------

Both levels failed the item on registers that synthesis had removed as
constant while the RTL kept them. Sign-off reads the RTL without folding
constants through registers, so its copy of such a register starts from a
free value, and every register that reads it then differs.

* Top: ``sum_stage[16]`` of the four 13 by 12 matched-filter multipliers,
  whose D input is the constant 1 (the Booth sign correction puts a 1 in
  that column and no carry reaches it).
* Partition: ``u_estimate.b_stage[14]`` and ``u_refine.a_stage[14]`` of the
  reciprocal, which hold bit 14 of the seed. Every seed lies in [2^14,
  2^15), so synthesis ties the bit to 1. A miter of the RTL read against the
  final netlist, with ``b_stage[14]`` free, gives exactly the
  ``u_estimate.sum_stage[3..20]`` and ``carry_stage[4..21]`` that the item
  lists, and no difference with the bit at 1.

9e06e2e makes the RTL say what synthesis found. The multiplier follows the
constant bits of its carry-save rows at elaboration and ties those stage
bits instead of registering them, and it takes ``A_ONES`` and ``B_ONES``
for operand bits that the caller declares always one, which the reciprocal
sets for the seed's bit 14. The reciprocal stages only the seed's low 14
bits. No function changes:

.. list-table::
   :header-rows: 1

   * - Check on the RTL of 9e06e2e
     - Result
   * - bench, both levels, and coverage
     - pass
   * - mutants, top draw
     - 96.7% (29 of 30) and 90% (18 of 20), pass
   * - mutants, partition draw with the port bench
     - 100% (30 of 30) and 70% (14 of 20), pass
   * - four-state reset check (``tests/xcheck/run.sh``)
     - pass
   * - ``rtl`` alone, top netlist of 36ed03c (same top RTL)
     - pass, where it had found ``product[24]`` in 6,823 s; 20 s now
   * - ``rtl`` alone, partition's final netlist (lane change)
     - 685 of 7,485 registers differ, from 759 of 7,488

The routed databases were synthesized from the RTL before 9e06e2e. A fresh
synthesis of 9e06e2e gives 65,531 partition cells (65,254 before) and
19,254 top cells (19,715), since ABC sees a different start, so the next
rebuild of both levels takes the new netlists.

The partition's remaining 685 come from the schedule. It registers several
strobes from the same phase bit, and synthesis keeps one flop for each such
group under one of the names. Lane 3's ``reciprocal_capture`` survives as
``u_schedule.select_a[37]`` (with ``entry_write[6]`` and ``select_a[10]``),
and the ``gain_innovation`` and ``gain_gain`` write strobes survive as
other ``select_a`` and ``tap_write_early`` flops, so the register-by-name
proof compares them with free values. A miter that merges registers of
equal next state proves lane 3's ``reciprocal_q`` and lane 0's gain
registers equal. The netlist of 36ed03c has the same merges and passed, and
the four undecided ``divisor_floor[15]``, new with the lane change, may be
what keeps the proof from closing now. That was not shown. The fix planned
for the next rebuild is one register for each schedule cycle, with the
strobes decoded from it.

Top detailed route on the final views
-------------------------------------

The global-route database of the last record (``grt-T9``: flow of 9de5cab,
+0.002 ns, no overflow) went through detailed route at 11 threads. It
reached 2,709 markers in eight passes, as the run lost at the end of the
last session had, and then took most of the time on a few hundred markers
that the later passes worked in one region at a time (the load stayed at 1
to 3 of the 11 threads)::

  pass     0      1      2     3    4    5    6    7    8 ...  14  17  21  35
  markers 42825 22691 21331 7199 4888 4092 2984 2709 2056 ... 240 1159  81   0

It ended with no markers in 16,908 s, against 5,550 s for the partition.
The marker types of pass 12 were Metal2 spacing and shorts (138 and 228 of
450). Where they lay was not looked at, since the router writes its report
only at the end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - antennas (``flow/route.tcl``)
     - 25 nets, none left after one round, 202 s
   * - extracted, before the ECO
     - setup +0.097 ns, hold +0.187 / +0.030 ns (slow / fast)
   * - ECO (``flow/eco.tcl``)
     - 1 slew miss (2 buffers), 20 hold cells, 43 nets rerouted, no
       markers, 228 s; the flow's check leaves one antenna net
       (``sample_data[1]`` at a new hold cell)
   * - final, extracted
     - setup +0.097 ns, hold +0.193 / +0.051 ns, 34,168 cells, 617,781 um2,
       67.0% of the rows

Clock, wires and sign-off of the top
------------------------------------

``make clock-report`` on both final databases (extracted, slow corner)
passes every limit at both levels::

  ok   insertion to the top's registers and SRAMs     3.594 ns  limit 5.100
  ok   clock pin u_partition_0/clk                    1.386 ns  limit 2.400
  ok   insertion through u_partition_1/clk            3.658 ns  limit 5.100
  ok   skew over every sink                           0.691 ns  limit 0.700
  ok   u_history.u_history_1.u_sram/A_CLK after its 48 registers  -0.172 ns  limit 0.000
  ok   u_merge.u_output_buffer.u_macro/B_CLK after its 22 registers  -0.100 ns  limit 0.000

The skew of 0.774 ns at the clock-tree stage, on the estimate, came out at
0.691 ns extracted. The margin to the limit is 9 ps.

``make correlate-rc`` on the top's final database, routed with its own
values, reads every layer within 1.4% of extraction and the Steiner
estimate 0.3% low. The partition's half of that run already read the
refitted values of 87fa0f8 (Metal5 7.2% high on this route).

``signoff run signoff/mlsd.toml`` with every check but drc, on the final
database of the route above (``-j 10``, partition run beside it at the
start):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, structure, crossings, equiv,
       bench, coverage, mutants, gatesim, power, rtl, routing, macros,
       corners, sdc, constrained, exceptions, electrical, clocks, goals
     - pass
   * - slack
     - pass, setup +0.153 ns (``u_partition_0/dec_bits[9]`` to the merge),
       hold +0.071 ns
   * - ir
     - pass, 0.286% (3.43 mV) at 564.6 mW
   * - lvs
     - clean; failed only on its stale pending row, which was removed
   * - antenna
     - fail: ``sample_data[1]`` on Metal3 at ``hold24828/A``, ratio 239.46
       against 200
   * - parasitics
     - fail: ``tie_net_731`` has partial parasitics at every corner
   * - levels, record
     - open (the partition's run is SIGNOFF OPEN; no top row in
       runs/signoff.csv)

The antenna net is a hold cell's input that the ECO's reroute left too
long, and the ECO had reported it. 4f9c2dc runs the antenna stage's diode
rounds inside the ECO. Run on a copy of the same routed database, it ended
with no markers and no antenna nets in 500 s (setup +0.097 ns, hold
+0.051 ns), and sign-off's antenna item then passed.

``tie_net_731`` joins a tie-low cell to seven pins of the output buffer
SRAM (``B_DIN[20]``, ``B_DIN[19]``, the bit masks and the BIST inputs). The
extraction gives ``B_DIN[20]`` a node that no resistor joins to the rest,
in the flow's extraction of the routed database too, while LVS passes on
the same layout. Where the router's wire and the pin fail to meet for the
extractor was not found.

The same checks on the database of the new ECO (every check but drc,
bench, coverage and mutants, whose inputs did not change) passed, with the
antenna item clean, slack +0.153 / +0.071 ns and IR drop 0.286%, and
parasitics still failing on ``tie_net_731``. The LVS item of that run could
not find the partition's own sign-off report in the copied build folder and
stopped with an error. Run again alone with that report in place, it
passed (366 s).

Flat timing
-----------

``make flat-timing`` on both final databases (the top before the ECO's
antenna round, which added one diode), each level's extraction, the
partition's netlist in all four places, 630 s at 4 threads:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow / fast
   * - func
     - +0.074 ns
     - +0.193 / +0.049 ns
   * - shift
     - +3.179 ns
     - +0.193 / +0.049 ns

Sign-off reads +0.153 ns of setup at the top, on the partition's timing
view, and +0.409 ns inside the partition, so the flat setup figure is the
tighter one by 0.08 ns.

Partition sign-off
------------------

A whole ``signoff run signoff/mlsd_partition.toml -j 6 --record`` on the
lane change's final partition with the RTL of 9e06e2e passed 26 checks and
left size and rtl open, both in signoff/pending: SIGNOFF OPEN. DRC took
2,901 s. It wrote runs/signoff.csv, and the partition's ``record`` row left
signoff/pending.

Not run
-------

* DRC of the top (the run on the routes of 36ed03c was killed after
  9,919 s).
* A rebuild of either level from the RTL of 9e06e2e or on the refitted
  partition wire values.
* ``make signoff`` as one target.

Margin table
------------

``make margin-table`` on the same databases (slow corner; the top before
the ECO's antenna round):

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Stage WNS, ns
     - Largest loss to extraction, ns
     - Endpoints that meet at the stage and miss after
   * - partition, placed / clock tree / global route
     - -0.090 / -0.389 / +0.024
     - 2.945 / 1.885 / 0.623
     - 0 / 0 / 0
   * - top, placed / clock tree / global route
     - -0.948 / -1.748 / +0.002
     - 2.276 / 2.105 / 2.014
     - 0 / 0 / 0

The largest losses are at single endpoints (a lane clock gate's enable
timed on ideal clocks at the partition's placement, and at the top an SRAM
data input at placement and a scan input of the sample registers after); over 99.9% of endpoints they are 1.468, 0.827 and
0.580 ns in the partition and 1.905, 1.201 and 0.634 ns at the top.
