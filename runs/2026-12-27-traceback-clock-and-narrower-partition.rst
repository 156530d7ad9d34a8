Traceback clock, narrower partition and the top's dispatch queues
=================================================================

This record covers the partition laid out again with its traceback's
registers held together and a core sized for the growth measured on
flow-P18, and the top on its views with wider dispatch queues and padded
cells. Every stage ran from the committed scripts in a clean clone, with
its build folder under ``/var/cache``.

Traceback clock
---------------

On the final database of flow-P18 the partition's sinks spread from 1.511
to 3.053 ns after its clock pin. Grouped by unit, only the traceback stood
out (``scripts/clock_report.tcl``'s sinks, grouped by a probe script that
is not committed)::

    g_lane[0].u_lane   1518  min 1.816  med 1.884  max 2.024
    u_sequencer         256  min 1.687  med 1.719  max 2.036
    u_traceback          48  min 2.177  med 2.308  max 3.053

Without the traceback the spread was 1.511 to 2.036 ns. The traceback's
state registers take the tournament of the four lanes' path metrics, so
the placer put two of its 48 registers in the lane band (y = 1,735 and
2,007 um) and the rest in the south band under the decision memory. The
clock tree builder of this OpenROAD version moves each clock gate to the
centre of its registers' bounding box, which put the traceback's gate at
(536, 1009) um, above the SRAM stack, so the clock of the south band's
registers ran up past the stack and back down.

A first attempt (3db228b) placed each gate on the register nearest the
median of its registers and held the gates fixed while the tree was built.
The traceback's gate then sat in the south band, but its branch still
spanned both bands for the two state registers, and the builder's latency
balancing put nine delay buffers ahead of every lane's gate and fifteen
ahead of the ungated registers. Every sink moved about 0.9 ns later on the
clock tree stage's estimate:

.. list-table::
   :header-rows: 1

   * - Clock tree stage, estimated wires
     - Sinks after the clock pin
     - Skew
   * - flow-P18
     - 1.348 to 1.837 ns
     - 0.489 ns
   * - 3db228b, gates at the median and held
     - 2.342 to 2.917 ns
     - 0.575 ns
   * - 5cdd547, traceback's registers held together (flow-P19)
     - 1.400 to 1.820 ns (traceback 1.643 to 1.645)
     - 0.420 ns

5cdd547 takes the gate change out again and holds all 48 traceback
registers in seven rows under the decision memory's output registers
during the timing-driven placement, as the configuration registers are
held above the covariance memory. The tree builder then puts the gate in
the south band among them. That run was stopped at detailed route and
restarted from global placement.

Narrower partition
------------------

flow-P18's cells grew 1.42 times from synthesis (884,683 to 1,256,262 um2)
against the 1.54 that its core was sized for, and filled 47.9%. The core
is now sized for 1.42. At 28 strap pitches that made the die 2.24:1, so
the partition is 27 pitches wide, 1,267.20 by 2,150.82 um, and the die
5,175.36 by 2,483.46 um (2.08:1). A review of the changed specification
gave W1 to W3 in doc/design_review.rst.

Dispatch queues at the top
--------------------------

flow-T18b's detailed route had 1,953 markers after its ninth pass and was
stopped. Its global-routed database was routed again for five passes, at 6
threads, with the markers written out::

    [INFO DRT-0199]   Number of violations = 38201.
    [INFO DRT-0199]   Number of violations = 21618.
    [INFO DRT-0199]   Number of violations = 18757.
    [INFO DRT-0199]   Number of violations = 5676.
    [INFO DRT-0199]   Number of violations = 3992.

Of the 3,992 markers, 3,600 lay in three 200 by 100 um windows under the
observation pins of partitions 1, 2 and 3 (x = 1,300 to 1,500, 2,700 to
2,900 and 4,000 to 4,200 um, y = 200 to 300 um), and the nets named most
were the dispatch queues' body registers (1,241 times) and repair buffers.
Those rows held 1,059 cells in 200 by 121 um, 76 to 78% of the area, 400
to 500 of them buffers. Each queue had been held in 480 um with its
registers one width apart. They are now held in 720 um, two widths apart
(88c9498).

Two trials on flow-P19's clock-tree views followed, both to global route
and then into detailed route, which was stopped:

