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

![The four partitions in a row above the routed top-level strip, final database of flow-T17b](runs/images/top_final_register_reset.jpg)

## Status

The design is **not signed off**. The machine was replaced before this
work, so both levels were rebuilt from committed files in a clean clone
(runs/2026-12-26-register-reset-scan-order-and-wire-estimate.rst). The
layout figures below come from the flow scripts, constraints and RTL of
659e68f, which no later commit changes (the partition's floorplan read the
top's netlist of 619fe94 for its pins, which the later register change
does not touch), and the function figures from da65fc2. Rows from an
earlier commit say so.

This layout carries four changes. The register port never raises
`csr_ack` while `rst_n` is low, and an access acknowledged before a reset
of `rst_n` alone is never carried out again (a review of the first fix
found two more faults, U1 and U2 in doc/design_review.rst). The scan
chains are stitched band by band on the flops' final global places, 185 mm
of links in the partition against 4,787 mm in the old order. Global
placement, placement and the clock tree estimate wires at each level's own
layer values by direction. And `make handoff` writes both levels' GDS,
netlist, LEF, Liberty, SPEF and resolved SDCs.

With the estimate's resistance near the extracted one (it was 11 times too
high in the partition), placement repairs far less, but the partition's
placer now leaves lane 0's noise adder in the south band, beside the
`process_noise` port registers, and the traceback's decision-memory
addressing above the state memories. Its final database misses setup by
0.659 ns, fifteen decision-memory address pins are over the macro's slew
limit, and its sinks spread over 0.823 ns. Its rows are 45.8% full
against 52%, and its extracted wires carry 9 to 30% less capacitance per
um than the wire values fitted on the denser layout of 858a8b2. A whole
`signoff run` ends SIGNOFF FAIL on slack, electrical and mutants. The next
work is to hold the configuration port registers and the south band's
units in their bands at placement, size the partition's core again, and fit
the wire values again.

