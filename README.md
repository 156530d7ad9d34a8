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

![The top's final layout of flow-T23: the four partitions in a row along the north edge, the history SRAMs at the south-west corner and the output buffer at the south-east corner, with the strip's logic between them](runs/images/top_final_t23.jpg)

## Status

The design is **not signed off**. The figures below come from the latest
record (runs/2026-12-29-top-readback-skew-and-stream-merge.rst). The
partition's come from flow-P21b, which ran the RTL of 313c612 through the
flow of 64d7909 up to its antenna stage and the ECO rounds, final stage and
views of b500480. That partition is the one handed off. The top's come from
flow-T23, the flow of 1329ba1 on flow-P21b's views and stream. Main's flow
differs from flow-P21b's in the top's changes of this record, which were not
run on the partition.

The partition's whole `signoff run` of flow-P21b ends SIGNOFF OPEN on its
cell count alone. The top's whole `signoff run` of flow-T23 ends SIGNOFF FAIL, with 28 checks passed and the check of levels open on the partition's verdict. Its one failed check is slack, and only because the pending row of flow-T22's setup miss still stood while setup met at +0.052 ns. With that row removed, `signoff run --only slack` passes (39 of 39 items). The project's own checks pass on that pair
except the antenna check on the streams. It still reads three gates of
the partition over the limit of 200, under the covariance memory's clock
pins (218.4 and 214.4) and at one NAND gate beside it (200.3), and now one
gate at the top's own nets (200.2).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, in the whole `signoff run` of flow-P21b and of flow-T23 |
| Bench | every run passes | every run passes (15 items for the partition, 16 for the top with its 12 runs) | whole `signoff run` of flow-P21b and of flow-T23 |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | whole `signoff run` of flow-T23 and of flow-P21b |
| Mutants | 85% and 70% caught | top 100% (30 of 30) and 95% (19 of 20); partition 100% (30 of 30) and 70% (14 of 20, exactly the bar; one more set aside by the tool's rule for SRAM pins and scan mode, one proved equivalent) | whole `signoff run` of flow-T23 and of flow-P21b |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,520 by the size check: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, flow-P21b |
| Top size | limit 39,000 cells | 21,063 synthesized | 313c612 |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.104 ns; top +0.036 ns | flow-P21, flow-T23 |
| Setup and hold after global route, estimated | met | top +0.043 ns, hold +0.221 / +0.053 ns; partition **-0.139 ns**: **missed** (its ECO rounds repair it), hold +0.174 / +0.049 ns | flow-T23, flow-P21 |
| Global route | no overflow | 0 at both levels | flow-P21, flow-T23 |
| Detailed route | no markers and no antenna nets | partition 0 markers in 1,986 s (10 threads); top 0 markers in 3,437 s (9 threads); 0 antenna nets at both levels after the antenna stage and every ECO round | flow-P21, flow-P21b, flow-T23 |
| Routed levels, extracted | setup and hold met | partition: setup +0.063 ns, hold +0.165 / +0.050 ns (slow / fast); top: setup +0.052 ns, hold +0.184 / +0.051 ns | whole `signoff run` of flow-P21b and of flow-T23 |
| Slew, capacitance and fanout at the pins | within each pin's limit | every pin within its limits at both levels | whole `signoff run` of flow-P21b and of flow-T23 |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 1.628 to 2.083 ns after its clock pin; top: its own registers and SRAMs 2.810 to 3.414 ns (extracted) | `make clock-report`, flow-P21b and flow-T23 |
| Skew over all sinks | at most 0.7 ns | partition's own sinks 0.455 ns; every sink of the hierarchy 0.604 ns | the same |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.046 to 0.166 ns earlier; top 0.302 to 0.331 ns earlier (both extracted) | the same |
| Outline | about 2:1 | 5175.4 x 2483.5 um (2.08:1) | `scripts/check_layout.tcl`, flow-T23 |
| Partition and utilization | 52% | 1267.2 x 2150.8 um outline; grown synthesized cells fill 51.9% of the core less SRAMs (placed cells 49.1%) | `scripts/check_layout.tcl` on flow-P21's placed database |
| Channels between partitions | at most 30 um | 28.8 um | the same |
| Scan | 20 chains, flushed | 4 chains of 1,836 to 1,839 flops a partition, 4 at the top; 169.2 mm of links in the partition (mean 23.0 um), 76.4 mm at the top (mean 18.5 um); all 20 chains of the top's final netlist, with the partition's final netlist in all four places, shift through | `scripts/check_layout.tcl` and `tests/scan/run.sh` on flow-P21b's and flow-T23's databases and final netlists |
| Four-state reset check | no unknown control output | pass | `tests/xcheck/run.sh`, local CI on 734dd9e |
| Crossings, equivalence, RTL match, gate-level bench | pass | pass at both levels | whole `signoff run` of flow-P21b and of flow-T23 |
| Wire R and C before routing | within 10% of extraction per layer | partition within 4.2%, top within 8.6% (8.0% on flow-T22) | `make correlate-rc`, flow-P21b and flow-T23 |
| Flat timing across the hierarchy | setup and hold met in both modes | func: setup +0.021 ns, hold +0.184 / +0.051 ns; shift: setup +2.813 ns, hold +0.184 / +0.051 ns | `make flat-timing`, flow-P21b and flow-T23 |
| Setup margin of each stage | every endpoint that meets a stage with its margin meets after extraction | partition: margins of 3.374, 1.216 and 0.706 ns at placement, clock tree and global route; top: 2.347, 0.781 and 0.726 ns; no endpoint that met a stage fails after extraction at either level | `make margin-table`, flow-P21b and flow-T23 |
| IR drop | 2.0% partition, 1.0% top | partition 0.16% (1.93 mV, worst rail) at 110.5 mW; top 0.23% (2.72 mV, worst rail) at 503.0 mW | whole `signoff run` of flow-P21b and of flow-T23 |
| DRC, LVS, antennas | clean | partition: DRC clean (3,611 s in the run, at 3 jobs), LVS and the router's antenna check clean, clock slew 48.1 ps (limit 150), port skew 0.381 ns; top: DRC clean (3,338 s, partitions and SRAMs as black boxes), LVS and antennas clean, clock slew 71.6 ps, port skew 0.201 ns | whole `signoff run` of flow-P21b and of flow-T23 |
| Stream contents | each partition in the top's stream is the partition's own stream, each SRAM the kit's, and the top is built on the partition's final views | pass at both levels | `make partition-match`, flow-P21b and flow-T23 |
| Antennas on the stream, diodes counted from the metal that joins them | every ratio under 200 | **missed** on three gates of the partition, in both levels' streams: the covariance memory's `A_CLK` 218.4 and `B_CLK` 214.4 and one NAND gate 200.3, all on Metal3; at the top's own nets **missed** on one gate, the input of the buffer `fanout13591` at 200.2 on Metal4 (flow-T22 had none) | `make antenna-gds-mlsd_partition` on flow-P21b, `antenna-gds-mlsd` on flow-T23 |

Open, in the order the design needs them: the top's antenna gate at
`fanout13591` and the three antenna gates of the
partition, where the SRAMs' clock pins need a clock buffer beside them;
the partition's setup estimate after global route; the partition's cell
count; `make signoff` as one target; and the RTL freeze.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, in two groups side by side (model, formal proof, lock, bench, coverage and mutants; cell lists, partition flow through placement, floorplan and scan targets, scan flush, early sign-off, four-state check) |
| `make partition-place` | partition: synthesis, floorplan, global placement, placement |
| `make partition-cts`, `partition-grouted`, `partition-drouted`, `partition-routed`, `partition-eco`, `partition-eco2`, `partition-final` | the partition's clock tree, global route with antennas and fill, detailed route, antenna repair, two rounds of repair on the extracted routed database, and final database with GDS |
| `make top-place`, `top-cts`, ... `top-eco3`, `top-final` | the same for the top, with a third ECO round, on the partition's final views (`PARTITION_VIEW_DIR=early_views` for a trial on the clock-tree stage's views) |
| `make partition-views`, `top-views` | each level's LEF abstract and timing view of each corner, from its final database |
| `make handoff` | both levels' hand-off in `build/LEVEL/handoff/`: GDS, netlist, LEF, Liberty and SPEF of each corner, and an SDC of each mode with every value resolved, read again in a clean `sta` session (doc/integration.rst, Hand-off) |
| `make clock-report`, `correlate-rc`, `margin-table`, `flat-timing`, `power-sources` | the project's own checks and the IR feed points on the final databases |
| `make correlate-rc-bad`, `flat-timing-bad`, `check-layout-bad`, `clock-report-bad` | the same checks on bad inputs, which they must refuse |
| `make antenna-gds-mlsd_partition`, `antenna-gds-mlsd` | the antenna check on each level's stream, with the kit's antenna deck changed so that a diode counts only from the metal that joins it to the gate; it reads the gates inside the SRAMs and, at the top, inside the partitions (`build/antennas/LEVEL/`) |
| `make partition-match` | compares the partition cell in the top's stream with the partition's final stream, each SRAM in either stream with the kit's, and the partition views that the top was built on with the partition's final views |
| `make partition-match-cases` | the same check on small streams from `tests/cases/partition_match/make_cases.py`: a good top must pass, and a changed block, a merged macro leaf and stale views must fail |
| `make antenna-gds-cases` | the same check on three small layouts from `tests/cases/antenna/make_gds.py`: a gate on a long Metal2 wire alone and behind a diode joined on Metal3 must fail, and with a diode joined on Metal1 must pass |
| `make refit-wire-rc` | fits each level's per-layer wire values (`flow/wire_rc_LEVEL.tcl`) to its extracted final layout |
| `make ... FINAL_FROM=routed` | builds the final databases from the antenna stage's instead of the last ECO round's, which is the second in the partition and the third at the top (`FINAL_FROM=eco` takes the first round's) |
| `make signoff` | both levels to GDS and their hand-off, `signoff run` on each level, then the project's own checks, the antenna check on both streams and the partition match among them; it fails unless both verdicts are SIGNOFF PASS and every check passes (outcomes in `build/signoff/outcomes`) |
| `tests/formal/run.sh` | the proof that the sequencer's observation and the lanes' parity are read only before the next decision |
| `tests/scan/run.sh` | the scan shift simulation through every chain |
| `python3 tests/cases/generate.py` | regenerates the bench's cases from the reference model |

The build folder is `build/`. Make it a link to a folder outside the
checkout if you want builds to survive a fresh checkout. Placement repeats
exactly only at the same thread count, so the partition's flow runs at
`PARTITION_THREADS` (5) and the top's at `TOP_THREADS` (4), the counts of the
recorded runs. The same partition placed at 2 threads read -0.066 ns and at 4
threads -0.312 ns. Detailed routing and the ECO rounds run at
`ROUTE_THREADS` (10; flow-P21 routed and ran its ECO rounds at 10, flow-P21b ran its ECO rounds at 6, and flow-T23 routed and ran its ECO rounds at 9). Synthesis and the project's checks run at `THREADS` (4).
Synthesis and placement did not repeat on one other machine of the same
kind, where the partition synthesized to 65,831 cells against 65,728 and
placed at -0.990 ns against -0.497 ns. On another they repeated exactly
(65,530 cells and -0.132 ns for de19f0f on both).

Tools: Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with
OpenSTA, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.
