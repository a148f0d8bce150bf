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

![Placed top level](doc/img/opc_top.png)

**Status: not signed off.** Both levels are placed at 1.2 GHz on their designed
floorplans and meet setup at the slow corner in every mode at placement. The
clock trees, routing, GDS and the whole sign-off run are not done yet.
The figures below come from commit 5ff473e (runs R1 to R3 in `runs/`) unless
a row says otherwise.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| FP32 throughput, 256 instructions | 256 cycles | 256 | testbench, workload run |
| FP64 throughput, 256 instructions | 511 cycles | 511 | testbench, workload run |
| SFU throughput, 256 instructions | 1,021 cycles | 1,021 | testbench, workload run |
| Latency, no bank conflict | 8 cycles | 7 | testbench, workload run |
| Latency, pairs over two cadences | 9 cycles | 8 | testbench, workload run |
| BIST of all 72 macros, RTL | 5,000 cycles | 3,343 | testbench, bist run |
| BIST on the final netlists | 5,000 cycles | not run | |
| Placed setup slack, slice, worst mode | -42 ps | +42.7 ps | R3 |
| Placed setup slack, top, worst mode | -42 ps | +17.6 ps | R3 |
| Routed timing, every mode, slow and fast corners | 0 ps | not run | |
| Slice utilization (routed) | 62% | 58.6% placed | R3 |
| SLVT share | 25% a level | 0% both levels, placed | R3 |
| Cells, slice / top own, first synthesis | about 110,000 a level | 22,642 / 9,857 | R1 |
| Static IR drop | 0.4% slice, 2.0% top | not run | |

## Using it

The project needs these installed tools: the sign-off command `signoff`, which
is the project's sign-off; Verilator, OpenROAD, Yosys and KLayout; Python 3
with NumPy. Synthesis, the router, the simulator and the equivalence checker,
their versions and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs the lock and function checks of both levels (design, testbench and,
at the top, mutants), the testbench at `LANES = 2`, the flow of both levels at
full size as far as it goes, the early sign-off check on each placed level,
the floorplan, scan and legality checks with their bad cases, and the
equivalence of the last netlists with the RTL. It ends with a line
`N passed, N failed`.

Other targets: `make slice` and `make top` build each level, `make
slice-timing top-timing` report placed timing per mode, and `signoff run
signoff/opc_slice.toml` (then `opc_top.toml`) runs the sign-off.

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
