Top placement with its padding, and the partition's hold at global route
=======================================================================

The build folder of the last record was gone at the start of this work, so
both levels were built again from committed files in clean clones under
``/var/cache``. The partition of flow-P20 and the top of flow-T20 are the
result. This record covers the causes of the misses that the top's
placement and global route carried since flow-T19, the partition's hold at
global route, and a slew miss that the partition's ECO rounds left.

Partition, flow-P20
-------------------

Main's flow of 0dec9fa repeated flow-P19 exactly up to the clock tree: 65,530
synthesized cells, 83,669 placed cells at -0.104 ns, and 85,061 cells at
-0.053 ns with +0.043 ns of fast hold after the tree.

At global route flow-P19 met hold at +0.049 ns after its repair and then
read -0.017 ns at the fast corner. The strengthening of SRAM input drivers
comes after the hold repair, and it made the driver of the covariance
memory's ``B_ADDR[3]`` a ``buf_4`` in place of a ``buf_2``::

    u_covariance_memory.u_macro/B_ADDR[3]   1.347 required   1.330 arrival   -0.017 ns

A new estimate of the routes after the swap, which a hold repair needs,
and a buffer inserted by the resizer both stop on ``EST-0104 inconsistent
parasitics state`` (tried in this work), so 6ecd5be puts a delay cell in front of each
SRAM input whose strengthened driver takes it under the hold margin, built
in the database like the fanout split buffers::

    grouted: delay cell before u_covariance_memory.u_macro/B_ADDR[3], hold slack -0.031 ns
    grouted: 8 drivers of SRAM inputs strengthened, 1 delay cells put before their pins

Global route then read setup -0.197 ns (unchanged; lane 3's
``branch_q_overflow``), hold +0.209 ns slow and +0.050 ns fast. Detailed
route ended with no marker in 2,237 s at 10 threads (49,157, 27,458,
24,756, 1,105, 13 and 0 markers after its passes), against 4,073 s at 8
threads for flow-P19. The antenna stage left no antenna net (710 s).
Extracted, the routed database read setup -0.035 ns and hold +0.146 ns slow
and -0.016 ns fast, which the ECO rounds repair.

The first pass through the ECO rounds reached +0.050 ns of setup and
+0.178 / +0.040 ns of hold on the final database, and its whole sign-off
run failed the slew check on three pins::

    fail slew/func/slow_1p08V_125C: 3 pins over; worst g_lane_gate[2].u_gate.u_cell/SCE 2.541 ns (at most 2.507)

The scan enable reaches the lane clock gates through a ``buf_1`` at the
partition's south edge, with loads up to 1 mm away. Both ECO rounds listed
the three pins among their misses, and ``repair_design`` left them. c673046
strengthens, in each ECO round, the driver of every pin that the repair
leaves over its slew limit. The rounds ran again from the antenna stage's
database, at 12 threads::

    eco: 1 drivers of pins over their slew limit strengthened in round 1
    eco: 275 nets to route again

The second round rerouted 17 nets and clocked four of lane 1's registers a
buffer later. The final database has 85,630 cells and reads, in the flow's
own report, setup +0.050 ns and hold +0.178 ns slow and +0.040 ns fast.

The whole ``signoff run --record`` on it ends SIGNOFF OPEN::

    OPEN  size         1 of 2 items passed, 14 s
    PASS  electrical   19 of 19 items passed, 327 s
    PASS  slack        42 of 42 items passed, 333 s
    OPEN  mutants      1 of 2 items passed, 2407 s
    PASS  drc          3 of 3 items passed, 2690 s
    SIGNOFF OPEN mlsd_partition (not signed off): 26 passed; open: mutants, size; not applicable: frozen, rebuilt, levels, goals, faults, record

