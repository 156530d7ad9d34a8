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

![The partition's final layout of flow-P18: tap memory at the north edge, the lane band, the covariance and decision memories and the south band with the pins](runs/images/partition_final_configuration_hold.jpg)

## Status

The design is **not signed off**. Both levels were laid out again in a
clean clone (runs/2026-12-26-request-synchronizer-and-partition-placement.rst).
The layout figures below come from the flow scripts and constraints of
ebeda4f with the RTL of 313c612, which no later commit changes (later
commits change only documents, a comment, the pending list, a key of the
layout check and the partition's feed points), and the function figures from the
partition's whole `signoff run` and the local CI on ebeda4f. Rows from an
earlier commit say so.

This layout carries these changes. The register file's request
synchronizer resets to 1, so a request held across a short `rst_n` at a
slow `reg_clk` is not run again (bench run `reset_slow_reg`). The
partition's configuration registers are held in the lane band above the
covariance memory at global placement, the drivers of SRAM inputs whose
routed slew passes 0.4 ns are strengthened, the core is sized for a growth
of 1.54, and both levels' wire values were fitted on the last layouts. The
top takes out the buffers that its timing-driven placement kept, and hangs
its SRAM clock pins 0.15 ns ahead of their registers.

The partition now meets setup (+0.067 ns in sign-off) and hold, every pin's
slew and the wire correlation (within 6.8%), and its whole `signoff run`
ends SIGNOFF OPEN with only the cell count and the control mutants open.
It misses two figures that the project's checks measure: its cells fill
47.9% of the core less SRAMs against 52% (they grew 1.42 times, not 1.54),
and the traceback's registers, now in the south band, hang on a clock gate
in the lane band,
so their clock runs round the SRAM stack and the partition's sinks spread
from 1.511 to 3.053 ns. The next work is to place each clock gate among
its registers, keep the traceback's registers together, and size the core
for 1.42.

The top was laid out again on the partition's final views to global
route (-0.003 ns, no overflow), with the output buffer's clock 0.155 ns
ahead of its registers on the tree's estimate. Its detailed route had not
ended when this work landed, so no figure of the top's routed layout, of
its sign-off or of the hierarchy's own checks (clock report, flat timing,
margin table) comes from this layout. The top's last routed layout,
flow-T17b on the partition of flow-P17d, is described in
runs/2026-12-26-register-reset-scan-order-and-wire-estimate.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, in the partition's whole `signoff run` of flow-P18 |
| Bench | every run passes | every run passes (14 items for the partition, 16 for the top with its 12 runs, `reset_slow_reg` among them) | whole `signoff run` of flow-P18; local CI on ebeda4f (top) |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | local CI on ebeda4f (top), whole `signoff run` of flow-P18 (partition) |
| Mutants | 85% and 70% caught | top draw 100% (30 of 30) and 95% (19 of 20); partition draw 100% and 65% (13 of 20): **missed**. Reading the RTL and the model, each of the partition's seven survivors changes a value that no input the specification allows can show (not proved) | local CI on ebeda4f (top), whole `signoff run` of flow-P18 (partition) |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,520 by the size check: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, flow-P18 |
| Top size | limit 39,000 cells | 21,063 synthesized | 313c612 |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.069 ns; top -0.177 ns | flow-P18, flow-T18b |
| Setup and hold after global route, estimated | met | partition -0.006 ns (**missed** by 6 ps), hold +0.067 / +0.029 ns; top -0.003 ns (**missed** by 3 ps), hold +0.169 / +0.052 ns | flow-P18, flow-T18b |
| Global route | no overflow | 0 at both levels | flow-P18, flow-T18b |
| Detailed route | no markers and no antenna nets | partition 0 markers in 2,262 s (10 threads), 0 antenna nets after the antenna stage and both ECO rounds; top not ended on this layout | flow-P18, flow-T18b |
| Routed levels, extracted | setup and hold met | partition: setup +0.067 ns, hold +0.047 ns (the flow's own report +0.087 ns, +0.086 / +0.047 ns); top: not run on this layout | whole `signoff run` of flow-P18 |
| Slew at the pins | within each pin's limit | partition: every pin within its limit; top: not run on this layout | whole `signoff run` of flow-P18 |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition **1.511 to 3.053 ns** from its view: **missed** (the traceback's registers, clocked round the SRAM stack); top partition clock pins 1.371 to 1.378 ns on the tree's estimate | `scripts/clock_report.tcl` on flow-P18's final database; flow-T18b's clock tree |
| Skew over all sinks | at most 0.7 ns | partition's own sinks **1.542 ns**: **missed**; the top's tree read 1.498 ns over every sink on its estimate, the partition's spread | `scripts/clock_report.tcl`, flow-P18; flow-T18b's clock tree |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.083 to 0.229 ns earlier (extracted); top 0.155 to 0.273 ns earlier on the tree's estimate, not yet extracted | `scripts/clock_report.tcl`, flow-P18; flow-T18b's clock tree |
| Outline | about 2:1 | 5367.36 x 2547.72 um (2.11:1) | floorplan, flow-T18b |
| Partition and utilization | 52% on the routed database | 1315.20 x 2226.40 um outline; **47.9%** of the core less SRAMs on the final database (48.6% of the rows): **missed** by 0.1 points of the 3-point band, since the cells grew 1.42 times against the 1.54 sized for | `scripts/check_layout.tcl` on flow-P18's final database |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,838 to 1,839 flops a partition, 4 at the top; 167.3 mm of links in the partition (mean 23.7 um); flush of every chain on the final netlists not run on this layout (the CI's flush of the partition's placed netlist passes) | `scripts/check_layout.tcl`, flow-P18; local CI |
| Four-state reset check | no unknown control output | pass | `tests/xcheck/run.sh`, local CI on ebeda4f |
| Crossings, equivalence, RTL match, gate-level bench | pass | partition: pass; top: not run on this layout | whole `signoff run` of flow-P18 |
| Wire R and C before routing | within 10% of extraction per layer | partition: every layer and estimate layer within 6.8% (R within 2.2%); top: not run on this layout | `scripts/correlate_rc.tcl` and `correlate_rc.py` on flow-P18's final database |
| Flat timing across the hierarchy | setup and hold met in both modes | not run on this layout | |
| Setup margin of each stage | every endpoint that meets a stage with its margin meets after extraction | not run on this layout | |
| IR drop | 2.0% partition, 1.0% top | partition 0.22% (2.61 mV, worst rail) at 110.7 mW; top not run on this layout | whole `signoff run` of flow-P18 |
| DRC, LVS, antennas | clean | partition: DRC clean (3,266 s in the run), LVS and antennas clean, clock slew 58.7 ps (limit 150), port skew 0.231 ns; top: not run on this layout | whole `signoff run` of flow-P18 |

Open, in the order the design needs them: the partition's clock gates
placed among their registers and its core sized for 1.42, which a new
layout of both levels then carries to the top's final database, both
levels' whole sign-off runs and the project's checks; the partition's cell
count and control mutants; `make signoff` as one target; and the RTL
freeze. The layout of 858a8b2, on which both levels' runs ended SIGNOFF
OPEN with only the cell count pending, is described in
runs/2026-12-26-hierarchy-skew-and-port-diodes.rst, and that of the last
record, whose top was carried to its final database and sign-off, in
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
`ROUTE_THREADS` (10). Synthesis and the project's checks run at `THREADS` (4).
Synthesis and placement did not repeat on one other machine of the same
kind, where the partition synthesized to 65,831 cells against 65,728 and
placed at -0.990 ns against -0.497 ns. On another they repeated exactly
(65,530 cells and -0.132 ns for de19f0f on both).

Tools: Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with
OpenSTA, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.
