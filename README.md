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
each row names, and `runs/` has the record of each run. This session
(runs/2026-12-24-wire-values-and-whole-signoff.rst) found why the routes of
36ed03c lost 2.2 ns of setup between global route and extraction: global
route had timed its wires on the technology LEF's capacitance, about half
of the extracted value, and the Steiner estimate before it carried 1.46
times too little capacitance in the partition and 1.36 at the top. Each
level now has per-layer values fitted to its own routes, and the estimate
before global route takes the level's factor (911cdcb). With them the
stages read what extraction gives, and the partition's setup reads -1.139 ns
at the clock-tree stage and about -1.9 to -2.3 ns at global route, where it
read +0.374 ns before. A change to the lanes' RTL that limits each 19-bit
sum after its register takes the partition's clock-tree stage to -0.579 ns
(TNS -30.4 ns) with the same flow. The routes of 36ed03c went through
finish, views, GDS and a whole `signoff run` at both levels without the ECO
(`FINAL_FROM=routed`): the partition passes routing, DRC, LVS, the power
grid and IR drop, and fails timing, slew and size. The RTL is frozen at
07b517b, and the lane change is the one change since, made for the
clock-tree stage's timing report.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 778618d |
| Bench | every run passes | 11 of 11 runs pass at both levels | `signoff --only lock,design,bench`, 778618d |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | `signoff --only coverage`, 778618d |
| Mutants | 85% and 70% caught | top draw 100% and 90%; partition draw of the lane change 100% (30 of 30) and 70% (14 of 20) with the partition's own port bench, which catches two readback mutants that the top's bench cannot reach. Sign-off does not count that bench at a release, where the partition reads 65% | `signoff --only mutants`, 9c78e10 (top) and the lane change with the port bench (partition), runs/2026-12-24-setup-at-global-route.rst |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,718 by the size check: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | 07b517b |
| Top size | limit 39,000 cells | 19,715 synthesized | 07b517b |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.456 ns with the lane change and -1.312 ns without it, on the flow's new estimates; top -1.423 ns on the frozen RTL: **missed** | runs/2026-12-24-wire-values-and-whole-signoff.rst, 5 and 4 threads |
| Setup and hold after global route, estimated | met | partition with the lane change -0.476 ns, hold +0.196 / +0.050 ns, on the fitted wire values: **missed**; the frozen RTL read -2.286 ns and hold -0.729 ns before hold repair | runs/2026-12-24-wire-values-and-whole-signoff.rst |
| Global route | no overflow | partition 0; top 65 on the frozen RTL with the new estimates: **missed** | runs/2026-12-24-wire-values-and-whole-signoff.rst |
| Detailed route | no markers and no antenna nets | routes of 36ed03c: partition 0 markers and 1 antenna net, top 0 and 0 (sign-off `routing` and `antenna`): **missed** | runs/2026-12-24-wire-values-and-whole-signoff.rst |
| Routed levels, extracted | setup and hold met | routes of 36ed03c without the ECO: partition setup -2.169 ns (TNS -290.7 ns), hold met; top setup -1.177 ns, hold met (early views): **missed** | whole `signoff run`, runs/2026-12-24-wire-values-and-whole-signoff.rst |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | routes of 36ed03c: partition 2.641 ns; top 5.256 ns at its registers and 2.199 to 2.515 ns at the pins: **missed** at the top. The top clock of 04f572f (3.115 ns, pins at 1.073 ns, clock-tree stage) is not yet routed | `make clock-report`, extracted |
| Skew over all sinks | at most 0.7 ns | routes of 36ed03c: partition 0.511 ns, flat 1.061 ns over the hierarchy: **missed**; the partition tree of 98b90cb drifts by about 1 ns between lanes at global route | `make clock-report`, extracted, and runs/2026-12-24-wire-values-and-whole-signoff.rst |
| SRAM clock against its DOUT flops (R8) | never later | routes of 36ed03c: partition 0.134 to 0.328 ns earlier, top 0.110 to 0.279 ns earlier | `make clock-report`, extracted |
| Outline | about 2:1 | 5175.36 x 2566.62 um (2.02:1) | floorplan at 07b517b |
| Partition and utilization | 52% on the routed database | 1267.20 x 2302.02 um; 56.1% of the rows on the routes of 36ed03c, 56.0% placed with the lane change: **missed** | `flow/finish.tcl` and place, runs/2026-12-24-wire-values-and-whole-signoff.rst |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain flushes on the placed netlists | `tests/scan/run.sh` |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | partition pass; top pass but for the RTL match, where 4 of 3,829 registers (`product[24]` of the matched-filter multipliers) differ | whole `signoff run` on the routes of 36ed03c |
| Wire R and C before routing | within 10% of extraction per layer | each level's per-layer values and Steiner factor, fitted on the routes of 36ed03c, agree with them within 0.2%; not yet checked on routes made with them | `make correlate-rc`, runs/2026-12-24-wire-values-and-whole-signoff.rst |
| IR drop | 2.0% partition, 1.0% top | partition 0.165% at 134.0 mW, top 0.207% at 60.5 mW (partitions' power from their views) | whole `signoff run` on the routes of 36ed03c |
| DRC, LVS, antennas | clean | partition DRC and LVS clean, 1 antenna net; top 0 antenna nets, LVS open while the partition's run fails, DRC not ended (KLayout killed) | whole `signoff run` on the routes of 36ed03c |

Open, in the order the design needs them: a clock tree that keeps its
skew through global route (the tree of 98b90cb drifts by about 1 ns between
lanes there, and a non-default rule on Metal4 and Metal5 cured it but
stopped the incremental router); the remaining 0.48 ns in the partition
(`covariance_result`, `gain_sum`); the partition's detailed route, antennas, ECO and finish on the new
values, then the top on its final views; the top's placement on the new
estimates (-1.423 ns, global route overflowing by 65) and its RTL changes,
tried but not taken; the partition's cell count and utilization; the top's
RTL match on four multiplier bits and its DRC; mutants at 65%; and `make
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
