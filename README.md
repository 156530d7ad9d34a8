# Mossbunker-MLSD

Mossbunker-MLSD is the multipath sequence detector of a 64-channel SOQPSK-TG
telemetry receiver. Each channel's two samples per symbol pass a matched
filter, and four hardened partitions decide the symbols with a four-state
reduced-state Viterbi search that keeps a Kalman estimate of three complex
channel taps on every survivor. The block runs at 140 MHz in IHP SG13G2 and
is written in SystemVerilog, with a Yosys and OpenROAD flow of its own
driven by make.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

![The four partitions in a row above the routed top-level strip, final database on the final views](runs/images/top_final_lane_change.jpg)

## Status

The design is **not signed off**. Figures come from the commit and run that
each row names, and `runs/` has the record of each run.

The latest work (runs/2026-12-25-schedule-and-rebuild.rst) rebuilds the
partition from a new synthesis. de19f0f registers the schedule's cycle
once and decodes every strobe from it, so that synthesis no longer merges
strobe registers. On the placed partition of that RTL, sign-off's RTL
match finds no register that differs, where it found 685 on the earlier
netlist. 6e6ebb3 gives each tied SRAM pin a tie cell of its own, because a
shared tie net at the top extracted with one pin on a piece of its own,
and 13d7411 leaves buffering out of the partition's setup rounds at global
route, where it had strung up to 54 buffers in series.
The rebuilt partition placed at -0.132 ns and reached -0.239 ns in the
setup rounds of global route, with no overflow (-0.282 ns after diodes
and fill), but its detailed route converged much more
slowly than the previous one (4,592 markers after eleven passes, against 6)
and had not finished when the session ended, so it has no final database
or sign-off run yet.

The other figures below come from the earlier route of both levels (the
lane change, runs/2026-12-25-top-route-and-rtl-match.rst). On that
partition a whole `signoff run` ended SIGNOFF OPEN, with every check passing
but the cell count and the RTL match (+0.409 ns of setup, +0.077 ns of
hold, 0.219% IR drop). The top on its final views routed without markers
and passed 25 sign-off checks; its DRC, run alone in this session, is
clean, and the tie net that extracts open is the one check that it still
fails. A stricter antenna deck than the kit's flags five gates of that top
layout, one at a ratio of 245 against 200 under a history SRAM.

