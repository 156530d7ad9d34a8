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

![The partition's final layout of flow-P19: tap memory at the north edge, the lane band, the covariance and decision memories and the south band with the pins](runs/images/partition_final_traceback_hold.jpg)

## Status

The design is **not signed off**. The partition's figures below come from
flow-P19 (runs/2026-12-27-traceback-clock-and-narrower-partition.rst): the
flow scripts of 5cdd547 from global placement to the second ECO round, with
the RTL of 313c612, and the final stage of 3cb27bf. The top's come from
flow-T19 on flow-P19's final views
(runs/2026-12-27-top-route-on-narrower-partition.rst): the flow of 8a004c5
to global route and of 3cb27bf after it. Main's flow repeats both levels'
stages, except that 85b0996 renames a stray port net at global placement,
whose effect on the partition's layout beyond that net's name was not run.
Function figures come from the partition's whole `signoff run` on its final
database, the top's whole run before its ECO rounds, and the local CI on
85b0996.

The partition meets every figure that it owns except its cell count and
control mutants. The top on its views routed with no marker and no antenna
net. Its first ECO round routed to no marker after 23 passes and was
repairing three antenna nets when this work landed, which stops it. Its figures marked "before ECO" are from a final database built
from the antenna stage's (`make top-final FINAL_FROM=routed`), which the ECO
rounds still change: setup -0.511 ns on the 4 mm path from partition 0's
decided words to the merge, skew over every sink of the hierarchy 0.761 ns,
and four pins over the fanout limit, which the rounds are built to close,
and Metal4 capacitance 13.1% below extraction at the top, which they are
not.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, in the partition's whole `signoff run` of flow-P19 |
| Bench | every run passes | every run passes (14 items for the partition, 16 for the top with its 12 runs) | whole `signoff run` of flow-P19 (partition) and of flow-T19 before ECO (top) |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | local CI on 85b0996 and the whole `signoff run` of flow-T19 before ECO (top), whole `signoff run` of flow-P19 (partition) |
| Mutants | 85% and 70% caught | top draw 100% (30 of 30) and 95% (19 of 20); partition draw 96.7% (29 of 30) and 65% (13 of 20): **missed**. Each of the partition's seven survivors changes a register that is loaded again before it is read, or a covariance part that stays zero, and a side-by-side simulation found no port difference (not a proof) | local CI on 85b0996 (top), whole `signoff run` of flow-P19 (partition) |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,520 by the size check: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, flow-P19 |
| Top size | limit 39,000 cells | 21,063 synthesized | 313c612 |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.104 ns; top **-0.418 ns** with the new padding: **missed** | flow-P19, flow-T19 |
| Setup and hold after global route, estimated | met | partition **-0.197 ns**, hold +0.086 / **-0.017 ns**; top **-0.016 ns**, hold +0.074 / **-0.026 ns**: **missed** | flow-P19, flow-T19 |
| Global route | no overflow | 0 at both levels | flow-P19, flow-T19 |
| Detailed route | no markers and no antenna nets | partition 0 markers in 4,073 s (8 threads), 0 antenna nets after the antenna stage and both ECO rounds; top 0 markers after 19 passes in 8,616 s (11 threads), 9 antenna nets repaired and 0 left after the antenna stage; the top's first ECO round routed to 0 markers after 23 passes, then stopped by the landing in its antenna repair (3 nets) | flow-P19, flow-T19 |
| Routed levels, extracted | setup and hold met | partition: setup +0.029 ns, hold +0.043 ns (the flow's own report +0.033 ns, +0.190 / +0.038 ns); top before ECO: setup **-0.511 ns** (73 endpoints), hold +0.117 / +0.029 ns | whole `signoff run` of flow-P19 and of flow-T19 before ECO |
| Slew at the pins | within each pin's limit | partition: every pin within its limit (closest the decision memory's B_ADDR[4], 0.5945 ns against 0.5952 ns); top before ECO: slew and capacitance within every limit, **4 pins over the fanout limit** of 8 (two nets of 48 and 46 loads that the global route's split left at 23 to 25 loads on each side) | whole `signoff run` of flow-P19 and of flow-T19 before ECO |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 1.645 to 2.089 ns after its clock pin; top: partition clock pins 1.295 to 1.397 ns, the top's own sinks 2.625 to 3.246 ns, 3.386 ns at the latest through a partition (all extracted, top before ECO) | `scripts/clock_report.tcl` on flow-P19's final database and flow-T19's before ECO |
| Skew over all sinks | at most 0.7 ns | partition's own sinks 0.444 ns; the hierarchy **0.761 ns** before ECO (the history SRAMs at 2.625 ns to partition 1's latest sink at 3.386 ns): **missed** | `scripts/clock_report.tcl`, flow-P19 and flow-T19 before ECO |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.041 to 0.167 ns earlier; top 0.175 to 0.323 ns earlier before ECO (both extracted) | `scripts/clock_report.tcl`, flow-P19 and flow-T19 before ECO |
| Outline | about 2:1 | 5175.36 x 2483.46 um (2.08:1) | floorplan, flow-T19 |
| Partition and utilization | 52% on the routed database | 1267.20 x 2150.82 um outline; 51.9% of the core less SRAMs on the final database (52.7% of the rows) | `scripts/check_layout.tcl` on flow-P19's final database |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,836 to 1,839 flops a partition, 4 at the top; 164.6 mm of links in the partition (mean 23.0 um); flush of the partition's final netlist passes, and of the top's netlist before ECO with the partition's | `scripts/check_layout.tcl` and `tests/scan/run.sh`, flow-P19 and flow-T19; local CI |
| Four-state reset check | no unknown control output | pass | `tests/xcheck/run.sh`, local CI on 85b0996 |
| Crossings, equivalence, RTL match, gate-level bench | pass | partition: pass; top before ECO: pass | whole `signoff run` of flow-P19 and of flow-T19 before ECO |
| Wire R and C before routing | within 10% of extraction per layer | partition: every layer and estimate layer within 4.3%; top before ECO: Metal4 capacitance **13.1%** below extraction (0.1931 against 0.2223 fF/um), the rest within 4.9%: **missed** | `scripts/correlate_rc.tcl` and `correlate_rc.py` on flow-P19's final database and flow-T19's before ECO |
| Flat timing across the hierarchy | setup and hold met in both modes | before ECO: func slow setup **-0.511 ns**, hold +0.117 / +0.029 ns, shift met: **missed** | `make flat-timing`, flow-T19 before ECO |
| Setup margin of each stage | every endpoint that meets a stage with its margin meets after extraction | partition: margins of 3.275, 1.299 and 0.677 ns at placement, clock tree and global route, with no endpoint that met a stage failing after extraction; top against its database before ECO: margins of 2.420, 1.177 and 0.525 ns, with 42, 66 and 73 endpoints that met a stage failing | `make margin-table`, flow-P19 and flow-T19 before ECO |
| IR drop | 2.0% partition, 1.0% top | partition 0.16% (1.94 mV, worst rail) at 110.5 mW; top before ECO 0.22% (2.58 mV on VDD) | whole `signoff run` of flow-P19 and of flow-T19 before ECO |
| DRC, LVS, antennas | clean | partition: DRC clean (3,804 s in the run), LVS and antennas clean, clock slew 44.5 ps (limit 150), port skew 0.365 ns; top before ECO: DRC clean (5,313 s in the run), LVS, antennas and clock figures pass | whole `signoff run` of flow-P19 and of flow-T19 before ECO |

Open, in the order the design needs them: the top's ECO rounds, final
database, views and hand-off on flow-P19's views, then its whole sign-off
run and the hierarchy's checks on the repaired layout; top wire values that
hold within 10% on the layout they build (Metal4); the top's placement
timing that the padding cost (placed -0.418 ns); the partition's setup and
fast hold after global route; the partition's cell count and control
mutants; `make signoff` as one target; and the RTL freeze. The layout of
858a8b2, on which both levels' runs ended SIGNOFF OPEN with only the cell
count pending, is described in
runs/2026-12-26-hierarchy-skew-and-port-diodes.rst, and the last layout
whose top was carried to its final database and sign-off in
runs/2026-12-26-register-reset-scan-order-and-wire-estimate.rst.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, in two groups side by side (model, formal proof, lock, bench, coverage and mutants; cell lists, partition flow through placement, floorplan and scan targets, scan flush, early sign-off, four-state check) |
| `make partition-place` | partition: synthesis, floorplan, global placement, placement |
| `make partition-cts`, `partition-grouted`, `partition-drouted`, `partition-routed`, `partition-eco`, `partition-eco2`, `partition-final` | the partition's clock tree, global route with antennas and fill, detailed route, antenna repair, two rounds of repair on the extracted routed database, and final database with GDS |
| `make top-place`, `top-cts`, ... `top-final` | the same for the top, on the partition's final views (`PARTITION_VIEW_DIR=early_views` for a trial on the clock-tree stage's views) |
| `make partition-views`, `top-views` | each level's LEF abstract and timing view of each corner, from its final database |
| `make handoff` | both levels' hand-off in `build/LEVEL/handoff/`: GDS, netlist, LEF, Liberty and SPEF of each corner, and an SDC of each mode with every value resolved, read again in a clean `sta` session (doc/integration.rst, Hand-off) |
| `make clock-report`, `correlate-rc`, `margin-table`, `flat-timing`, `power-sources` | the project's own checks and the IR feed points on the final databases |
| `make correlate-rc-bad`, `flat-timing-bad`, `check-layout-bad`, `clock-report-bad` | the same checks on bad inputs, which they must refuse |
| `make refit-wire-rc` | fits each level's per-layer wire values (`flow/wire_rc_LEVEL.tcl`) to its extracted final layout |
| `make ... FINAL_FROM=routed` | builds the final databases from the antenna stage's instead of the second ECO round's (`FINAL_FROM=eco` takes the first round's) |
| `make signoff` | both levels to GDS and their hand-off, `signoff run` on each level, then the project's own checks; it fails unless both verdicts are SIGNOFF PASS and every check passes (outcomes in `build/signoff/outcomes`) |
| `tests/formal/run.sh` | the proof that the sequencer's observation and the lanes' parity are read only before the next decision |
| `tests/scan/run.sh` | the scan shift simulation through every chain |
| `python3 tests/cases/generate.py` | regenerates the bench's cases from the reference model |

The build folder is `build/`. Make it a link to a folder outside the
checkout if you want builds to survive a fresh checkout. Placement repeats
exactly only at the same thread count, so the partition's flow runs at
`PARTITION_THREADS` (5) and the top's at `TOP_THREADS` (4), the counts of the
recorded runs. The same partition placed at 2 threads read -0.066 ns and at 4
threads -0.312 ns. Detailed routing and the ECO rounds run at
`ROUTE_THREADS` (10; flow-P19 routed at 8, flow-T19 at 11). Synthesis and the project's checks run at `THREADS` (4).
Synthesis and placement did not repeat on one other machine of the same
kind, where the partition synthesized to 65,831 cells against 65,728 and
placed at -0.990 ns against -0.497 ns. On another they repeated exactly
(65,530 cells and -0.132 ns for de19f0f on both).

Tools: Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with
OpenSTA, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.
