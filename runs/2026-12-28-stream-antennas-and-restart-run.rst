Antennas on the streams, a restart after an idle slot, and make signoff
=======================================================================

This record covers three faults that the checks of ab06c65 let through: two
antenna faults in the streams, a sequencer mutant that changes the top's
ports while every bench run passes, and ``make signoff`` failing both
levels whatever their verdicts. The build folder of the last record was
gone again, so both levels were built from committed files in clean clones
under ``/var/cache``, as flow-P21 and flow-T22.

Antennas
--------

A run of the kit's antenna deck outside this record, changed so that a
diode or a driver counts only from the metal at which it joins the gate,
read two faults on the streams of ab06c65::

    mlsd_partition  u_tap_memory.u_macro/A_DIN[1]       220 on Metal3, against 200
    mlsd            u_partition_2/obs_q[8] (obs_q[40])  256 on Metal4, against 200

Those streams were not kept, so this record did not run the check on them.
Neither fault can show in the flow's ``check_antennas``, which reads the
SRAMs and the partitions as abstracts, and ``signoff``'s own help says that
its antenna check does not see such gates. The first gate, with part of
its wire, lies inside an SRAM and the second inside a partition. The kit's deck as issued
passes both, because it counts a diode on the net even where only a higher
metal joins it.

``scripts/check_antennas_gds.sh`` now runs that stricter copy of the deck,
made at run time from the installed kit, on a stream, and fails on any
marker. It lists each gate at its first failing metal step with the
cumulative ratio there (``scripts/antenna_markers.py``) and names the cell
under each marker from the level's database (``scripts/antenna_cells.tcl``).
``make antenna-gds-mlsd_partition`` and ``antenna-gds-mlsd`` run it on the
final streams, and ``make signoff`` runs both. ``make antenna-gds-cases``,
in CI, runs it on three small layouts that
``tests/cases/antenna/make_gds.py`` builds from the kit's cells: an
inverter whose input carries 600 um of Metal2 fails alone (ratio 497) and
behind a diode joined on Metal3, and passes with a diode joined on Metal1.
The first CI run of the cases failed, because klayout wrote the report
under the deck's folder when given a relative path. That was fixed in
64d7909.

The partition had no diode at its SRAMs, and a diode beside a port's gate
only on nets that had none. Global route now places a diode beside every
SRAM input that logic drives at both levels, and beside every gate that an
input port drives, whether or not the net has one. A delay cell put in
front of an SRAM pin takes a diode of its own to that pin. On flow-P21::

    grouted: 0 diodes at the partitions' pins, 188 at the SRAMs' inputs, 130 at the input ports' gates

Partition, flow-P21
-------------------

The flow of 64d7909 repeated flow-P20 exactly up to the clock tree (65,530
synthesized cells, 83,669 placed at -0.104 ns, 85,061 at -0.053 ns after
the tree). The diodes added 318 cells and split 8 nets over the fanout
limit. Detailed route and the ECO rounds ran at 10 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-P20
     - flow-P21
   * - Global route, setup after repair
     - -0.197 ns
     - -0.139 ns
   * - Global route, hold slow / fast
     - +0.209 / +0.050 ns
     - +0.174 / +0.049 ns
   * - Detailed route
     - 0 markers, 2,237 s
     - 0 markers, 1,986 s (50,182, 28,419, 26,248, 1,167, 22, 0)
   * - Antenna stage
     - 0 nets, 710 s
     - 31 nets, then 2, then 0, 650 s
   * - Extracted, setup / hold slow / hold fast
     - -0.035 / +0.146 / -0.016 ns
     - +0.022 / +0.075 / -0.018 ns
   * - ECO rounds
     - 275 and 17 nets
     - 214 and 37 nets, 0 router markers, 0 antenna nets
   * - Final, setup / hold slow / hold fast
     - +0.050 / +0.178 / +0.040 ns
     - +0.053 / +0.165 / +0.040 ns
   * - Final cells
     - 85,630
     - 85,839

Its whole ``signoff run`` failed on one pin::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_decision_memory.u_macro/B_ADDR[4] 0.6695 ns (at most 0.5952)

