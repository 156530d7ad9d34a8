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

![The four partitions in a row above the routed top-level strip, final database of the flow of 858a8b2](runs/images/top_final_hierarchy_skew.jpg)

## Status

The design is **not signed off**. Figures come from the commit and run that
each row names, and `runs/` has the record of each run.

The latest work (runs/2026-12-26-hierarchy-skew-and-port-diodes.rst) closes
the skew over the hierarchy's sinks and the partition's timing with the
kit's own cell library. Both levels ran their two ECO rounds again from the
antenna-stage databases of the previous record, with the flow of 858a8b2.
The first ECO round now keeps a far register clock pin at its depth in the
tree, centres the top's groups of sinks on the partitions' window on the
extracted wires, and puts a diode beside every gate that an input port
drives. The second round repairs setup to a margin of 0.05 ns and clocks
the registers that stay within it a buffer later where their own paths
have room. The skew over every sink of the hierarchy is now 0.547 ns.

Sign-off now times both levels with the installed kit's cell Liberty
(revision 0.1.4), which the flow repairs against, instead of the OpenROAD
platform's older copy (revision 0.1.3), whose delays are up to 7% lower.
That difference was the 0.15 ns between the project's flat timing and
sign-off in the previous record.

A whole `signoff run` on each final database ends SIGNOFF OPEN. The
partition passes 27 checks, and only its cell count (65,520 against 54,000)
stays pending after three attempts. The top passes 29 checks, and only the
check of levels stays open, because the partition's run is OPEN rather
than PASS. Their figures are recorded in runs/signoff.csv. `make signoff`
has not run as one target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 778618d |
| Bench | every run passes | every run passes at both levels (14 items for the partition, 15 for the top) | whole `signoff run` on each level, 858a8b2 |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | whole `signoff run` on each level, 858a8b2 |
| Mutants | 85% and 70% caught | top draw 100% (30 of 30) and 100% (20 of 20, with 109 set aside by sign-off's rule as changing only unused reads); partition draw 100% (30 of 30) and 70% (14 of 20) with the partition's own port bench, which catches two readback mutants that the top's bench cannot reach. Sign-off does not count that bench at a release, where the partition reads 65% | `signoff --only mutants`, e1b47fc (top) and de19f0f (partition) |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,520 by the size check on the final database of 858a8b2: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, runs/2026-12-26-hierarchy-skew-and-port-diodes.rst |
| Top size | limit 39,000 cells | 21,347 synthesized | e1b47fc |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -1.020 ns (9720f58): **missed**; top +0.313 ns | runs/2026-12-25-strip-registers-and-partition-area.rst, runs/2026-12-25-eco-rounds-and-strip-density.rst |
| Setup and hold after global route, estimated | met | partition -0.490 ns, hold +0.210 / +0.050 ns (9720f58: **missed**); top +0.010 ns, hold +0.050 ns (fast) | the same records |
| Global route | no overflow | partition 0 (9720f58); top 0 (3a77aa3, 342 before the density change) | runs/2026-12-25-eco-rounds-and-strip-density.rst |
| Detailed route | no markers and no antenna nets | partition: 0 markers in 4,207 s (9720f58), 0 antenna nets after the antenna stage and both ECO rounds of 858a8b2; top: 0 markers in 5,123 s (3a77aa3), 0 antenna nets after the antenna stage and both ECO rounds of 858a8b2 | runs/2026-12-25-strip-registers-and-partition-area.rst, runs/2026-12-25-eco-rounds-and-strip-density.rst, runs/2026-12-26-hierarchy-skew-and-port-diodes.rst |
| Routed levels, extracted | setup and hold met | partition: sign-off setup +0.054 ns, hold +0.209 / +0.050 ns (slow / fast); top: sign-off setup +0.084 ns, hold +0.120 / +0.050 ns, both with the kit's cell Liberty | whole `signoff run` on each level, 858a8b2 |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 2.436 ns; top registers and SRAMs 3.694 ns, partition clock pins 1.415 to 1.472 ns, through the partitions 3.735 to 3.791 ns (extracted, slow corner) | `make clock-report` on both final databases of 858a8b2 |
| Skew over all sinks | at most 0.7 ns | partition 0.485 ns; 0.547 ns over every sink of the hierarchy | `make clock-report`, 858a8b2 |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.060 to 0.171 ns earlier; top 0.027 to 0.118 ns earlier (extracted) | `make clock-report`, 858a8b2 |
| Outline | about 2:1 | 5367.36 x 2819.88 um (1.90:1), strip 298.62 um high | floorplan at 99cf051 |
| Partition and utilization | 52% on the routed database | 1315.20 x 2498.58 um outline; 53.5% of the rows on the final database of 858a8b2 | `flow/finish.tcl` |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain of the partition's final netlist flushes, and every one of the 20 chains of the top's final netlist with the partition's final netlist in all four places | `tests/scan/run.sh` on the final netlists of 858a8b2 |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | pass at both levels on their final databases | whole `signoff run` on each level, 858a8b2 |
| Wire R and C before routing | within 10% of extraction per layer | partition within 5.5% (Metal4), top within 3.0% (Metal4 2.8%); Steiner estimates within 0.1% and 3.0% | `make correlate-rc` on both final databases of 858a8b2 |
| Flat timing across the hierarchy | setup and hold met in both modes | func: setup +0.054 ns at the slow corner, hold +0.120 / +0.049 ns (slow / fast); shift: setup +2.159 ns, hold +0.120 / +0.049 ns | `make flat-timing` on both final databases of 858a8b2 |
| IR drop | 2.0% partition, 1.0% top | partition 0.21% (VDD, 2.57 mV) and 0.18% (VSS) at 137.1 mW; top 0.18% (VDD, 2.12 mV) and 0.17% (VSS) at 611.4 mW, 553 mW of it in the SRAMs and partitions | whole `signoff run` on each level, 858a8b2 |
| DRC, LVS, antennas | clean | partition: DRC clean (2,595 s), LVS and antennas clean, clock slew 87.8 ps (limit 150); top: DRC clean (2,600 s, partitions and SRAMs as black boxes), LVS and antennas clean, clock slew 70.3 ps. The stricter antenna deck on the top's GDS flags 2 nets inside partition 0 at a ratio of 200.1 | whole `signoff run` on each level, 858a8b2, and the stricter antenna deck on the top's GDS |

Open, in the order the design needs them: the partition's cell count
(pending after three attempts), which keeps both levels from SIGNOFF PASS;
setup at placement, clock tree and global route within the margins of the
margin table; `make signoff` as one target, which rebuilds both levels from
a clean checkout; and the RTL freeze. The partitions' clock trunk still
brings the west pair of clock pins in 0.057 ns after the east pair.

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