The top, rebuilt on the partition's final views, ends at +0.234 ns of
setup, and its whole `signoff run` ends SIGNOFF OPEN with 29 checks
passed and only the check of levels open, because the partition's run
fails. The project's clock report, flat timing and wire correlation fail
on the partition's figures (and the top's Metal4 capacitance, 10.1%), and
the output buffer's clock pins come 0.027 ns after its registers.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, da65fc2 |
| Bench | every run passes | every run passes at both levels (14 items for the partition, 15 for the top) | whole `signoff run` on each level, flow-P17d and flow-T17b |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | whole `signoff run` on each level, flow-P17d and flow-T17b |
| Mutants | 85% and 70% caught | top draw 100% (30 of 30) and 95% (19 of 20); partition draw 100% and 65% (13 of 20): **missed**. Reading the RTL and the model, each of the partition's seven survivors changes a value that no input the specification allows can show (not proved) | `signoff --only mutants` on da65fc2 (top), whole `signoff run` of flow-P17d (partition) |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,520 by the size check: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, flow-P17d |
| Top size | limit 39,000 cells | 21,295 synthesized | 659e68f |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.226 ns; top +0.398 ns | flow-P17d, flow-T17b |
| Setup and hold after global route, estimated | met | partition -1.186 ns (**missed**), hold +0.191 / +0.050 ns; top +0.010 ns, hold +0.195 / +0.051 ns | flow-P17d, flow-T17b |
| Global route | no overflow | 0 at both levels | flow-P17d, flow-T17b |
| Detailed route | no markers and no antenna nets | partition 0 markers in 2,125 s, top 0 in 3,935 s (10 threads); 0 antenna nets after the antenna stage and both ECO rounds at both levels | flow-P17d, flow-T17b |
| Routed levels, extracted | setup and hold met | partition: setup **-0.659 ns** (15 endpoints, lane 0's `covariance_result`), hold +0.187 / +0.045 ns; top: setup +0.234 ns, hold +0.179 / +0.024 ns | whole `signoff run` on each level |
| Slew at the pins | within each pin's limit | partition: 15 decision-memory address pins **over** (1.257 ns against 0.595 at the slow corner); top: every pin within its limit | whole `signoff run` on each level |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 1.574 to 2.397 ns from its view; top registers and SRAMs up to 3.636 ns, partition clock pins 1.364 to 1.445 ns, through the partitions up to 3.842 ns (extracted, slow corner) | `make clock-report`, flow-T17b |
| Skew over all sinks | at most 0.7 ns | **0.904 ns** over every sink of the hierarchy: **missed** (the partition's own sinks spread 0.823 ns, after its second ECO round clocked 15 registers a buffer later) | `make clock-report`, flow-T17b |
| SRAM clock against its DOUT flops (R8) | never later | history memories 0.126 and 0.008 ns earlier; the output buffer **0.027 ns later** than its 22 registers: **missed** | `make clock-report`, flow-T17b |
| Outline | about 2:1 | 5367.36 x 2819.88 um (1.90:1) | floorplan at 99cf051 |
| Partition and utilization | 52% on the routed database | 1315.20 x 2498.58 um outline; **45.8%** of the rows on the final database: **missed**, since the core is sized for the repair of the earlier estimate | `flow/finish.tcl`, flow-P17d |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,836 to 1,839 flops a partition, 4 at the top; 185 mm of links in the partition (mean 25.2 um); every one of the 20 chains of the top's final netlist, with the partition's final netlist in all four places, shifts through | `make check-layout`, `tests/scan/run.sh` on the final netlists, flow-P17d and flow-T17b |
| Four-state reset check | no unknown control output | pass | `tests/xcheck/run.sh` |
| Crossings, equivalence, RTL match, gate-level bench | pass | pass at both levels | whole `signoff run` on each level, flow-P17d and flow-T17b |
| Wire R and C before routing | within 10% of extraction per layer | top: per-layer table within 10.1% (Metal4 C, **missed** by 0.1%), estimate within 6.9%; partition: per-layer C 9 to 30% high (Metal4 29.9%), estimate C 14 to 20% high: **missed**, since the values were fitted on the denser layout of 858a8b2; resistance within 3.0% at both levels | `make correlate-rc` on both final databases |
| Flat timing across the hierarchy | setup and hold met in both modes | func: setup **-0.659 ns** at the slow corner (the partition's path), hold +0.179 / +0.024 ns (slow / fast); shift: setup +3.805 ns, hold +0.179 / +0.024 ns; every driver with a load annotated | `make flat-timing` on both final databases |
| Setup margin of each stage | every endpoint that meets a stage with its margin meets after extraction | an endpoint loses at most 2.994, 1.816 and 0.770 ns from placement, clock tree and global route in the partition, and 3.000, 0.905 and 0.832 ns at the top; 1 and 14 partition endpoints meet at placement and at the clock tree and miss after extraction; no stage meets with these margins: **missed** | `make margin-table` on both final databases |
| IR drop | 2.0% partition, 1.0% top | partition 0.16% (1.94 mV, worst rail) at 117.6 mW; top 0.21% (2.48 mV, worst rail) at 533.1 mW | whole `signoff run` on each level |
| DRC, LVS, antennas | clean | partition: DRC clean (3,240 s), LVS and antennas clean, clock slew 148.9 ps (limit 150); top: DRC clean (3,176 s, partitions and SRAMs as black boxes), LVS and antennas clean, clock slew 62.9 ps, port skew 0.127 ns | whole `signoff run` on each level |

Open, in the order the design needs them: the partition's placement
(configuration port registers and the south band's units held in their
bands), its setup, slew and skew, its core size and the refit of both
levels' wire values, which together keep both levels from SIGNOFF PASS;
the partition's cell count and control mutants; the output buffer's clock
against its registers; `make signoff` as one target; and the RTL freeze.
The layout of 858a8b2, on which both levels' runs ended SIGNOFF OPEN
with only the cell count pending, is described in
runs/2026-12-26-hierarchy-skew-and-port-diodes.rst. It was not rebuilt,
and its RTL is older than the register port's change.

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
