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

![The four partitions (early views) in a row above the routed top-level strip, 36ed03c](runs/images/top_drouted_36ed03c.jpg)

## Status

The design is **not signed off**. Figures come from the commit and run that
each row names, and `runs/` has the record of each run. The partition with
the lane change is routed, repaired and finished on the per-layer wire
values of 911cdcb (runs/2026-12-24-setup-at-global-route.rst). Global route
now repairs setup on those values (93670a6, 794606b), which took it from
-0.379 to -0.014 ns, and the detailed route of that database extracted at
+0.377 ns. After the antenna stage (no markers, no antenna nets) and an ECO
that fixed one slow clock-gate enable and added 37 hold cells, the final
database reads +0.255 ns of setup and +0.050 ns of hold at the fast corner,
and its insertion delay is 2.376 ns with 0.616 ns of skew. A whole `signoff
run` on it passes DRC, LVS, IR drop (0.219%), timing, slew, clocks,
antennas and routing, and fails the RTL match behind three reciprocal
registers that only the RTL has; the cell count stays over its limit. Every layer's wire values are within 10% of that
route's extraction, and the partition's Steiner factor was refitted to it.
The top has been placed and globally routed on these final views without
overflow at +0.002 ns; its detailed route, finish and sign-off are next.
The RTL is frozen at 07b517b, and the lane change of 686e686 is the one
change since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 778618d |
| Bench | every run passes | 11 of 11 runs pass at both levels | `signoff --only lock,design,bench`, 778618d |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | `signoff --only coverage`, 778618d |
| Mutants | 85% and 70% caught | top draw 100% and 90%; partition draw of the lane change 100% (30 of 30) and 70% (14 of 20) with the partition's own port bench, which catches two readback mutants that the top's bench cannot reach. Sign-off does not count that bench at a release, where the partition reads 65% | `signoff --only mutants`, 9c78e10 (top) and the lane change with the port bench (partition), runs/2026-12-24-setup-at-global-route.rst |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,244 by the size check on the lane change's final database: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, runs/2026-12-24-setup-at-global-route.rst |
| Top size | limit 39,000 cells | 19,715 synthesized | 07b517b |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.456 ns with the lane change (637c9ae); top -0.948 ns on the partition's final views (9de5cab): **missed** | runs/2026-12-24-wire-values-and-whole-signoff.rst and runs/2026-12-24-setup-at-global-route.rst |
| Setup and hold after global route, estimated | met | partition -0.014 ns, hold +0.192 / +0.050 ns (93670a6); top +0.002 ns, hold +0.248 / +0.052 ns on the final views (9de5cab); the partition's -0.014 ns extracted at +0.377 ns | runs/2026-12-24-setup-at-global-route.rst |
| Global route | no overflow | partition 0 (93670a6); top 0 on the final views (9de5cab) | runs/2026-12-24-setup-at-global-route.rst |
| Detailed route | no markers and no antenna nets | partition of the lane change: 0 markers in 5,550 s, then 0 markers and 0 antenna nets after the antenna stage and the ECO (sign-off `routing` and `antenna` pass); top not yet routed on the final views | runs/2026-12-24-setup-at-global-route.rst |
| Routed levels, extracted | setup and hold met | partition final database +0.255 ns setup, hold +0.212 / +0.050 ns, and sign-off's `slack` passes; top not yet routed | `flow/finish.tcl` and whole `signoff run`, runs/2026-12-24-setup-at-global-route.rst |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 2.376 ns (extracted); top at its clock-tree stage on the final views: registers up to 3.709 ns, partition pins 1.286 to 1.292 ns (estimated wires) | `scripts/clock_report.tcl` on the partition's final database, and the top's clock-tree stage, runs/2026-12-24-setup-at-global-route.rst |
| Skew over all sinks | at most 0.7 ns | partition 0.616 ns (extracted); top 0.774 ns over every sink at its clock-tree stage (estimated wires, final views): **missed** so far | `scripts/clock_report.tcl` and the top's clock-tree stage, runs/2026-12-24-setup-at-global-route.rst |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.143 to 0.314 ns earlier (extracted); top not yet routed | `scripts/clock_report.tcl`, runs/2026-12-24-setup-at-global-route.rst |
| Outline | about 2:1 | 5175.36 x 2566.62 um (2.02:1) | floorplan at 07b517b |
| Partition and utilization | 52% on the routed database | 1267.20 x 2332.26 um outline; 58.9% of the rows on the final database of the lane change: **missed** | `flow/finish.tcl`, runs/2026-12-24-setup-at-global-route.rst |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain flushes on the placed netlists | `tests/scan/run.sh` |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | partition of the lane change: crossings, equivalence and the gate-level bench pass; the RTL match finds 759 of 7,488 registers different behind three reciprocal registers that only the RTL has (**missed**, signoff/pending). Top of 36ed03c: pass but for the RTL match on `product[24]` of the matched-filter multipliers, whose cause is found | whole `signoff run`, runs/2026-12-24-setup-at-global-route.rst |
| Wire R and C before routing | within 10% of extraction per layer | partition route made with the fitted values: every layer within 10% (Metal4 and Metal5 9.8% high), Steiner estimate 14.9% high (**missed**; factor refitted to 1.27, not yet routed with); top not yet checked on routes made with its values | `scripts/correlate_rc.tcl` on the partition's route, runs/2026-12-24-setup-at-global-route.rst |
| IR drop | 2.0% partition, 1.0% top | partition of the lane change 0.219% (2.63 mV) at 126.1 mW; top 0.207% at 60.5 mW on the routes of 36ed03c | whole `signoff run`, runs/2026-12-24-setup-at-global-route.rst and runs/2026-12-24-wire-values-and-whole-signoff.rst |
| DRC, LVS, antennas | clean | partition of the lane change: DRC, LVS and antennas clean; top of 36ed03c: 0 antenna nets, LVS open while the partition's run fails, DRC not ended (KLayout killed) | whole `signoff run`, runs/2026-12-24-setup-at-global-route.rst |

Open, in the order the design needs them: the top's detailed route,
antennas, ECO and finish on the partition's final views, then its clock
report, flat timing and a whole `signoff run`; the top's skew over every
sink (0.774 ns at its clock-tree stage); the RTL match of both levels
(behind three reciprocal registers that only the partition's RTL has, and
`product[24]` at the top, behind a register that synthesis holds constant); the partition's cell count and
utilization; the Steiner factor's check on a route made with it; and `make
signoff` as one target.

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
