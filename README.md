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

![The four partitions in a row above the routed top-level strip](runs/images/top_routed_56345e8.jpg)

## Status

The design is **not signed off**. Both levels are placed and clock-tree
built. The top is detail-routed with 322 markers left after five passes on
the partition's early views, run by hand with the flow's stage scripts and a
cap on the passes, so `make` does not rebuild that database yet. The
partition's global route still overflows, so it is not detail-routed and has
no routed GDS. A whole sign-off run of each level on its global-route
database ends in SIGNOFF FAIL, with every check that needs wires failing or
unable to run (runs/2026-12-23-signoff-first-pass.rst), and each failing item
stands in signoff/pending with its figure. The RTL is frozen at 07b517b
(runs/2026-12-23-rtl-freeze.rst). Figures come from the commit and run that
each row names, and `runs/` has the record of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 778618d |
| Bench | every run passes | 11 of 11 runs pass at both levels | `signoff --only lock,design,bench`, 778618d |
| Coverage | 90% of lines and branches | top 100% and 99.8%, partition 100% and 99.6% | `signoff --only coverage`, 778618d |
| Mutants | 85% and 70% caught | top draw 100% and 90%; partition draw 96.7% and 65%: **missed** (signoff/pending) | `signoff --only mutants`, d34433c |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench, 07b517b |
| Partition size | limit 54,000 cells | 65,718 by the size check: **missed** after three attempts (runs/2026-12-23-partition-size.rst) | 07b517b |
| Top size | limit 39,000 cells | 19,715 synthesized | 07b517b |
| Placed setup slack, slow corner | no worse than -0.36 ns | partition -0.056 ns (5 threads), top +0.045 ns | place at ebc3a97 |
| Setup and hold after the clock tree | met | partition -0.523 ns, hold +0.159 / +0.031 ns; top -0.270 ns, hold +0.070 / +0.037 ns | cts at ebc3a97 |
| Global route | no overflow | partition 1,804: **missed**; top 0 | runs/2026-12-23-clock-tree-and-global-route.rst |
| Routed top, slow corner, extracted | setup and hold met | setup -0.699 ns (dispatch queues to the partitions' pins), hold +0.017 ns over every mode and corner; 322 router markers, 28 antenna nets | signoff `--only timing,layout`, f2ff173 |
| Insertion delay | 2.7 ns in a partition, 5.1 ns from `clk`, 2.4 ns to the partition pins | 3.17 ns, 6.34 ns and 2.61 to 3.11 ns: **missed** | `scripts/clock_report.tcl` on the clock-tree databases, estimated wires |
| Skew over all sinks | at most 0.7 ns | 0.72 ns in the partition, 2.02 ns over the hierarchy: **missed** | `scripts/clock_report.tcl`, estimated wires |
| SRAM clock against its DOUT flops (R8) | never later | 0.16 ns earlier at every SRAM of both levels | `scripts/clock_report.tcl` |
| Outline | about 2:1 | 5175.36 x 2566.62 um (2.02:1) | floorplan at 07b517b |
| Partition and utilization | 52% on the routed database | 1267.20 x 2302.02 um; 51.6% of the rows placed, 55.2% after the clock tree | ebc3a97 |
| Channels between partitions | at most 30 um | 28.8 um | floorplan |
| Scan | 20 chains, flushed | 4 chains of 1,683 to 1,686 flops a partition, 4 at the top; every chain flushes on the placed netlists | `tests/scan/run.sh` |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` in CI |
| Crossings, equivalence, RTL match, gate-level bench | pass | pass at both levels | whole sign-off runs on the global-route databases, 0b7cf42 |
| Wire R and C before routing | within 10% of extraction per layer | the flow still uses one fitted value; the per-layer values fitted on a lane read Metal3 C -10.8% and Metal5 C -28.8% on the routed top: **missed** | `scripts/correlate_rc.tcl` |
| IR drop | 2.0% partition, 1.0% top | top 0.098% at 58.6 mW, an estimate with the partitions' power from their views; partition not run | signoff `ir` on the routed top |
| DRC, LVS, antennas | clean | partition DRC 7,741 NW.b and 997 pSD.b markers with no fill in; routed top LVS 254 faults at the unrouted partitions' edges and 41 shorts, 28 antenna nets; routed top DRC not ended | sign-off runs in runs/2026-12-23-signoff-first-pass.rst |

Open, in the order the design needs them: the partition's routing (its
vertical tracks are about 85% used on average), the clock trees' insertion
and skew, the partition's cell count, the per-layer wire values in the flow,
the top's last router markers and setup paths, and every routed figure after
them (flat timing, margins, correlation, IR drop, DRC, LVS). There is no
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
checkout if you want builds to survive a fresh checkout. Runs repeat exactly
only at the same `THREADS`, which is 4 unless you set it: the same partition
placed at 2 threads read -0.066 ns and at 4 threads -0.312 ns.

Tools: Verilator 5, Icarus Verilog 13, Yosys with read_slang, OpenROAD with
OpenSTA, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.