The pin's new diode stands 47 um away, below the SRAM's keep-out, and the
net's driver is an ``o21ai_1``, which comes in no stronger drive, so the
ECO rounds' strengthening could not mend it. b500480 buffers such a pin
with the net's diodes. The ECO rounds of b500480 then ran again on
flow-P21's routed database, at 6 threads, as flow-P21b::

    eco: 1 drivers of pins over their slew limit strengthened in round 1
    eco: 1 pins over their slew limit buffered in round 1
    eco: 216 nets to route again

The rounds rerouted 216 and 35 nets with no router marker or antenna net,
and the final database reads +0.053 / +0.165 / +0.040 ns with 85,839
cells. Its timing views differ from flow-P21's in the fourth significant
digit (a pin capacitance of 0.3188 against 0.3194 pF, delays within
0.02 ps), and its abstract is the same.

The stricter deck took 1,170 s on flow-P21's stream at 4 threads and found
three gates over the limit, none of them where ab06c65's was::

    (619.455, 320.738) Ant.b_Metal3 214.4 in u_covariance_memory.u_macro
    (648.015, 320.738) Ant.b_Metal3 218.4 in u_covariance_memory.u_macro
    (643.865, 379.09)  Ant.b_Metal3 200.3 in _07983_ (sg13g2_nand3_1)

The two in the covariance memory lie under its ``B_CLK`` and ``A_CLK``
pins (619.04 and 648.42 um). Their leaf net, ``clknet_5_12__leaf_clk_regs``,
also drives five clock buffers up to 270 um away, and its driver stands at
(736.80, 413.87). A clock pin gets no diode, since only the kit's clock
cells may stand on a clock net, so the fix is a clock buffer beside each
SRAM's clock pins that joins them on a low metal. The third is pin C of a
NAND gate beside the covariance memory, whose net comes 280 um from the
register ``initial_tap_i[11]``. The flow's own check reads it under the
limit. No run of this record tried a fix for these three.

Top, flow-T22
-------------

The top ran with the flow of 64d7909 on flow-P21's views and stream, so
it holds flow-P21's partition and not flow-P21b's, at 9 threads for
detailed route and the ECO rounds. Its global route placed 1,026 diodes at
the partitions' pins, 256 at the SRAMs' inputs and 100 at the input ports'
gates.

.. list-table::
   :header-rows: 1

   * - Stage
     - flow-T20
     - flow-T22
   * - Placed
     - +0.018 ns
     - +0.039 ns, 33,693 cells
   * - Clock tree, setup / hold slow / hold fast
     - -0.194 ns setup, +0.043 ns fast hold
     - -0.000 / +0.112 / +0.041 ns
   * - Global route
     - -0.193 / +0.255 / +0.051 ns
     - -0.032 / +0.202 / +0.051 ns
   * - Detailed route
     - 0 markers after 12 passes, 4,786 s
     - 0 markers after 14 passes, 3,187 s
   * - Antenna stage
     - 15 nets, 211 s
     - 18 nets, then 1, then 0, 334 s
   * - Extracted before ECO
     - -0.175 / +0.202 / +0.016 ns
     - -0.248 / +0.171 / +0.033 ns
   * - ECO rounds
     - 155 and 39 nets
     - 77 and 24 nets
   * - Final
     - -0.004 / +0.203 / +0.050 ns
     - -0.061 / +0.171 / +0.057 ns, 36,084 cells

The global route's setup repair reached +0.002 ns, and the strengthened
SRAM drivers and a delay cell before the output buffer's ``A_DIN[7]`` left
-0.032 ns on the matched filter. After extraction and both ECO rounds one
endpoint misses, by a path that the placement stretched across the strip::

    u_register_file.access_address[6]$_DFFE_PP_/Q to u_register_file.readback_valid[0]$_DFF_PN0_/D   -0.061 ns

The address decode stands near the register port at x of 2,060 to
2,410 um, and ``readback_valid[0]`` at x 628 um, so the path carries a
chain of 16 ``buf_2`` repeaters (3.3 ns). The slice path of flow-T20 is
met. The stricter deck on flow-T22's stream (1,813 s, 3 threads) found
the three gates of flow-P21 inside the partition cell and none at the top,
so the fault on ``obs_q[40]`` is gone.