Setup is +0.050 ns and hold +0.179 ns slow and +0.050 ns fast in both
modes, the IR drop 0.16% (1.95 mV) at 110.5 mW, the clock slew 46.7 ps and
the port skew 0.351 ns. The control mutants are 13 of 20, with the same
seven survivors as on flow-P19, and the cell count 65,520 against 54,000,
both listed in ``signoff/pending``. The project's checks on the same
database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scripts/clock_report.tcl``
     - 7,359 sinks 1.672 to 2.100 ns after the clock pin, skew 0.428 ns,
       every SRAM 0.040 to 0.166 ns ahead of its registers: pass
   * - ``make correlate-rc``, the partition's half
     - every layer and estimate layer within 4.2% (Metal3 capacitance): pass
   * - ``make margin-table``, the partition's half
     - margins 3.372, 1.344 and 0.796 ns at placement, clock tree and
       global route, no endpoint that met a stage failing after extraction
   * - ``scripts/check_layout.tcl`` on the final database
     - 51.9% of the core less SRAMs, 7,161 scan links of 164.5 mm: pass
   * - ``tests/scan/run.sh partition`` on the final netlist
     - all 4 chains shift through

The halves of the hierarchy's checks were run by hand with the Makefile's
commands, because the targets need the top's final database too.

Top on the clock-tree views
---------------------------

Trials ran the top on flow-P20's clock-tree views (the same as flow-P19's,
since the two repeat up to the tree) to global route. The first repeated
flow-T19b, and each later one adds one change to the one before:

