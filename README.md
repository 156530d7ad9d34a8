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

![The four partitions in a row above the routed top-level strip, final database of 3a77aa3](runs/images/top_final_strip_density.jpg)

## Status

The design is **not signed off**. Figures come from the commit and run that
each row names, and `runs/` has the record of each run.

The latest work (runs/2026-12-25-eco-rounds-and-strip-density.rst) closes
the partition's timing and rebuilds the top. Two ECO rounds on the
partition's routed database of 9720f58 (flow of e53632d) size a scan flop
that drove a 1.2 mm wire at drive 1, move register clock pins off the
tree's upper nets and give far ones a buffer of their own. A whole
`signoff run` on the partition now ends SIGNOFF OPEN: 27 checks pass, and
only the cell count (65,520 against 54,000) stays pending. Its figures are
recorded in runs/signoff.csv.

The top's strip is sized for a cell growth of 2.0 with the partition's
width fixed at 28 strap pitches, its estimate before global route takes
the layers' own wire resistance, and its placer aims at a density of at
least 0.6. The strip's global route went from an overflow of 342 to none,
and the top routed without markers in 5,123 s. A whole `signoff run` on the top's final database ends SIGNOFF OPEN: 29 checks pass, DRC, LVS, antennas, setup (+0.067 ns) and hold (+0.071 ns) among them, and the check of levels stays open because the partition's run is OPEN rather than PASS. Its figures are recorded in runs/signoff.csv.

The top-level skew over every sink of the hierarchy is 0.795 ns against
0.7, because the partition's own sinks span 0.65 ns and one of its
registers is a buffer later than the rest since the ECO. `make signoff`
has not run as one target.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 778618d |
| Bench | every run passes | every run passes at both levels (14 items for the partition, 15 for the top) | whole `signoff run` on each level, e53632d (partition) and 3a77aa3 (top) |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | whole `signoff run` on each level |
| Mutants | 85% and 70% caught | top draw 100% (30 of 30) and 100% (20 of 20, with 109 set aside by sign-off's rule as changing only unused reads); partition draw 100% (30 of 30) and 70% (14 of 20) with the partition's own port bench, which catches two readback mutants that the top's bench cannot reach. Sign-off does not count that bench at a release, where the partition reads 65% | `signoff --only mutants`, e1b47fc (top) and de19f0f (partition) |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,520 by the size check on the final database of e53632d: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, runs/2026-12-25-eco-rounds-and-strip-density.rst |
| Top size | limit 39,000 cells | 21,347 synthesized | e1b47fc |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -1.020 ns (9720f58): **missed**; top +0.313 ns | runs/2026-12-25-strip-registers-and-partition-area.rst, runs/2026-12-25-eco-rounds-and-strip-density.rst |
| Setup and hold after global route, estimated | met | partition -0.490 ns, hold +0.210 / +0.050 ns (9720f58: **missed**); top +0.010 ns, hold +0.050 ns (fast) | the same records |
| Global route | no overflow | partition 0 (9720f58); top 0 (3a77aa3, 342 before the density change) | runs/2026-12-25-eco-rounds-and-strip-density.rst |
| Detailed route | no markers and no antenna nets | partition: 0 markers in 4,207 s (9720f58), 0 antenna nets after the antenna stage and both ECO rounds; top: 0 markers in 5,123 s, 0 antenna nets after the antenna stage and both ECO rounds | runs/2026-12-25-strip-registers-and-partition-area.rst, runs/2026-12-25-eco-rounds-and-strip-density.rst |
| Routed levels, extracted | setup and hold met | partition: sign-off setup +0.108 ns, hold +0.244 / +0.078 ns (slow / fast); top: sign-off setup +0.067 ns, hold +0.150 / +0.071 ns (slow / fast) | whole `signoff run` on each level |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 2.596 ns; top registers and SRAMs 3.594 ns, partition clock pins 1.416 to 1.477 ns, through the partitions 3.888 to 3.949 ns (extracted, slow corner) | `make clock-report` on both final databases |
| Skew over all sinks | at most 0.7 ns | partition 0.647 ns; top 0.795 ns over every sink of the hierarchy: **missed** | `make clock-report` |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.062 to 0.171 ns earlier; top 0.032 to 0.118 ns earlier (extracted) | `make clock-report` |
| Outline | about 2:1 | 5367.36 x 2819.88 um (1.90:1), strip 298.62 um high | floorplan at 99cf051 |
| Partition and utilization | 52% on the routed database | 1315.20 x 2498.58 um outline; 53.5% of the rows on the final database of e53632d | `flow/finish.tcl` |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain of the partition's final netlist flushes (e53632d); every one of the 20 chains of the top's final netlist, with the partitions inside, flushes | `tests/scan/run.sh` |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | pass at both levels on their final databases | whole `signoff run` on each level |
| Wire R and C before routing | within 10% of extraction per layer | partition within 5.5% (Metal4), top within 3.0% (Metal4 2.6%); Steiner estimates within 0.1% and 3.0% | `make correlate-rc` on both final databases |
| Flat timing across the hierarchy | setup and hold met in both modes | func: setup -0.044 ns at the slow corner on the partitions' covariance path (**missed**; sign-off's own run on the partition reads +0.108 ns on that path), hold +0.119 / +0.036 ns (slow / fast); shift: setup +2.176 ns, hold +0.119 / +0.036 ns | `make flat-timing` |
| IR drop | 2.0% partition, 1.0% top | partition 0.212% (VDD, 2.55 mV) and 0.178% (VSS) at 135.6 mW; top 0.175% (VDD, 2.09 mV) and 0.171% (VSS) at 604.9 mW, 547 mW of it in the SRAMs and partitions | whole `signoff run` on each level |
| DRC, LVS, antennas | clean | partition: DRC clean (862 rules, 2,202 s), LVS and antennas clean, clock slew 96.5 ps (limit 150); top: DRC clean (862 rules, 2,425 s, partitions and SRAMs as black boxes), LVS and antennas clean, clock slew 69.7 ps. The stricter antenna deck had not finished on this GDS when the run was recorded | whole `signoff run` on each level, and the stricter antenna deck on the top's GDS |

Open, in the order the design needs them: the skew over the hierarchy's
sinks (feed the ECO's far-pin buffers from the parent of the leaf net,
then the partition's views and the top's clock tree again); flat setup on the partitions' covariance path, which the project's timing reads 0.15 ns worse than sign-off's; the stricter antenna deck on the top's GDS; the
partition's cell count; setup at placement and clock tree within the
margins of the margin table; `make signoff` as one target; and the RTL
freeze.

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
