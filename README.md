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

**Status: not signed off.** Both levels are routed to GDS at 1.2 GHz on their
designed floorplans, with the hand-off views built by make. The routed slice
meets setup and hold in every mode at the slow and fast corners; its whole
sign-off run passed 25 checks and left three open (one buffer's slew, the
netlist runs at power-up, the record). The routed top misses setup by
258.7 ps at the slow corner on the broadcast and table read-back stages that
cross the long axis in one register stage, which needs a second stage in the
RTL; its first whole sign-off run is not complete. Every open item is in
`signoff/pending`. Figures come from the runs named in the table (records in
`runs/`, with the commit of each run in `runs/README.rst`); the testbench,
coverage, mutants and placed-check figures were reproduced by the CI sequence
on a clean clone at commit 21c77c8. Short sign-off report excerpts of both
levels are in `runs/excerpts/`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| FP32 throughput, 256 instructions | 256 cycles | 256 | testbench workload run, R4 |
| FP64 throughput, 256 instructions | 511 cycles | 511 | testbench workload run, R4 |
| SFU throughput, 256 instructions | 1,021 cycles | 1,021 | testbench workload run, R4 |
| Latency, no bank conflict | 8 cycles | 7 | testbench workload run, R4 |
| Latency, pairs over two cadences | 9 cycles | 8 | testbench workload run, R4 |
| BIST of all 72 macros, RTL | 5,000 cycles | 3,353 | testbench bist run, R4 |
| BIST on the final netlists | 5,000 cycles | not passed: netlist runs fail at power-up | R4 |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, control draw passed | top function checks |
| Coverage, lines and branches | 90% | passed | top function checks |
| Placed setup slack, slice / top | -42 ps | +42.7 / +17.6 ps | R3 |
| Routed setup slack, slice, SS | 0 ps | +9.8 ps | R4 |
| Routed hold slack, slice, FF | 0 ps | +7.2 ps | R4 |
| Routed setup slack, top, SS | 0 ps | -258.7 ps (open) | R5 |
| Routed hold slack, top, FF | 0 ps | +4.2 ps | R5 |
| Router violations, slice / top | 0 | 0 / 0 | R4, R5 |
| Slice utilization, routed | 62% | 62.09% | R4 |
| Widest plain channel, slice | 12 um | 8.0 um | own check, R4 |
| SLVT share | 25% a level | 0% at both levels | own check |
| Static IR drop, slice | 0.4% | 0.188% | R4 |
| Static IR drop, top | 2.0% | 1.08% VDD, 1.27% VSS | R5 |
| Scan chains, balance | 2% | 0.07% slice, 0.23% top | own check |
| Scan stitching wire | 3% | 2.91% slice (routed) | own check |
| Cells, slice / top own, synthesis | about 110,000 a level | 22,772 / 9,809 | R1, R3 |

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
shift power) run with `make own-checks` and their bad cases with
`make own-checks-bad`; they are not yet part of CI.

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
