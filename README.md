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

![The partition's final layout of flow-P20: tap memory at the north edge, the lane band, the covariance and decision memories and the south band with the pins](runs/images/partition_final_p20.jpg)

## Status

The design is **not signed off**. Both levels were built again from
committed files in clean clones for the latest record
(runs/2026-12-28-top-placement-and-partition-hold.rst). The partition's
figures come from flow-P20, which ran the RTL of 313c612 through the flow
of 0dec9fa up to the clock tree, the global route of a62b7bb, and the ECO
rounds and final stage of c673046. Main's later changes to those stages act
only where flow-P20's logs show nothing for them to do, and main's global
route, run again on flow-P20's clock-tree database, gave the same figures.
The partition's whole `signoff run` ends SIGNOFF OPEN on its cell count and
control mutants alone, and it meets every other figure that it owns except
its setup estimate after global route.

The top of flow-T20 ran on flow-P20's final views with the flow of c673046,
from its floorplan to its final database, views and hand-off. Its whole
`signoff run` ends SIGNOFF FAIL on slack alone, with 28 checks passed and
the check of levels open on the partition's verdict. One endpoint misses
setup by 0.004 ns, partition 0's slice register
`g_decided[0].u_slice.out_valid`, whose path runs from that register beside
the merge to the slice's accept gate beside partition 0 and back. Every
other figure that the top owns is met, among them the skew over every sink
of the hierarchy (0.548 ns), the fanout, slew and capacitance of every pin,
and its wire values (within 9.7%). 003d024 holds each slice under its
partition, and flow-T21, with main's flow of 1047888, placed at +0.018 ns
and met setup (+0.002 ns) and hold (+0.278 / +0.052 ns) at global route.
Its detailed route was stopped for the landing with 1,988 markers left
after four passes (flow-T20: 1,244), so it has no routed figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, in the partition's whole `signoff run` of flow-P20 |
| Bench | every run passes | every run passes (14 items for the partition, 16 for the top with its 12 runs) | whole `signoff run` of flow-P20 and of flow-T20 |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | whole `signoff run` of flow-T20 and of flow-P20, local CI on 1047888 |
| Mutants | 85% and 70% caught | top draw 100% (30 of 30) and 95% (19 of 20); partition draw 96.7% (29 of 30) and 65% (13 of 20): **missed**. Each of the partition's seven survivors (91, 92, 94, 97, 103, 107, 109) changes a register that is loaded again before it is read, or a covariance part that stays zero, and a side-by-side simulation found no port difference (not a proof) | whole `signoff run` of flow-T20 (top) and of flow-P20 (partition) |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,520 by the size check: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | whole `signoff run`, flow-P20 |
| Top size | limit 39,000 cells | 21,063 synthesized | 313c612 |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.104 ns; top +0.018 ns | flow-P20; flow-T20 and flow-T21 |
| Setup and hold after global route, estimated | met | partition **-0.197 ns** (lane 3's `branch_q_overflow`): **missed**, hold +0.209 / +0.050 ns; top +0.002 ns, hold +0.278 / +0.052 ns on flow-T21 (flow-T20 **-0.193 ns** on its slice path, hold +0.255 / +0.051 ns) | flow-P20, flow-T21, flow-T20 |
| Global route | no overflow | 0 at both levels | flow-P20, flow-T20, flow-T21 |
| Detailed route | no markers and no antenna nets | partition 0 markers in 2,237 s (10 threads); top 0 markers after 12 passes in 4,786 s (9 threads); 0 antenna nets at both levels after the antenna stage and both ECO rounds | flow-P20, flow-T20 |
| Routed levels, extracted | setup and hold met | partition: setup +0.050 ns, hold +0.179 / +0.050 ns (slow / fast); top: setup **-0.004 ns** on one endpoint (partition 0's slice register `out_valid`): **missed**, hold +0.203 / +0.050 ns | whole `signoff run` of flow-P20 and of flow-T20 |
| Slew, capacitance and fanout at the pins | within each pin's limit | every pin within its limits at both levels, the partition after c673046 strengthened the scan enable's driver to the lane clock gates (2.541 ns against 2.507 ns before) | whole `signoff run` of flow-P20 and of flow-T20 |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | partition 1.672 to 2.100 ns after its clock pin; top: its own registers and SRAMs up to 3.373 ns, partition clock pins 1.313 to 1.406 ns, through the partitions up to 3.406 ns (extracted) | `make clock-report`, flow-P20 and flow-T20 |
| Skew over all sinks | at most 0.7 ns | partition's own sinks 0.428 ns; every sink of the hierarchy 0.548 ns | the same |
| SRAM clock against its DOUT flops (R8) | never later | partition 0.040 to 0.166 ns earlier; top 0.299 to 0.347 ns earlier (both extracted) | the same |
| Outline | about 2:1 | 5175.36 x 2483.46 um (2.08:1) | floorplan, flow-T20 |
| Partition and utilization | 52% on the routed database | 1267.20 x 2150.82 um outline; 51.9% of the core less SRAMs on the final database | `scripts/check_layout.tcl` on flow-P20's final database |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,836 to 1,839 flops a partition, 4 at the top; 164.5 mm of links in the partition (mean 23.0 um), 78.6 mm at the top (mean 19.1 um); all 20 chains of the top's final netlist, with the partition's final netlist in all four places, shift through | `scripts/check_layout.tcl` and `tests/scan/run.sh` on flow-P20's and flow-T20's final databases and netlists |
| Four-state reset check | no unknown control output | pass | `tests/xcheck/run.sh`, local CI on dd5cb28 |
| Crossings, equivalence, RTL match, gate-level bench | pass | pass at both levels | whole `signoff run` of flow-P20 and of flow-T20 |
| Wire R and C before routing | within 10% of extraction per layer | partition: every layer and estimate layer within 4.2%; top within 9.7% (Metal4 capacitance 0.2223 against 0.2027 fF/um, the value taken from flow-T19's extraction) | `make correlate-rc`, flow-P20 and flow-T20 |
| Flat timing across the hierarchy | setup and hold met in both modes | func: setup **-0.004 ns** at the slow corner (the top's slice path): **missed**, hold +0.203 / +0.050 ns; shift: setup +3.404 ns, hold met | `make flat-timing`, flow-P20 and flow-T20 |
| Setup margin of each stage | every endpoint that meets a stage with its margin meets after extraction | partition: margins of 3.372, 1.344 and 0.796 ns at placement, clock tree and global route, with no endpoint that met a stage failing after extraction; top: 2.303, 1.144 and 1.071 ns, with one endpoint (the slice register) that met at placement and fails after extraction, and none from the clock tree or global route | `make margin-table`, flow-P20 and flow-T20 |
| IR drop | 2.0% partition, 1.0% top | partition 0.16% (1.95 mV, worst rail) at 110.5 mW; top 0.16% (1.94 mV, worst rail) at 502.4 mW | whole `signoff run` of flow-P20 and of flow-T20 |
| DRC, LVS, antennas | clean | partition: DRC clean (2,690 s in the run), LVS and antennas clean, clock slew 46.7 ps (limit 150), port skew 0.351 ns; top: DRC clean (3,592 s in the run, partitions and SRAMs as black boxes), LVS and antennas clean, clock slew 65.9 ps, port skew 0.116 ns | whole `signoff run` of flow-P20 and of flow-T20 |

Open, in the order the design needs them: the top's setup on the slice
path of partition 0 (-0.004 ns on flow-T20), which flow-T21 is to close
with the slices held under their partitions, through its detailed route,
ECO rounds, final database, hand-off, whole sign-off run and the
hierarchy's checks; the partition's setup estimate after global route,
which its ECO rounds repair; the partition's cell count and control
mutants; `make signoff` as one target; and the RTL freeze.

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
| `make antenna-gds-mlsd_partition`, `antenna-gds-mlsd` | the antenna check on each level's stream, with the kit's antenna deck changed so that a diode counts only from the metal that joins it to the gate; it reads the gates inside the SRAMs and, at the top, inside the partitions (`build/antennas/LEVEL/`) |
| `make antenna-gds-cases` | the same check on three small layouts from `tests/cases/antenna/make_gds.py`: a gate on a long Metal2 wire alone and behind a diode joined on Metal3 must fail, and with a diode joined on Metal1 must pass |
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
`ROUTE_THREADS` (10; flow-P20 routed at 10 and ran its ECO rounds at 12, flow-T20 and flow-T21 routed at 9 and 6). Synthesis and the project's checks run at `THREADS` (4).
Synthesis and placement did not repeat on one other machine of the same
kind, where the partition synthesized to 65,831 cells against 65,728 and
placed at -0.990 ns against -0.497 ns. On another they repeated exactly
(65,530 cells and -0.132 ns for de19f0f on both).

Tools: Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with
OpenSTA, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.
