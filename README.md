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

The design is **not signed off**. This session took the routes of 36ed03c
(clock trees of that commit) on to antenna repair and extracted timing
(runs/2026-12-24-antennas-and-extracted-timing.rst). The partition's antenna
stage left no markers and one antenna net of 260 after three rounds. Once
extracted, setup reads -1.846 ns in the partition and -0.917 ns at the top
(early views), against +0.374 and +0.247 ns estimated at global route, so
the global-route estimate is no forecast yet. The top's ECO routed to no
markers with two antenna nets left, and the partition's ECO route had not
ended when this was written. The stages after the ECO (finish, views, GDS)
and every whole sign-off run have not run on routed databases. The antenna
and ECO stages now keep their database when markers or antennas remain
(36b8831), since make had deleted two of them. The clock trees of the flow
on main (98b90cb, 04f572f) are not yet routed: the partition's repeaters
stand 400 um apart (insertion 2.070 ns and skew 0.570 ns, estimated wires),
and the top drives the four partition pins through a trunk of equal branches
from a clock port at the middle of its south edge (pins at 1.073 ns,
insertion 3.115 ns, flat skew 0.674 ns, estimated wires, early views). The
last whole sign-off runs of each level, on global-route databases of the
second session, ended in SIGNOFF FAIL, and each failing item stands in
signoff/pending with its figure. The RTL is frozen at 07b517b
(runs/2026-12-23-rtl-freeze.rst). Figures come from the commit and run that
each row names, and `runs/` has the record of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 778618d |
| Bench | every run passes | 11 of 11 runs pass at both levels | `signoff --only lock,design,bench`, 778618d |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | `signoff --only coverage`, 778618d |
| Mutants | 85% and 70% caught | top draw 100% and 90%; partition draw 96.7% and 65%: **missed**, with no legal input that tells the seven survivors apart (two proved by `tests/formal/run.sh`, the reasons in signoff/pending) | `signoff --only mutants`, 9c78e10 |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,718 by the size check: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | 07b517b |
| Top size | limit 39,000 cells | 19,715 synthesized | 07b517b |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.990 ns and top -0.700 ns at 36ed03c: **missed** (-0.497 ns at a66b3b4 before the rebuild; -0.071 ns for the top at 1a599f2) | place at 36ed03c, 5 and 4 threads |
| Setup and hold after global route, estimated | met | partition +0.374 ns, hold +0.090 / +0.014 ns; top +0.247 ns, hold +0.111 / +0.051 ns | global route at 36ed03c (top on the partition's early views) |
| Global route | no overflow | partition 0 (25 with 0.15 of Metal3 held back), top 0 | runs/2026-12-23-first-routed-pass.rst |
| Detailed route | no markers and no antenna nets | partition 0 markers and 1 antenna net after three antenna rounds; top 0 markers and 0 antenna nets after one round, and 0 markers and 2 antenna nets after its ECO (early views): **missed** | runs/2026-12-24-antennas-and-extracted-timing.rst, 36ed03c routes |
| Routed levels, slow corner, extracted | setup and hold met | partition setup -1.846 ns, hold +0.179 / -0.041 ns; top setup -0.917 ns, hold +0.199 / -0.003 ns (early views), both before the ECO: **missed** | ECO stage timing on routed.spef, 36ed03c routes |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 2.511 ns from its pin (36ed03c, global route) and 2.070 ns with the tree of 98b90cb (clock-tree stage); top of 36ed03c 5.412 ns at its registers and 2.36 to 2.56 ns at the pins (global route), top of 04f572f 3.115 ns with all pins at 1.073 ns (clock-tree stage, early views): not yet routed | `scripts/clock_report.tcl`, estimated wires |
| Skew over all sinks | at most 0.7 ns | partition 0.612 ns (36ed03c, global route) and 0.570 ns (98b90cb, clock-tree stage); flat 1.282 ns on the top of 36ed03c (global route): **missed**, 0.674 ns with the top clock of 04f572f (clock-tree stage, early views), not yet routed | `scripts/clock_report.tcl`, estimated wires |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.155 to 0.204 ns earlier (98b90cb, clock-tree stage); top 0.082 to 0.114 ns earlier (04f572f, clock-tree stage) | `scripts/clock_report.tcl`, estimated wires |
| Outline | about 2:1 | 5175.36 x 2566.62 um (2.02:1) | floorplan at 07b517b |
| Partition and utilization | 52% on the routed database | 1267.20 x 2302.02 um; 51.1% of the core less SRAMs placed, 51.8% of the rows | check_layout and place at d947e0e |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain flushes on the placed netlists | `tests/scan/run.sh` |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | pass at both levels | whole sign-off runs on the global-route databases, 0b7cf42 |
| Wire R and C before routing | within 10% of extraction per layer | the flow still uses one fitted value; the per-layer values fitted on a lane read Metal3 C -10.8% and Metal5 C -28.8% on the routed top: **missed** | `scripts/correlate_rc.tcl` |
| IR drop | 2.0% partition, 1.0% top | top 0.098% at 58.6 mW, an estimate with the partitions' power from their views; partition not run | signoff `ir` on the routed top of f2ff173 |
| DRC, LVS, antennas | clean | partition not routed; routed top of f2ff173: LVS 254 faults at the unrouted partitions' edges and 41 shorts, 28 antenna nets, DRC not ended | runs/2026-12-23-signoff-first-pass.rst |

Open, in the order the design needs them: the setup lost between global
route and extraction (2.2 ns in the partition, on nets of 0.185 pF), the
partition's ECO route, then finish, views and `make signoff` on both levels;
the new clock trees through routing, with hold repair called again while it
still adds cells (-0.071 to -0.026 ns at the fast corner at global route in
an experiment, not yet in the flow) and a register slice on each partition's
decided-word link for the path from `u_partition_0` to the merge (-0.87 ns
at the top's clock-tree stage; the RTL change passed the top bench in a
separate worktree and is not in main); the placed setup slack, the
partition's cell count, the per-layer wire values in the flow, and every
routed figure (flat timing, margins, correlation, IR drop, DRC, LVS).
`make signoff` has not been run.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, in two groups side by side (model, formal proof, lock, bench, coverage and mutants; cell lists, partition flow through placement, floorplan and scan targets, scan flush, early sign-off, four-state check) |
| `make partition-place` | partition: synthesis, floorplan, global placement, placement |
| `make partition-cts`, `partition-grouted`, `partition-drouted`, `partition-routed`, `partition-eco`, `partition-final` | the partition's clock tree, global route with antennas and fill, detailed route, antenna repair, repair on the extracted routed database, and final database with GDS |
| `make top-place`, `top-cts`, ... `top-final` | the same for the top, on the partition's early views |
| `make partition-views` | the partition's LEF and timing views from its final database |
| `make clock-report`, `correlate-rc`, `margin-table`, `flat-timing`, `power-sources` | the project's own checks and the IR feed points on the final databases |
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
