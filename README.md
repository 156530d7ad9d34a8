# Mossbunker-MLSD

Mossbunker-MLSD is the multipath sequence detector of a 64-channel SOQPSK-TG
telemetry receiver. Each channel's two samples per symbol pass a matched
filter, and four hardened partitions decide the symbols with a four-state
reduced-state Viterbi search that keeps a Kalman estimate of three complex
channel taps on every survivor. The block runs at 140 MHz in IHP SG13G2 and
is written in SystemVerilog, with a Yosys and OpenROAD flow of its own
driven by make.

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review of the plan is
[doc/design_review.rst](doc/design_review.rst).

![The four partitions placed in a row above the top-level strip](runs/images/top_placed.jpg)

## Status

The RTL of both levels, the bench and the flow through placement are in
place. Nothing is clock-tree built, routed or signed off yet: the design is
**not signed off**. Figures come from commit ac92e09 unless a row says
otherwise; `runs/` has the record of each run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | 17.5 Msym/s | 17.502 Msym/s (ascending and frame order) | bench `workload`, `frame`, 853c2eb |
| Bench | every run passes | 10 of 10 runs pass | `signoff --only lock,design,bench`, 853c2eb |
| Mutants | 85% and 70% caught | 86.7% (26 of 30), 90% (18 of 20); six survivors open | `signoff --only mutants`, 853c2eb |
| Survivor loop at 2 multipliers | at most 32 cycles | 27 cycles (37 at 1, 26 at 3) | partition bench |
| Partition size | about 18,000 instances; limit 54,000 synthesized cells | 65,301 synthesized, 73,330 placed: **missed** | place-1 |
| Top size | about 13,000 instances; limit 39,000 | 20,803 synthesized, 25,505 placed | place-1 |
| Placed setup slack, slow corner, 140 MHz | no worse than -0.36 ns | partition -0.109 ns, top +0.037 ns with the technology LEF's wire values, which are optimistic (see below): **not shown met** | place-1 |
| Outline | about 2:1 | 4215.36 x 2143.26 um (1.97:1) | place-1 |
| Partition size and utilization | 52% | 1027.20 x 1908.90 um, 51.9% at the floorplan, 54.6% after scan | place-1 |
| Channels between partitions | at most 30 um | 28.8 um | place-1 |
| Pins, SRAM orientation, keep-outs, scan flops, Metal1 to Metal5 | as planned | pass on the placed partition | `make check-layout-partition`, place-1 |
| Early sign-off (constraints) | pass | PARTIAL with no failure at both levels | CI, ac92e09 |
| Four-state reset check | no unknown control output | pass at both levels | `tests/xcheck/run.sh` |
| Insertion delay, skew | 5.1 ns, 2.7 ns, 0.7 ns | not built yet | |
| IR drop | 2.0% partition, 1.0% top | not run | |
| DRC, LVS, antennas | clean | not run | |

The placement figures use the wire resistance and capacitance of the
technology LEF. A fit to the kit's extraction rules on a routed test block
gave about twice the capacitance and nine times the resistance per um, and
with the fitted values, flow changes that are not committed yet read the
placed partition at -1.595 ns and the top at -0.090 ns. Those figures are
estimates from an uncommitted flow and are not in `runs/runs.csv`.

Open: placed timing with correlated wire values, the partition's cell count (listed in `signoff/pending`), the six
surviving mutants, clock trees, routing and everything after them, the
scan chains' stitching and flush simulation, flat timing, coverage, and
`make signoff`.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | the checks that CI runs (model self-test, lock, design and bench at both levels, cell-list check, partition flow through global placement, early sign-off of both levels, floorplan check) |
| `make partition` | partition: synthesis, floorplan, global placement, placement, views |
| `make top` | top level: synthesis, floorplan, placement with the partitions' views |
| `python3 tests/cases/generate.py` | regenerates the bench's cases from the reference model |

The build folder is `build/`. Make it a link to a folder outside the
checkout if you want builds to survive a fresh checkout.

Tools: Verilator 5, Icarus Verilog, Yosys with read_slang, OpenROAD with
OpenSTA, KLayout, Python 3.11, the IHP SG13G2 kit in `$PDK_ROOT`, and the
installed `signoff` command, which is the project's sign-off.