.. list-table::
   :header-rows: 1

   * - Trial
     - Placed setup
     - Clock tree setup
     - Global route setup, fast hold
   * - main's flow of 0dec9fa, the matched filter's 502 registers legalized without padding
     - -0.566 ns (+0.003 ns before legalizing)
     - -0.454 ns
     - -0.230 ns after the setup rounds
   * - trial-T20a: global placement with the padding, and a setup repair after legalizing (17d8b8d)
     - +0.014 ns
     - -0.149 ns
     - -0.034 ns, +0.051 ns
   * - fanout split into groups of eight (e36b165)
     - the same
     - the same
     - -0.034 ns, +0.050 ns
   * - trial-T20b: grant gates moved to the merge, clock nets split at the tree (dd5cb28, 93bc86f)
     - +0.029 ns
     - -0.409 ns (the matched filter's ``a_stage``)
     - -0.029 ns, +0.054 ns
   * - trial-T20c: decided-word slices held under the dispatch queues (003d024)
     - +0.032 ns
     - -0.109 ns
     - -0.119 ns (-0.018 ns after the setup rounds), +0.052 ns
   * - trial-T20d: fanout split before the routes are timed (1047888)
     - the same
     - the same
     - +0.001 ns, +0.050 ns

The placement repair of main's flow had met setup (+0.003 ns) before the
padding was applied, and legalizing with one free site on each side then
moved the cells of the crowded rows. The global placement now inflates
each cell by the same padding, and the placement repeats its sizing repair
once the places are legal.

The worst path of flow-T19, from partition 0's decided word to the merge,
ran through the merge's grant gates, which the placer had left between the
slices of partitions 0 and 1 (x = 1,840 um). The grant from the merge's
register at x = 3,540 um ran west to them and the chosen word ran back east
to the merge through a chain of ``buf_1`` repeaters. dd5cb28 moves every
gate that feeds only the merge's word registers, or the register file's
readback result, to the middle of its loads after global placement (766
gates), so the words cross the strip on wires alone.

The global route's fanout split of flow-T19 put all 24 logic loads of a
history memory's bit-mask net (24 ``A_BM`` pins, each with its diode)
behind one buffer and left the 24 diodes on the driver. e36b165 keeps the
loads nearest the driver and splits the rest into groups of at most eight,
each diode with its gate::

    grouted: net18840 split, 8 of its 48 loads behind fanout_split_3
    ...
    grouted: net18840 split, 6 of its 48 loads behind fanout_split_8

The register clock's root had 16 loads from the tree builder, which only
the first ECO round split. 93bc86f splits such nets when the tree is
built, as the ECO does. The top's Metal4 capacitance is now flow-T19's
extracted value (a62b7bb).

Both later trials answer what flow-T20 showed at global route (below).
Partition 0's slice kept its accept gate beside the partition and its
``out_valid`` register beside the merge, so the path between them crossed
the strip twice. 003d024 holds each slice's 43 registers in four rows under
its dispatch queue, centred on the partition's decided-word pins. And the
global route's setup rounds had ended at -0.018 ns on trial-T20c, but the
fanout split after them put buffers on paths that the repairs never saw,
which left -0.119 ns. 1047888 splits the nets that the stage's own diodes
take over the limit before the routes are timed, and again after the
antenna repair. Every split of trial-T20d came before the repairs, and the
stage ended where its setup rounds did, at +0.001 ns.

A detailed route of trial-T20b at 4 threads, stopped after two passes,
left 34,982 and 13,496 markers, against 37,714 and 17,299 for flow-T19.

Top on flow-P20's final views, flow-T20 and flow-T21
---------------------------------------------------

A first run on the views of the first ECO pass was stopped in detailed
route when the partition's ECO changed. flow-T20 then ran on the final
views with the flow of c673046, from its floorplan to its hand-off, and
flow-T21 with the flow of 1047888 beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-T19
     - flow-T20
     - flow-T21
   * - Placed setup
     - -0.418 ns
     - +0.018 ns
     - +0.018 ns
   * - Clock tree setup, fast hold
     - -0.350 ns, +0.035 ns
     - -0.194 ns, +0.043 ns
     - -0.109 ns, +0.040 ns
   * - Global route setup, slow and fast hold
     - -0.016 ns, +0.074 / -0.026 ns
     - -0.193 ns, +0.255 / +0.051 ns
     - +0.002 ns, +0.278 / +0.052 ns
   * - Detailed route markers after passes 0 to 5
     - 37,714, 17,299, 15,764, 3,174, 1,728, 1,369
     - 36,703, 13,992, 13,200, 1,244, 445, 145
     - 37,361, 14,560, 14,518, 1,988, then stopped
   * - Detailed route
     - 0 after 19 passes, 8,616 s at 11 threads
     - 0 after 12 passes, 4,786 s at 9 threads
     -
   * - Antenna stage
     - 9 nets, 1,828 s
     - 15 nets, 211 s, no antenna net left
     -
   * - Extracted before the ECO rounds
     - -0.511 ns (73 endpoints), +0.117 / +0.029 ns
     - -0.175 ns, +0.202 / +0.016 ns
     -
   * - First ECO round
     - 419 nets, route from 13,028 markers, 2 h 33 min, not finished
     - 155 nets, 234 s in all
     -
   * - Second ECO round and final, the flow's report
     -
     - 39 nets, 158 s; setup -0.004 ns, hold +0.203 / +0.050 ns
     -

flow-T20's global route missed on one endpoint, partition 0's slice
register ``g_decided[0].u_slice.out_valid``, whose path ran from that
register beside the merge (x = 3,430 um) to the slice's accept gate beside
partition 0 (x = 707 um) and back. The ECO rounds brought it to -0.004 ns
and no further. That path is what 003d024 changes, and flow-T21 met setup
at global route. flow-T21's detailed route was stopped after two passes to
free the cores for flow-T20's sign-off run, and started again from its
global-routed database at 8 threads once that run's DRC left cores idle.
It repeated the first two passes exactly, and was stopped for the landing
with 1,988 markers left after its fourth pass.

The first ECO round of flow-T20 rerouted 155 nets and its whole stage took
234 s, against 2 h 33 min for the route alone of flow-T19's first round.
That round of flow-T19 had 419 nets to reroute on a database 0.511 ns
short, and its route started from 13,028 markers, where flow-T17b's had
923. What made those markers was not read.

Sign-off and the hierarchy's checks
-----------------------------------

The whole ``signoff run --record`` on flow-T20's final database::

    FAIL  slack        38 of 39 items passed, 100 s
            fail setup/func/slow_1p08V_125C: -0.003994 ns (at least 0), g_decided[0].u_slice.out_valid$_DFF_PN0_/Q to g_decided[0].u_slice.out_valid$_DFF_PN0_/D; 1 of 9019 endpoints miss, by 0.003994 ns in all
    PASS  electrical   19 of 19 items passed, 98 s
    PASS  lvs          12 of 12 items passed, 635 s
    PASS  drc          3 of 3 items passed, 3592 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL mlsd (not signed off): 28 passed; failed: slack; open: levels; not applicable: frozen, rebuilt, faults, record

Hold is +0.203 ns slow and +0.050 ns fast, shift setup +3.498 ns, the IR
drop 0.16% (1.94 mV) at 502.4 mW, the clock slew 65.9 ps and the port skew
0.116 ns. Every pin is within its slew, capacitance and fanout limits,
where flow-T19 had four over the fanout limit before its ECO rounds. The
top draws 100% of its mutants and 95% of its control mutants, and
coverage is 100% of lines and 99.8% of branches.

The project's checks on both final databases, run through make in the
same clone:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - partition passes; top: its own sinks up to 3.373 ns, partition
       clock pins 1.313 to 1.406 ns, up to 3.406 ns through the partitions,
       skew over every sink of the hierarchy 0.548 ns, every SRAM 0.299 to
       0.347 ns ahead of its registers: pass
   * - ``make correlate-rc``
     - partition within 4.2%; top within 9.7% (Metal4 capacitance 0.2223
       against 0.2027 fF/um extracted): pass
   * - ``make flat-timing``
     - func slow setup **-0.004 ns** (the slice path), hold +0.203 /
       +0.050 ns, shift setup +3.404 ns, no unannotated driver with a load:
       fail
   * - ``make margin-table``
     - top margins 2.303, 1.144 and 1.071 ns at placement, clock tree and
       global route; one endpoint (the slice register) met at placement and
       fails after extraction, none from the later stages; partition as
       above: pass
   * - ``tests/scan/run.sh top`` on both final netlists
     - all 20 chains shift through
   * - ``make check-layout``
     - both placed levels pass; the top's chains 78.6 mm, 19.1 um a link
   * - ``make top-handoff``
     - the top's 11 files and their checksums; each SDC read again in a
       clean ``sta`` session gives the working SDC's worst slacks

Metal4 is now 9.7% light the other way: flow-T20 extracts 0.2027 fF/um,
between flow-T17b's 0.1931 and flow-T19's 0.2223, so the value taken from
flow-T19 holds within 10% on this layout but with little room.

.. image:: images/top_final_t20.jpg
   :alt: flow-T20's final top: the four partitions in a row and the strip along the south edge

Not run, and open
-----------------

* The top's setup on partition 0's slice path, -0.004 ns on flow-T20.
  flow-T21, which holds the slices under their partitions, met setup at
  global route, and its detailed route, ECO rounds, final database and
  sign-off were not run.
* The partition's setup estimate after global route (-0.197 ns on lane
  3's ``branch_q_overflow``), which its ECO rounds repair.
* A new estimate or a resizer buffer after the SRAM drivers are
  strengthened stops on ``EST-0104``, so the delay cells of 6ecd5be are the only hold repair
  after the swaps. Why the resizer refuses to estimate after a swap was not
  read.
* flow-P20 ran main's flow of 0dec9fa up to the clock tree, the global
  route of a62b7bb and the ECO rounds and final stage of c673046. The
  later changes to those stages act only on a padded level, on the top's
  units or on nets and clock nets over the fanout limit, of which flow-P20's
  logs show none. The global route of 1047888, run again on flow-P20's
  clock-tree database, gave the same cell count, area and slacks
  (214,129 cells with fill, -0.197 ns, +0.209 / +0.050 ns). The stages
  before and after it were not run again on 1047888.
* The partition's cell count and control mutants stay missed, as listed in
  ``signoff/pending``.