The hierarchy's checks on flow-T22 with flow-P21:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make clock-report``
     - **fail**: skew over every sink 0.756 ns (limit 0.7). The output
       buffer SRAM is clocked at 2.752 ns, 0.507 ns ahead of its 22
       registers, and the latest top sink at 3.508 ns. Partition 0.455 ns,
       passes.
   * - ``make correlate-rc``
     - pass, partition within 4.2%, top within 8.0%
   * - ``make flat-timing``
     - **fail**: func setup -0.0608 ns (the same path), hold +0.1706 /
       +0.0504 ns; shift setup +1.468 ns, hold met
   * - ``make margin-table``
     - pass: top margins 2.505, 0.928 and 0.919 ns, with the one endpoint
       above as its miss at each stage; partition 3.375, 1.217 and 0.715 ns
       with no miss

The sequencer mutant
--------------------

With line 148 of the sequencer changed from ``next_source ==
SOURCE_INITIAL`` to ``next_source != SOURCE_INITIAL``, the transfer buffer
keeps its valid flag when a restart's initial values overwrite it after an
idle slot. The next symbol of the channel whose state the buffer held is
then taken from the buffer, with the other channel's initial values, where
it should be loaded from the state memory. No bench run followed an idle
slot with a restart and then, at once, that channel. The new run
``restart_gap`` does, with the gap before the restart swept from 0 to 96
cycles so that it leaves no, one or two idle slots. It passes on the RTL
and fails on the mutant::

    BENCH FAIL at 36892.001 ns: channel 12 word 3 of segment 0: expected 8740, got 0740
    BENCH FAIL with 5 errors

The top's bench is at the limit of 12 runs, so ``restart_gap`` takes the
place of the second ``registers`` run (seed 10). The partition's list
gains it as its twelfth run.

make signoff
------------

Each level's step ran ``signoff run`` and then read its verdict from a file
that no step wrote, so both levels failed whatever their verdict. The step
now reads the last line of its own log. The partition's control mutants
passed on another machine, so their row in ``signoff/pending`` was removed.
Here, ``signoff run --only mutants`` on 6671259 passed too (377 s, 3 jobs):
the tool's analysis set survivor 94 aside by its rule for SRAM pins and
scan mode, without proof, and drew mutant 99 in its place, which the bench
catches. The flow-P20 run had left 94 a survivor. The partition's
``patience`` went from 3 to 6 so that this analysis has more time.

Sign-off runs
-------------

Both whole runs used ``--record``, and runs/signoff.csv holds their
figures (the top's from flow-T22, the partition's from flow-P21b).

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-P21
     - flow-P21b
     - flow-T22
   * - Verdict
     - SIGNOFF FAIL (electrical; size open)
     - SIGNOFF OPEN (size)
     - SIGNOFF FAIL (slack; levels open)
   * - Setup, slow
     - +0.063 ns
     - +0.063 ns
     - -0.061 ns, 1 of 9,019 endpoints
   * - Hold, slow / fast
     - +0.165 / +0.050 ns
     - +0.165 / +0.050 ns
     - +0.171 / +0.052 ns
   * - Slew, capacitance, fanout
     - 1 pin over (``B_ADDR[4]``)
     - pass
     - pass
   * - Mutants, all / control
     - 30 of 30, 14 of 20
     - 30 of 30, 14 of 20
     - 30 of 30, 19 of 20
   * - IR drop
     - 0.16% (1.93 mV)
     - 0.16% (1.93 mV) at 110.5 mW
     - 0.24% (2.87 mV) at 502.6 mW
   * - Clock slew, port skew
     - 48.1 ps, 0.381 ns
     - 48.1 ps, 0.381 ns
     - 109.6 ps, 0.165 ns
   * - DRC
     - clean, 2,488 s
     - clean, 2,311 s
     - clean, 3,076 s

Scan flush of all 20 chains on the final netlists of flow-T22 and flow-P21
passed, as did ``scripts/check_layout.tcl`` on both placed databases. Local
CI on b500480 passed 22 checks and failed none.

Not run in this record: ``make signoff`` as one target, the hierarchy's
checks and the scan flush on flow-P21b's partition (they ran with
flow-P21's, which the top holds), and any fix for the top's setup miss,
the hierarchy's skew or the three antenna gates.

.. image:: images/partition_final_p21.jpg

.. image:: images/top_final_t22.jpg