.. list-table::
   :header-rows: 1

   * - Trial
     - Rows under partitions 1 to 3's pins
     - Placed setup
     - Detailed route markers, passes 0 and 1
   * - flow-T19a, queues over 720 um
     - 76 to 86% full (the repair's ``wire`` buffers 450 in one window,
       against 181 on flow-T17b)
     - -0.220 ns
     - 36,561, then stopped
   * - flow-T19b, the same and one free site beside each cell when
       legalized
     - 67 to 71%
     - -0.566 ns (the matched filter's multiplier stages)
     - 37,269 and 16,955 (flow-T18b: 38,201 and 21,618)

8a004c5 adds the padding at the top. Its cost to the matched filter's
stages was left to the later repairs.

Partition control mutants
-------------------------

``signoff run signoff/mlsd_partition.toml --only design,bench,mutants`` on
3db228b (RTL and benches unchanged since 489a640) caught 13 of 20 control
mutants and 29 of 30 over all modules. Mutant 12 (the reciprocal unit's
clock gate test pin inverted) survived this time because its proof ran
out of its CPU limit first. It had been proved equivalent in the run
before, and the overall bar holds either way. The seven control survivors
are the same as on flow-P18. Each was worked through against the RTL, cycle
by cycle in the 32-cycle slot:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no port shows it
   * - 91, lane 3's ``branch_q_overflow`` loaded on every edge
     - Read only in cycles 2 and 7 of the slot, and nothing that feeds it
       changes between the end of cycle 0 and the end of cycle 7, so the
       extra loads write the same value.
   * - 92, 97, 107, enables of P01's real part, P02's imaginary part and
       P12's real part
     - The rails' alternation keeps these three terms at zero in every
       lane, buffer and stored word from the diagonal initial state. They
       show only when a symbol loads words never written since power-up,
       which the specification excludes (every channel restarts after
       ``rst_n``).
   * - 94, lane 3's ``gain_enable`` without reset
     - A stale 1 after ``rst_n`` loads the gain registers at the first lane
       clock edge, and the next symbol loads them again in cycles 7 to 9,
       before their first readers in cycles 9 and 10.
   * - 103, the sequencer's ``observation_i`` loaded in every cycle but the
       symbol start
     - Read only in cycles 0 and 1, and its source changes at the end of
       cycle 7 at the earliest (``tests/formal/run.sh`` proves the read
       window).
   * - 109, lane 1's ``parity`` loaded in every cycle but the symbol start
     - Read only in cycles 7 and 8, and its source changes at the end of
       cycle 7 at the earliest (the same proof).

A side-by-side simulation of the RTL and each survivor, outside the
repository, compared every partition port in every cycle over 350 runs of
up to 150,000 cycles, with ``rst_n`` of 2 to 6 cycles at random points,
random readbacks, configuration writes at any cycle, random ``dec_ready``,
and all-zero and all-one starts. It found no difference for any of the
seven, while mutants that the benches catch (98, 108 and 110) differed
within about 1,100 cycles in the same setup. This is not a proof, so the
control bar stays missed and listed in ``signoff/pending``.

Partition, flow-P19
-------------------

The partition ran from global placement on the flow of 5cdd547 (later flow
commits change only the top, comments and the final stage), with detailed
routing and the ECO rounds at 8 threads rather than the Makefile's 10,
because the top's trials shared the machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-P18
     - flow-P19
   * - Outline
     - 1,315.20 by 2,226.42 um
     - 1,267.20 by 2,150.82 um
   * - Placed setup
     - -0.069 ns
     - -0.104 ns
   * - Clock tree setup
     - -0.084 ns
     - -0.053 ns
   * - Global route setup, hold fast
     - -0.006 ns, +0.029 ns
     - -0.197 ns, -0.017 ns
   * - Detailed route
     - 0 markers, 2,262 s at 10 threads
     - 0 markers, 4,073 s at 8 threads
   * - Extracted before the ECO rounds
     - +0.064 ns
     - -0.076 ns
   * - Final, the flow's own report
     - setup +0.087 ns, hold +0.086 / +0.047 ns
     - setup +0.033 ns, hold +0.190 / +0.038 ns
   * - Cells, cell area
     - 85,800, 1,256,262 um2
     - 85,607, 1,255,091 um2
   * - Routed utilization (core less SRAMs)
     - 47.9%: fail
     - 51.9%: pass
   * - Sinks after the clock pin, extracted
     - 1.511 to 3.053 ns, skew 1.542 ns: fail
     - 1.645 to 2.089 ns, skew 0.444 ns: pass
   * - SRAM clock against its first output register
     - 0.083 to 0.229 ns earlier
     - 0.041 to 0.167 ns earlier

The utilization and clock figures are from ``scripts/check_layout.tcl`` and
``scripts/clock_report.tcl`` on the final database::

    clock_report: 7359 sinks of clk, from 1.645 to 2.089 ns after the clock pin
    ok   insertion to every register and SRAM           2.089 ns  limit 2.700
    ok   skew over every sink                           0.444 ns  limit 0.700
    ok   routed cells fill 51.9% of the core less SRAMs

The first whole sign-off run on this final database stopped on its
structure check::

    FAIL  structure    5 of 6 items passed, 59 s
            fail drivers: 1 nets with drivers that can fight not listed
            under [[allow]] what = "drivers": scan_out[1]

In the written netlist, a net named ``scan_out[1]`` was driven by
``place22129``, a buffer of the timing-driven placement, and fed five gates
of lane 2, while the port ``scan_out[1]`` was assigned from its own output
buffer. The chains are stitched twice at global placement, and the net of
the first stitching's chain end had taken the port's name when the placer
buffered it. The second stitching moved the port to another flop and left
the name on the net, so the written netlist joined the two. 3cb27bf renames
any net that carries a port's name without reaching that port in the
final stage, and the final stage alone was run again (one net renamed, to
``scan_out_1_internal``). The timing report and the slow view were
unchanged, and the LEF and Liberty written again matched the old ones byte
for byte. The run was stopped and started again on the new database.

The whole run on the new final database::

    PASS  structure    6 of 6 items passed, 62 s
    PASS  slack        42 of 42 items passed, 1731 s
    PASS  electrical   19 of 19 items passed, 1728 s
    PASS  drc          3 of 3 items passed, 3804 s
    OPEN  mutants      1 of 2 items passed, 4134 s
    SIGNOFF OPEN mlsd_partition (not signed off): 25 passed; open: mutants, size

Setup +0.029 ns and hold +0.043 ns at sign-off, every pin within its slew
limit (the closest, the decision memory's ``B_ADDR[4]``, 0.5945 ns against
0.5952 ns), IR drop 0.16% at 110.5 mW, clock slew 44.5 ps and port skew
0.365 ns. The project's own checks on the final database: wire correlation
within 4.3% on every layer and estimate layer, and the scan flush of the
final netlist through all four chains, both pass.

The partition still misses setup after global route (-0.197 ns, lane 3's
``branch_q_overflow`` path, launched 0.37 ns later than it is captured on
the estimated clock) and fast hold there by 17 ps. The ECO rounds on the
extracted layout closed both.

The partition's margin table (the partition's half of ``make
margin-table``, run on its own because the top had no final database)::

    stage    endpoints stage wns final wns  margin   99.9%    near misses
    placed       15589    -0.104     0.035   3.275   1.718   1.950      0
    cts          15589    -0.053     0.035   1.299   0.999   0.945      0
    grouted      15589    -0.197     0.035   0.677   0.585   0.551      0

