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

![The four partitions (early views) in a row above the routed top-level strip, a66b3b4; no routed layout of 36ed03c exists yet](runs/images/top_routed_a66b3b4.jpg)

## Status

The design is **not signed off**. Both levels were rebuilt from the checkout
at 36ed03c, which gives each tie cell only pins within 40 um (no SRAM pin is
over its slew limit after the clock tree any more) and holds 0.05 of Metal3
back in the partition's global route. Both levels route globally with no
overflow and with setup and hold met on estimated wires. The partition's
detailed route reached no markers after 33 passes (4.7 hours at 10 threads)
and the top's, on the partition's early views, after 39, but both were in
their first antenna repair round (260 and 42 nets) when the session had to
land, so neither level has a routed database, GDS or final views
(runs/2026-12-23-first-routed-pass.rst). An ECO stage on the extracted
routed database (74eb76b) and a `make signoff` target exist but have not run
on routed databases. The last whole sign-off runs of each level, on
global-route databases of the second session, ended in SIGNOFF FAIL, and
each failing item stands in signoff/pending with its figure. The RTL is
frozen at 07b517b (runs/2026-12-23-rtl-freeze.rst). Figures come from the
commit and run that each row names, and `runs/` has the record of each run.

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
| Detailed route | no markers | partition 0 after 33 passes and top 0 after 39, each with its antenna repair not ended (260 and 42 nets): **missed**, no routed database; top 0 markers and 0 antenna nets at 1a599f2 and a66b3b4 | runs/2026-12-23-first-routed-pass.rst |
| Routed top, slow corner, extracted | setup and hold met | setup -0.699 ns, hold +0.017 ns over every mode and corner (f2ff173, before the dispatch queues were held under their partitions) | signoff `--only timing,layout`, f2ff173 |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | 2.90 ns in the partition (36ed03c, global route); 5.62 ns at the top's registers (4.97 to 5.18 ns through the partitions) and 2.39 to 2.60 ns at the pins (a66b3b4): **missed** | `scripts/clock_report.tcl`, estimated wires |
| Skew over all sinks | at most 0.7 ns | 0.61 ns in the partition (36ed03c, global route), 1.50 ns over the hierarchy (a66b3b4): **missed** | `scripts/clock_report.tcl`, estimated wires |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.149 to 0.225 ns earlier (36ed03c); top SRAMs 0.05 to 0.17 ns earlier (a66b3b4) | `scripts/clock_report.tcl`, estimated wires |
| Outline | about 2:1 | 5175.36 x 2566.62 um (2.02:1) | floorplan at 07b517b |
| Partition and utilization | 52% on the routed database | 1267.20 x 2302.02 um; 51.1% of the core less SRAMs placed, 51.8% of the rows | check_layout and place at d947e0e |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain flushes on the placed netlists | `tests/scan/run.sh` |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | pass at both levels | whole sign-off runs on the global-route databases, 0b7cf42 |
| Wire R and C before routing | within 10% of extraction per layer | the flow still uses one fitted value; the per-layer values fitted on a lane read Metal3 C -10.8% and Metal5 C -28.8% on the routed top: **missed** | `scripts/correlate_rc.tcl` |
| IR drop | 2.0% partition, 1.0% top | top 0.098% at 58.6 mW, an estimate with the partitions' power from their views; partition not run | signoff `ir` on the routed top of f2ff173 |
| DRC, LVS, antennas | clean | partition not routed; routed top of f2ff173: LVS 254 faults at the unrouted partitions' edges and 41 shorts, 28 antenna nets, DRC not ended | runs/2026-12-23-signoff-first-pass.rst |

Open, in the order the design needs them: a partition detailed route that
ends within a working session (33 passes and 4.7 hours to no markers, then
260 antenna nets), then the ECO stage, finish, views and `make signoff` on
both levels, the clock trees' insertion and skew, the placed setup slack,
the partition's cell count, the per-layer wire values in the flow, and every
routed figure after them (flat timing, margins, correlation, IR drop, DRC,
LVS). `make signoff` has not been run.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs, in two groups side by side (model, formal proof, lock, bench, coverage and mutants; cell lists, partition flow through placement, floorplan and scan targets, scan flush, early sign-off, four-state check) |
| `make partition-place` | partition: synthesis, floorplan, global placement, placement |
| `make partition-cts`, `partition-grouted`, `partition-routed`, `partition-eco`, `partition-final` | the partition's clock tree, global route with antennas and fill, detailed route, repair on the extracted routed database, and final database with GDS |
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
