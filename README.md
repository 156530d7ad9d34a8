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

![The four partitions in a row above the routed top-level strip (f2ff173)](runs/images/top_routed_56345e8.jpg)

## Status

The design is **not signed off**. The partition routes globally with no
overflow since d947e0e, but its detailed route did not converge (221,813
markers, most of them Metal2 shorts, after two passes) and was stopped, so it
has no routed database, GDS or final views yet
(runs/2026-12-23-partition-congestion.rst). The top is placed, clock-tree
built and globally routed on the partition's early views with no overflow
(1a599f2). The only detail-routed top is the older one of
runs/2026-12-23-signoff-first-pass.rst, routed by hand with a cap on the
passes. Whole sign-off runs of each level on its global-route database end in
SIGNOFF FAIL, and each failing item stands in signoff/pending with its
figure. The RTL is frozen at 07b517b (runs/2026-12-23-rtl-freeze.rst).
Figures come from the commit and run that each row names, and `runs/` has the
record of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 778618d |
| Bench | every run passes | 11 of 11 runs pass at both levels | `signoff --only lock,design,bench`, 778618d |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | `signoff --only coverage`, 778618d |
| Mutants | 85% and 70% caught | top draw 100% and 90%; partition draw 96.7% and 65%: **missed** (signoff/pending) | `signoff --only mutants`, d34433c |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,718 by the size check: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | 07b517b |
| Top size | limit 39,000 cells | 19,715 synthesized | 07b517b |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.601 ns: **missed** (-0.056 ns at ebc3a97, before the routing fixes); top -0.071 ns | place at d947e0e and 1a599f2, 5 and 4 threads |
| Setup and hold after global route, estimated | met | partition -0.344 ns, hold +0.014 / -0.134 ns (scan paths between lanes); top +0.311 ns, hold +0.103 / +0.050 ns | global route at d947e0e and 1a599f2 |
| Global route | no overflow | partition 0, top 0 | runs/2026-12-23-partition-congestion.rst |
| Detailed route | no markers | partition 221,813 after two passes, stopped: **missed**; top of f2ff173 322 markers, 28 antenna nets | runs/2026-12-23-partition-congestion.rst, runs/2026-12-23-signoff-first-pass.rst |
| Routed top, slow corner, extracted | setup and hold met | setup -0.699 ns, hold +0.017 ns over every mode and corner (f2ff173, before the dispatch queues were held under their partitions) | signoff `--only timing,layout`, f2ff173 |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | 2.95 ns, 5.45 ns at the top's registers (4.78 to 4.99 ns through the partitions) and 2.40 to 2.61 ns: **missed** | `scripts/clock_report.tcl` at d947e0e and 1a599f2, estimated wires |
| Skew over all sinks | at most 0.7 ns | 0.69 ns in the partition, 1.36 ns over the hierarchy: **missed** | `scripts/clock_report.tcl`, estimated wires |
| SRAM clock against its DOUT flops (R8) | never later | 0.05 to 0.24 ns earlier at every SRAM of both levels | `scripts/clock_report.tcl`, d947e0e and 1a599f2 |
| Outline | about 2:1 | 5175.36 x 2566.62 um (2.02:1) | floorplan at 07b517b |
| Partition and utilization | 52% on the routed database | 1267.20 x 2302.02 um; 51.1% of the core less SRAMs placed, 51.8% of the rows | check_layout and place at d947e0e |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain flushes on the placed netlists | `tests/scan/run.sh` |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | pass at both levels | whole sign-off runs on the global-route databases, 0b7cf42 |
| Wire R and C before routing | within 10% of extraction per layer | the flow still uses one fitted value; the per-layer values fitted on a lane read Metal3 C -10.8% and Metal5 C -28.8% on the routed top: **missed** | `scripts/correlate_rc.tcl` |
| IR drop | 2.0% partition, 1.0% top | top 0.098% at 58.6 mW, an estimate with the partitions' power from their views; partition not run | signoff `ir` on the routed top of f2ff173 |
| DRC, LVS, antennas | clean | partition not routed; routed top of f2ff173: LVS 254 faults at the unrouted partitions' edges and 41 shorts, 28 antenna nets, DRC not ended | runs/2026-12-23-signoff-first-pass.rst |

Open, in the order the design needs them: the partition's detailed route
(Metal2 is 75% full after global routing, so more of it must be held back
there), then the clock trees' insertion and skew, the partition's cell count,
the per-layer wire values in the flow, and every routed figure after them
(flat timing, margins, correlation, IR drop, DRC, LVS). There is no
`make signoff` target yet.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, in two groups side by side (model, lock, bench, coverage and mutants; cell lists, partition flow through placement, floorplan and scan targets, scan flush, early sign-off, four-state check) |
| `make partition-place` | partition: synthesis, floorplan, global placement, placement |
| `make partition-cts`, `partition-grouted`, `partition-routed`, `partition-final` | the partition's clock tree, global route with antennas and fill, detailed route, and final database with GDS |
| `make top-place`, `top-cts`, ... `top-final` | the same for the top, on the partition's early views |
| `make partition-views` | the partition's LEF and timing views from its final database |
| `make clock-report`, `correlate-rc`, `margin-table`, `flat-timing`, `power-sources` | the project's own checks and the IR feed points on the final databases |
| `tests/scan/run.sh` | the scan shift simulation through every chain |
| `python3 tests/cases/generate.py` | regenerates the bench's cases from the reference model |

The build folder is `build/`. Make it a link to a folder outside the
checkout if you want builds to survive a fresh checkout. Placement repeats
exactly only at the same thread count, so the partition's flow runs at
`PARTITION_THREADS` (5) and the top's at `TOP_THREADS` (4), the counts of the
recorded runs. The same partition placed at 2 threads read -0.066 ns and at 4
threads -0.312 ns. Synthesis and the project's checks run at `THREADS` (4).

Tools: Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with
OpenSTA, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.