The top has not been built on the new netlists. A trial on the new
partition's clock-tree views placed at -3.98 ns and overflowed global route
by 29 at the east end of the history SRAMs: the sample queue's pop closed a
loop each cycle through the four dispatch queues' credit registers, spread
along the strip. 51d1456 registers each queue's space flag from its
next credit, which gives the same flag in every cycle, and the same trial
then routed globally with no overflow at -1.016 ns.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 778618d |
| Bench | every run passes | every run passes at both levels (14 items for the partition, 15 for the top) | `signoff --only lock,design,bench`, de19f0f (partition) and 51d1456 (top) |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | `signoff --only coverage`, 51d1456 (top) and de19f0f (partition) |
| Mutants | 85% and 70% caught | top draw 96.7% (29 of 30) and 85% (17 of 20); partition draw 100% (30 of 30) and 70% (14 of 20) with the partition's own port bench, which catches two readback mutants that the top's bench cannot reach. Sign-off does not count that bench at a release, where the partition reads 65%. Four survivors of the top draw still need better tests (runs/2026-12-25-schedule-and-rebuild.rst) | `signoff --only mutants`, 51d1456 (top) and de19f0f (partition) |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,244 by the size check on the lane change's final database: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, runs/2026-12-24-setup-at-global-route.rst |
| Top size | limit 39,000 cells | 19,549 synthesized | 51d1456 |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.132 ns from de19f0f (13d7411 flow; the lane change -0.456 ns); top -0.948 ns on the partition's final views (9de5cab), and -3.00 ns in a trial of the 51d1456 netlist on the new partition's clock-tree views: **missed** at the top | runs/2026-12-25-schedule-and-rebuild.rst and runs/2026-12-24-setup-at-global-route.rst |
| Setup and hold after global route, estimated | met | partition -0.282 ns after diodes and fill, hold +0.218 / +0.029 ns (de19f0f, 13d7411 flow: **missed**; the lane change -0.014 ns, which extracted at +0.377 ns); top +0.002 ns, hold +0.248 / +0.052 ns on the final views (9de5cab), and -1.016 ns in the 51d1456 trial on clock-tree views | runs/2026-12-25-schedule-and-rebuild.rst and runs/2026-12-24-setup-at-global-route.rst |
| Global route | no overflow | partition 0 (de19f0f, 13d7411 flow); top 0 on the final views (9de5cab), 29 in a trial of the de19f0f netlist and 0 with 51d1456 (clock-tree views) | runs/2026-12-25-schedule-and-rebuild.rst |
| Detailed route | no markers and no antenna nets | partition of the lane change: 0 markers in 5,550 s, then 0 markers and 0 antenna nets after the antenna stage and the ECO (sign-off `routing` and `antenna` pass); top on the final views: 0 markers in 16,908 s, 25 antenna nets repaired in one round, then one antenna net at an ECO hold cell (ratio 239 against 200), none after the ECO's own antenna round of 4f9c2dc | runs/2026-12-25-top-route-and-rtl-match.rst |
| Routed levels, extracted | setup and hold met | partition: sign-off `slack` +0.409 ns setup, +0.077 ns hold; top on the final views: sign-off `slack` +0.153 ns setup, +0.071 ns hold (flow's extraction +0.097 / +0.051 ns) | whole `signoff run` on each level, runs/2026-12-25-top-route-and-rtl-match.rst |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 2.376 ns; top registers and SRAMs 3.594 ns, partition clock pins 1.317 to 1.395 ns, through the partitions 3.579 to 3.658 ns (extracted, slow corner) | `make clock-report` on both final databases, runs/2026-12-25-top-route-and-rtl-match.rst |
| Skew over all sinks | at most 0.7 ns | partition 0.616 ns; top 0.691 ns over every sink of the hierarchy (extracted) | `make clock-report`, runs/2026-12-25-top-route-and-rtl-match.rst |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.143 to 0.314 ns earlier; top 0.100 to 0.172 ns earlier (extracted) | `make clock-report`, runs/2026-12-25-top-route-and-rtl-match.rst |
| Outline | about 2:1 | 5175.36 x 2566.62 um (2.02:1) | floorplan at 07b517b |
| Partition and utilization | 52% on the routed database | 1267.20 x 2332.26 um outline; 58.9% of the rows on the final database of the lane change: **missed** | `flow/finish.tcl`, runs/2026-12-24-setup-at-global-route.rst |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain flushes on the placed netlists | `tests/scan/run.sh` |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | partition of the lane change: crossings, equivalence and the gate-level bench pass. RTL match against de19f0f on the placed partition of that RTL: 0 registers differ (4 of 23,311 compare points, `divisor_floor[15]` of each lane, rest on random cycles); the lane change's netlist had 685 of 7,485 different. Top: the RTL match against 9e06e2e passes on the top netlist of 36ed03c (same top RTL) | `signoff run --only rtl`, runs/2026-12-25-schedule-and-rebuild.rst |
| Wire R and C before routing | within 10% of extraction per layer | partition final database of the lane change on the values it was routed with: Metal5 10.2% and Metal4 9.9% high (**missed**); the values refitted on both final partition routes (87fa0f8) are within 3.9% and 7.2% of them, not yet routed with. Steiner estimate -0.1% with the factor fitted on this route; top not yet checked on routes made with its values | `scripts/correlate_rc.tcl` and `correlate_rc.py` on the final database, runs/2026-12-25-top-route-and-rtl-match.rst |
| Flat timing across the hierarchy | setup and hold met in both modes | func: setup +0.074 ns (slow), hold +0.193 / +0.049 ns (slow / fast); shift: setup +3.179 ns, hold +0.193 / +0.049 ns, on both final databases before the top's last antenna round | `make flat-timing`, runs/2026-12-25-top-route-and-rtl-match.rst |
| IR drop | 2.0% partition, 1.0% top | partition 0.219% (2.63 mV) at 126.1 mW; top on the final views 0.286% (3.43 mV) | whole `signoff run` on each level, runs/2026-12-25-top-route-and-rtl-match.rst |
| DRC, LVS, antennas | clean | partition of the lane change: DRC (2,901 s), LVS and antennas clean; top on the final views: DRC clean (0 markers, 862 rules, 1,736 s, partitions and SRAMs as black boxes, density not checked), LVS clean, antennas clean after 4f9c2dc's ECO. A stricter copy of the kit's antenna deck flags five gates of that top GDS at ratios of 200.5 to 245.2 against 200 (**open**) | `signoff run --only drc` and the stricter deck, runs/2026-12-25-schedule-and-rebuild.rst |

Open, in the order the design needs them: the cause of the rebuilt
partition's slow detailed route (its placement has 4.9% more wire than the
lane change's), and its route, final database and whole sign-off run; the top's placement on the new netlist (the filter's
broadcast into the four dispatch queues), then its route, which also
checks the tie change against the open extraction; the five gates of the
stricter antenna deck; the partition's cell count and utilization; setup
at placement and clock tree within the margins of the margin table; and
`make signoff` as one target.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, in two groups side by side (model, formal proof, lock, bench, coverage and mutants; cell lists, partition flow through placement, floorplan and scan targets, scan flush, early sign-off, four-state check) |
| `make partition-place` | partition: synthesis, floorplan, global placement, placement |
| `make partition-cts`, `partition-grouted`, `partition-drouted`, `partition-routed`, `partition-eco`, `partition-final` | the partition's clock tree, global route with antennas and fill, detailed route, antenna repair, repair on the extracted routed database, and final database with GDS |
| `make top-place`, `top-cts`, ... `top-final` | the same for the top, on the partition's final views (`PARTITION_VIEW_DIR=early_views` for a trial on the clock-tree stage's views) |
| `make partition-views` | the partition's LEF and timing views from its final database |
| `make clock-report`, `correlate-rc`, `margin-table`, `flat-timing`, `power-sources` | the project's own checks and the IR feed points on the final databases |
| `make refit-wire-rc` | fits each level's per-layer wire values (`flow/wire_rc_LEVEL.tcl`) to its extracted final layout |
| `make ... FINAL_FROM=routed` | builds the final databases from the antenna stage's instead of the ECO's |
| `make signoff` | both levels to GDS and views, `signoff run` on each level, then the project's own checks; it fails unless both verdicts are SIGNOFF PASS and every check passes (outcomes in `build/signoff/outcomes`) |
| `tests/formal/run.sh` | the proof that the sequencer's observation and the lanes' parity are read only before the next decision |
| `tests/scan/run.sh` | the scan shift simulation through every chain |
| `python3 tests/cases/generate.py` | regenerates the bench's cases from the reference model |

The build folder is `build/`. Make it a link to a folder outside the
checkout if you want builds to survive a fresh checkout. Placement repeats
exactly only at the same thread count, so the partition's flow runs at
`PARTITION_THREADS` (5) and the top's at `TOP_THREADS` (4), the counts of the
recorded runs. The same partition placed at 2 threads read -0.066 ns and at 4
threads -0.312 ns. Synthesis and the project's checks run at `THREADS` (4). Synthesis and placement did not repeat on a second machine of
the same kind: the partition synthesized to 65,831 cells there against
65,728, and placed at -0.990 ns against -0.497 ns.

Tools: Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with
OpenSTA, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.