No endpoint that met a stage failed after extraction. The largest losses
are the lane clock gates' enables at placement, whose gate clock is ideal
there and early once the tree is built.

The partition's hand-off (``make partition-handoff``, with ``-o`` on its
final database) was written and read again in a clean ``sta`` session,
which gave the working SDC's worst slacks in both modes.

Top on the partition's final views, flow-T19
--------------------------------------------

The top ran on flow-P19's final views with the spread queues and the
padding of 8a004c5. The padding cost the matched filter's multiplier
stages, which the legalizer moved apart (flow-T19b on the clock-tree views:
placed -0.566 ns against -0.220 ns without padding on flow-T19a).

.. list-table::
   :header-rows: 1

   * - Stage, flow-T19
     - Setup
     - Hold, slow and fast
   * - Placed
     - -0.418 ns
     -
   * - Clock tree
     - -0.350 ns
     - +0.130 ns, +0.035 ns
   * - Global route
     - -0.016 ns
     - +0.074 ns, -0.026 ns

Global route had no overflow. The tree's estimate put the partition clock
pins at 1.286 to 1.291 ns after the port, every SRAM 0.156 to 0.234 ns
ahead of its first output register, and the skew over every sink at
0.625 ns. Detailed route, at 8 threads, left these markers after its
passes, against flow-T18b's and flow-T17b's:

.. list-table::
   :header-rows: 1

   * - Pass
     - flow-T17b
     - flow-T18b (diagnostic route)
     - flow-T19
   * - 0
     - 29,618
     - 38,201
     - 37,714
   * - 1
     - 11,503
     - 21,618
     - 17,299
   * - 2
     - 10,506
     - 18,757
     - 15,764
   * - 3
     - 1,958
     - 5,676
     - 3,174
   * - 4
     - 1,102
     - 3,992
     - 1,728
   * - 5
     - 868
     -
     - 1,369
   * - 6
     - 514
     -
     - 1,046
   * - 7
     - 251
     -
     - 978
   * - 8
     - 168
     -
     - 775

flow-T19 converges, more slowly than flow-T17b, which had no marker left
after its seventeenth pass. Its passes took 8 to 17 minutes each, and it
was still routing when this work landed.

Not run, and open
-----------------

* The top on flow-P19's views had not finished detailed routing when this
  work landed, and every run stops when it lands. So the top's antenna
  stage, ECO rounds, final database, views, the top's hand-off and whole
  sign-off run, and the hierarchy's clock report, flat timing, top correlation,
  the top's margin table and the top's scan flush were not run on this
  layout.
* The padding's cost to the top's placement timing (placed -0.418 ns) is
  not yet won back.
* The partition misses setup after global route (-0.197 ns) and fast hold
  there (-0.017 ns), as listed in the README.
* The partition's global placement database of flow-P19 was deleted when
  a check's ``make`` call, which found the flow's settings newer than it,
  was stopped mid-stage. The later databases are intact, and the final
  stage and views were run again through ``make`` with ``-o`` on the
  second ECO round's database. 85b0996 moves the stray net's rename from
  the final stage to global placement, and that change's effect on the
  layout beyond the net's name was not run.
* The partition's cell count and control mutants stay missed, as listed
  in ``signoff/pending``.
* The stricter antenna deck of the tool notes was not run on the new GDS.
