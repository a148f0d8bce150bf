# Denpasar-OPC

Denpasar-OPC is the operand collector and special-function path of one GPU
shader SIMD, built on ASAP7 at 1.2 GHz. It accepts one decoded warp
instruction a cycle, reads up to three sources from a 512-register warp-wide
register file held in 64 two-clock 128 x 64 macros, collects them, and hands
three 64-bit operands per lane to the execution pipes. A special-function unit
in each slice computes reciprocal, reciprocal square root, log2, exp2, sine and
cosine by table-driven quadratic interpolation. The block is eight hardened
lane slices (`opc_slice`, four lanes each) under one top level (`opc_top`),
with scan, memory BIST of all 72 macros, a TAP and an AHB-Lite slave.

![Routed top level](doc/img/opc_top.png)

**Status: the slice is signed off (SIGNOFF PASS); the top is open.** RTL
freeze is declared at commit 8a62fc4: from there on, an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit
message. Both levels are routed to GDS at 1.2 GHz with the hand-off views
built by make. The slice's whole sign-off run passes every check (run R6).
The top's whole run (R7) meets setup and hold in every mode and corner, IR,
DRC, LVS, crossings, the gate-level testbench and the levels check, and fails
only on two slew items that `signoff/pending` now lists: 51 clock pins of the
fabric clock's tree at 74.8 ps against 60 at TT, and 123 pins of the
scan-enable tree at SS (worst 0.352 ns against 0.32). It also failed on two
pending rows that had nothing left under them, which have been removed. The project's own flat timing across both
levels is open too (-10.1 ps setup and -41.7 ps hold at ports, from how port
budgets are counted flat). Figures come from the runs named in the table
(records in `runs/`, with the commit of each run in `runs/README.rst`), and
short sign-off report excerpts are in `runs/excerpts/`. CI (`make ci`) passed on a
clean clone at commit 3aa2acd in 33 minutes at eight threads: 35 steps
passed, none failed, and flat timing was reported open as listed. Its routed
DEFs, LEF and Liberty views were byte for byte those of R6 and R7 (the GDS
differs only in its time stamps).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| FP32 throughput, 256 instructions | 256 cycles | 256 | testbench workload run, R6 |
| FP64 throughput, 256 instructions | 511 cycles | 511 | testbench workload run, R6 |
| SFU throughput, 256 instructions | 1,021 cycles | 1,021 | testbench workload run, R6 |
| Latency, no bank conflict | 8 cycles | 7 | testbench workload run, R6 |
| Latency, pairs over two cadences | 9 cycles | 8 | testbench workload run, R6 |
| BIST of all 72 macros, RTL | 5,000 cycles | 3,353 | testbench bist run, R6 |
| BIST on the final netlists | 5,000 cycles | 3,353 on the synthesized and routed netlists of both levels | gate-level runs, `runs/excerpts/gatesim.txt` |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, control 19 of 20 | R7 |
| Coverage, lines and branches | 90% | 99.8% and 99.1% | R7 |
| Routed setup slack, slice / top, sign-off | 0 ps | +15.0 / +0.6 ps | R6, R7 |
| Routed hold slack, slice / top, sign-off | 0 ps | +8.5 / +5.8 ps | R6, R7 |
| Clock slew, top | 60 ps | 74.8 ps at TT (open) | R7 |
| Data slew, top | 0.32 ns | 0.352 ns at SS, 123 scan-enable pins (open) | R7 |
| Router violations and DRC, slice / top | 0 | 0 / 0 | R6, R7 |
| Slice utilization, routed | 62% | 62.09% | R6 |
| Static IR drop, slice / top | 0.4% / 2.0% | 0.189% / 1.20% | R6, R7 |
| Power, slice / top, FP64 window | | 61.6 / 518.7 mW | R6, R7 |
| Widest plain channel, slice | 12 um | 8.0 um | own check, R4 |
| SLVT share | 25% a level | 0% at both levels | own check |
| Scan chains, balance | 2% | 0.07% slice, 0.23% top | own check |
| Scan stitching wire | 3% | 2.91% slice (routed) | own check |
| Cells, synthesis, slice / top own / all levels | about 110,000 a level | 22,763 / 10,302 / 192,356 | R6, R7 |

## Using it

The project needs these installed tools: the sign-off command `signoff`, which
is the project's sign-off; Verilator, OpenROAD, Yosys and KLayout; Python 3
with NumPy. Synthesis, the router, the simulator and the equivalence checker,
their versions and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs the lock and function checks of both levels (design, testbench and,
at the top, coverage and mutants), the testbench at `LANES = 2`, the flow of
both levels at full size through routing and GDS, the early sign-off check on
each placed level, the floorplan, scan, legality and routed-level checks with
their bad cases, and the equivalence of the last netlists with the RTL. It
ends with a line `N passed, N failed`. The project's own sign-off scripts
(scan flush, four-state reset, flat timing, SLVT share, chains, utilization,
shift power) run as CI steps after the flow, each with its bad case; a
check whose key `signoff/pending` lists is reported open rather than failed,
and one that can't run fails. They also run alone with `make own-checks` and
`make own-checks-bad`.

Other targets: `make slice` and `make top` build each level, `make
slice-timing top-timing` report placed timing per mode, and `make signoff`
rebuilds both levels to GDS and runs the whole sign-off of the slice, then the
top, then the project's own checks. Only SIGNOFF PASS counts as signed off.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `opc_pkg.sv` holds the sizes |
| `models/` | behavioural models of the two macros, with fault injection |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and the coefficient generator |
| `constraints/` | SDC for each mode at each level |
| `flow/` | floorplan, power grid, scan, placement and check scripts |
| `tools/` | everything that names a tool, and the synthesis script |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | CI sequence, test inputs in `tests/cases/` |
