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

The latest work (runs/2026-12-25-strip-registers-and-partition-area.rst)
rebuilds the partition in a larger core and registers the top's strip
crossings. The partition's detailed route had not converged because its
core was sized for a cell growth of 1.55 from synthesis, while the cells
grow 1.69 times to the clock tree since the schedule change of de19f0f.
9720f58 sizes the core for 1.75. The partition is now 1315.20 x 2498.58 um
and 50.6% of its rows are filled after placement, and its detailed route
ended without markers after 4,207 s.
A whole `signoff run` on its final database passes 25 checks, DRC, LVS,
antennas, IR drop and the RTL match among them, and fails on setup
(-0.102 ns on 3 endpoints in lane 2, whose covariance register the placer
left 1.2 mm from the logic that reads it), on the clock slew of one flop
(162 ps against 150 at the typical corner) and on the figures recorded
from the earlier route, with the cell count pending.

At the top, 47471c0 and e1b47fc add a decode stage ahead of the sample
history's decision, register the broadcast into each dispatch queue and the
pop that comes back, put a two-entry register slice on each partition's
decided words, and give the channel-enable lookup a stage of its own. The
plan's changed sections were reviewed again (T1 to T4 in the review table).
A trial of the new top on the partition's clock-tree views placed at
-0.068 ns, against -3.0 ns with the old netlist, but its global route
overflowed by 171 at the ends of the SRAMs in the strip. The top has not
been routed on the new netlists, so its figures below still come from the
earlier route of both levels (the lane change,
runs/2026-12-25-top-route-and-rtl-match.rst), where the top on its final
views passed 25 sign-off checks and failed on a tie net that extracts open,
and a stricter antenna deck than the kit's flagged five gates, one at a
ratio of 245 under a history SRAM. 0c0db97 adds diodes at the top's SRAM
inputs for that gate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 778618d |
| Bench | every run passes | every run passes at both levels (14 items for the partition, 15 for the top) | `signoff --only lock,design,bench`, de19f0f (partition) and e1b47fc (top) |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | `signoff --only coverage`, e1b47fc (top) and de19f0f (partition) |
| Mutants | 85% and 70% caught | top draw 100% (30 of 30) and 100% (20 of 20, with 109 set aside by sign-off's rule as changing only unused reads); partition draw 100% (30 of 30) and 70% (14 of 20) with the partition's own port bench, which catches two readback mutants that the top's bench cannot reach. Sign-off does not count that bench at a release, where the partition reads 65% | `signoff --only mutants`, e1b47fc (top) and de19f0f (partition) |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,520 by the size check on the final database of 9720f58: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, runs/2026-12-25-strip-registers-and-partition-area.rst |
| Top size | limit 39,000 cells | 21,347 synthesized | e1b47fc |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -1.020 ns in the core for 1.75 (9720f58; -0.132 ns in the core for 1.55): **missed**; top -0.068 ns in a trial of the e1b47fc netlist on the partition's clock-tree views (-3.00 ns with 51d1456) | runs/2026-12-25-strip-registers-and-partition-area.rst |
| Setup and hold after global route, estimated | met | partition -0.490 ns, hold +0.210 / +0.050 ns (9720f58: **missed**; the lane change -0.014 ns, which extracted at +0.377 ns); top +0.002 ns, hold +0.248 / +0.052 ns on the final views of the lane change (9de5cab); the e1b47fc trial read -0.444 ns after its clock tree and overflowed | runs/2026-12-25-strip-registers-and-partition-area.rst and runs/2026-12-24-setup-at-global-route.rst |
| Global route | no overflow | partition 0 (9720f58); top 0 on the final views of the lane change (9de5cab), 171 in the e1b47fc trial on clock-tree views: **open** | runs/2026-12-25-strip-registers-and-partition-area.rst |
| Detailed route | no markers and no antenna nets | partition in the core for 1.75 (9720f58): 0 markers in 4,207 s, then 0 antenna nets after the antenna stage and the ECO (sign-off `routing` and `antenna` pass); top on the final views of the lane change: 0 markers in 16,908 s, no antenna nets after 4f9c2dc's ECO; the top is not yet routed on the new netlists | runs/2026-12-25-strip-registers-and-partition-area.rst and runs/2026-12-25-top-route-and-rtl-match.rst |
| Routed levels, extracted | setup and hold met | partition (9720f58): sign-off `slack` -0.102 ns setup on 3 endpoints (**missed**), hold +0.246 / +0.078 ns (slow / fast); top on the final views of the lane change: +0.153 ns setup, +0.071 ns hold | whole `signoff run` on each level, runs/2026-12-25-strip-registers-and-partition-area.rst and runs/2026-12-25-top-route-and-rtl-match.rst |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 2.376 ns; top registers and SRAMs 3.594 ns, partition clock pins 1.317 to 1.395 ns, through the partitions 3.579 to 3.658 ns (extracted, slow corner) | `make clock-report` on both final databases, runs/2026-12-25-top-route-and-rtl-match.rst |
| Skew over all sinks | at most 0.7 ns | partition 0.616 ns; top 0.691 ns over every sink of the hierarchy (extracted) | `make clock-report`, runs/2026-12-25-top-route-and-rtl-match.rst |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.143 to 0.314 ns earlier; top 0.100 to 0.172 ns earlier (extracted) | `make clock-report`, runs/2026-12-25-top-route-and-rtl-match.rst |
| Outline | about 2:1 | 5367.36 x 2774.52 um (1.93:1) | floorplan at e1b47fc |
| Partition and utilization | 52% on the routed database | 1315.20 x 2498.58 um outline; 53.4% of the rows on the final database of 9720f58 (58.9% on the lane change in the smaller core) | `flow/finish.tcl`, runs/2026-12-25-strip-registers-and-partition-area.rst |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain flushes on the placed netlists | `tests/scan/run.sh` |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | partition of the lane change: crossings, equivalence and the gate-level bench pass. RTL match against de19f0f on the placed partition of that RTL: 0 registers differ (4 of 23,311 compare points, `divisor_floor[15]` of each lane, rest on random cycles); the lane change's netlist had 685 of 7,485 different. Top: the RTL match against 9e06e2e passes on the top netlist of 36ed03c (same top RTL) | `signoff run --only rtl`, runs/2026-12-25-schedule-and-rebuild.rst |
| Wire R and C before routing | within 10% of extraction per layer | partition final database of the lane change on the values it was routed with: Metal5 10.2% and Metal4 9.9% high (**missed**); the values refitted on both final partition routes (87fa0f8) are within 3.9% and 7.2% of them, not yet routed with. Steiner estimate -0.1% with the factor fitted on this route; top not yet checked on routes made with its values | `scripts/correlate_rc.tcl` and `correlate_rc.py` on the final database, runs/2026-12-25-top-route-and-rtl-match.rst |
| Flat timing across the hierarchy | setup and hold met in both modes | func: setup +0.074 ns (slow), hold +0.193 / +0.049 ns (slow / fast); shift: setup +3.179 ns, hold +0.193 / +0.049 ns, on both final databases before the top's last antenna round | `make flat-timing`, runs/2026-12-25-top-route-and-rtl-match.rst |
| IR drop | 2.0% partition, 1.0% top | partition 0.211% (VDD, 2.53 mV) and 0.178% (VSS) at 135.3 mW (9720f58); top on the final views of the lane change 0.286% (3.43 mV) | whole `signoff run` on each level, runs/2026-12-25-strip-registers-and-partition-area.rst and runs/2026-12-25-top-route-and-rtl-match.rst |
| DRC, LVS, antennas | clean | partition of 9720f58: DRC (0 markers, 862 rules, 1,756 s), LVS and antennas clean, clock slew 162 ps against 150 at the typical corner on one flop (**missed**, sign-off `clocks`); top on the final views: DRC clean (0 markers, 862 rules, 1,736 s, partitions and SRAMs as black boxes, density not checked), LVS clean, antennas clean after 4f9c2dc's ECO. A stricter copy of the kit's antenna deck flags five gates of that top GDS at ratios of 200.5 to 245.2 against 200 (**open**) | `signoff run --only drc` and the stricter deck, runs/2026-12-25-schedule-and-rebuild.rst |

Open, in the order the design needs them: the partition's setup on lane
2's covariance path and the clock slew of one flop, then its record; the
top's strip, whose cells grow 1.95 times from synthesis against the 1.62
it is sized for (a larger strip changes the partition's width unless that
is fixed); the top's
global route on the new netlist (overflow at the SRAMs' ends in the strip),
then its route on the partition's final views, which also checks the tie
change against the open extraction and the diodes at its SRAM inputs
against the stricter antenna deck; the partition's cell count; setup at
placement and clock tree within the margins of the margin table; and
`make signoff` as one target.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, in two groups side by side (model, formal proof, lock, bench, coverage and mutants; cell lists, partition flow through placement, floorplan and scan targets, scan flush, early sign-off, four-state check) |
| `make partition-place` | partition: synthesis, floorplan, global placement, placement |
| `make partition-cts`, `partition-grouted`, `partition-drouted`, `partition-routed`, `partition-eco`, `partition-eco2`, `partition-final` | the partition's clock tree, global route with antennas and fill, detailed route, antenna repair, two rounds of repair on the extracted routed database, and final database with GDS |
| `make top-place`, `top-cts`, ... `top-final` | the same for the top, on the partition's final views (`PARTITION_VIEW_DIR=early_views` for a trial on the clock-tree stage's views) |
| `make partition-views` | the partition's LEF and timing views from its final database |
| `make clock-report`, `correlate-rc`, `margin-table`, `flat-timing`, `power-sources` | the project's own checks and the IR feed points on the final databases |
| `make refit-wire-rc` | fits each level's per-layer wire values (`flow/wire_rc_LEVEL.tcl`) to its extracted final layout |
| `make ... FINAL_FROM=routed` | builds the final databases from the antenna stage's instead of the second ECO round's (`FINAL_FROM=eco` takes the first round's) |
| `make signoff` | both levels to GDS and views, `signoff run` on each level, then the project's own checks; it fails unless both verdicts are SIGNOFF PASS and every check passes (outcomes in `build/signoff/outcomes`) |
| `tests/formal/run.sh` | the proof that the sequencer's observation and the lanes' parity are read only before the next decision |
| `tests/scan/run.sh` | the scan shift simulation through every chain |
| `python3 tests/cases/generate.py` | regenerates the bench's cases from the reference model |

The build folder is `build/`. Make it a link to a folder outside the
checkout if you want builds to survive a fresh checkout. Placement repeats
exactly only at the same thread count, so the partition's flow runs at
`PARTITION_THREADS` (5) and the top's at `TOP_THREADS` (4), the counts of the
recorded runs. The same partition placed at 2 threads read -0.066 ns and at 4
threads -0.312 ns. Synthesis and the project's checks run at `THREADS` (4).
Synthesis and placement did not repeat on one other machine of the same
kind, where the partition synthesized to 65,831 cells against 65,728 and
placed at -0.990 ns against -0.497 ns. On another they repeated exactly
(65,530 cells and -0.132 ns for de19f0f on both).

Tools: Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with
OpenSTA, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.
