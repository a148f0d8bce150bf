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

The routed top of release 1.0, logic cells alone; a close view of its west end is in [doc/img/opc_top_west.png](doc/img/opc_top_west.png).

**Status: signed off. Release 1.0 is commit 2c43d59: one `make signoff` of a clean checkout of it ended in SIGNOFF PASS at both levels, and all 14 of the project's own checks pass.** RTL freeze is declared at commit
8a62fc4: from there on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message (the distribution
tree of run R8 names R7 and review rows 28 to 30 and 35 to 39; run R9
changed no RTL). Both levels are routed to GDS at 1.2 GHz with their
hand-off views. The figures below come from that release run (run R9, its
record in `runs/r9_top.rst`): the slice passed 27 checks and the top 28,
with the rest not applicable (the kit has no antenna rules, nothing is
frozen or rebuilt, and the clean clone had no lock folder beside it; `signoff
lock` passes in the project's checkout). Flat timing across both levels
meets setup by 6.0 ps at SS and hold by 7.4 ps at FF in every mode, and the
top's scan stitching is 2.62% of its routed signal wire. `signoff/pending`
is empty. Records of every run are in `runs/` (with the commit of each in
`runs/README.rst`), and short sign-off report excerpts, the own checks'
lines and the hand-off manifest of the release build are in
`runs/excerpts/`. The commits after 2c43d59 change only the run records,
documents, pictures and the CI sequence, which no build stage reads. CI on a clean clone: see the section Continuous integration below.

## Release 1.0

Release 1.0 is commit 2c43d59, whose `make signoff` of a clean checkout gave
the figures of this page, and whose `make handoff` on the same build gave
the hand-off views (31 files, the manifest naming 2c43d59 and a clean tree).
Against the first full pass it brings:

- a balanced tree of register stages for the BIST and table broadcast and
  return, with one latency for every slice, so the long-axis test paths
  keep over 80 ps of setup slack at SS after routing;
- a top clock tree balanced to the slices' registers: each of the top's
  leaves trimmed to the slices' mean at the tree stage and again after
  routing by threshold-flavour swaps, with the port reference (the mean
  clock arrival over both levels) written into both levels' Liberty views
  and checked against flat timing;
- hold buffers on late paths taken out after routing where the fast
  corner shows them spare;
- designed buffer trees for `scan_en` and the fabric clock, which meet the
  slew limits, and the control block's buffers kept in its fence;
- scan chains of both levels ordered by one code, shortened between their
  ports;
- `hresetn` timed as a fabric-clock input with the AHB-Lite budget;
- `make handoff`, which gathers every hand-off view of both levels with a
  manifest, and the integration notes for the chip and test teams.

Commit 8a334c3 was a release candidate whose top run did not finish.

Known limitations: the macros have a typical timing view only, so their
timing at SS and FF is an estimate with a 10% derate, and their power comes
from the specification's figures; sign-off's DRC runs on a sample of
windows; the top keeps about 16,300 hold buffers, most of them on the
writeback inputs (runs R8 and R9 name the cause); two mutants of the top's draw
survive, for reasons listed in `tb/README.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| FP32 throughput, 256 instructions | 256 cycles | 256 | testbench workload run, R9 |
| FP64 throughput, 256 instructions | 511 cycles | 511 | testbench workload run, R9 |
| SFU throughput, 256 instructions | 1,021 cycles | 1,021 | testbench workload run, R9 |
| Latency, no bank conflict | 8 cycles | 7 | testbench workload run, R9 |
| Latency, pairs over two cadences | 9 cycles | 8 | testbench workload run, R9 |
| BIST of all 72 macros, RTL | 5,000 cycles | 3,353 | testbench bist run, R9 |
| BIST on the final netlists | 5,000 cycles | passed on the synthesized and routed netlists of both levels (3,353 cycles on RTL) | gate-level runs of sign-off, R9 |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30 (96.7%), control 19 of 20 (95%) | sign-off, R9 |
| Coverage, lines and branches | 90% | 99.84% and 99.38% | sign-off, R9 |
| Routed setup slack, slice / top, sign-off | 0 ps | +15.0 / +18.9 ps | R9 |
| Routed hold slack, slice / top, sign-off | 0 ps | +8.5 / +7.5 ps | R9 |
| Long-axis test paths, top, setup at SS (the grant path beside them) | 50 ps | +80.5 ps (grant +53.5 ps) | R9 |
| Flat timing, both levels, every mode at SS and FF | 0 ps | +6.0 ps setup at SS, +7.4 ps hold at FF | own check, R9 |
| Port registers about the common clock mean | 41.7 ps | 22.8 ps (SS), 19.7 ps (FF) | own check, R9 |
| Clock slew, slice / top | 60 ps | 24.6 / 46.0 ps | R9 |
| Data slew | 0.32 ns | met at both levels (the top's scan-enable tree included) | R9 |
| Router violations and DRC, slice / top | 0 | 0 / 0; DRC pass at both levels | R9 |
| Slice utilization, routed | 62% | 62.09% | R9 |
| Outline, slice / top | 12,676 / 146,200 um2 | 12,657.7 / 146,169 um2 | R9 |
| Static IR drop, slice / top | 0.4% / 2.0% | 0.188% / 1.20% (worse rail) | R9 |
| Power, slice / top, FP64 window | | 61.7 / 516 mW | R9 |
| Widest plain channel, slice | 12 um | 8.0 um | own check |
| SLVT share | 25% a level | 0% at both levels | own check |
| Scan chains, balance | 2% | chains of 526 to 527 flops at the top | own check, R9 |
| Scan stitching wire | 3% | 2.91% slice, 2.62% top | own check, R9 |
| Cells, synthesis, slice / top own / all levels | about 110,000 a level | 22,763 / 11,324 / 193,378 | R9 |

## Using it

The project needs these installed tools: the sign-off command `signoff`, which
is the project's sign-off; Verilator, OpenROAD, Yosys and KLayout; Python 3
with NumPy. Synthesis, the router, the simulator and the equivalence checker,
their versions and the steps each one runs are listed in
[tools/README.rst](tools/README.rst).

The test command, which CI runs, is

    make ci

It runs the lock and function checks of both levels (design, testbench and,
at the top, coverage and mutants) and the testbench at `LANES = 2` beside
the flow of both levels at full size through routing and GDS, then the early sign-off check on
each placed level, the floorplan, scan, legality and routed-level checks with
their bad cases, and the equivalence of the last netlists with the RTL. It
ends with a line `N passed, N failed`. The project's own sign-off scripts
(scan flush, four-state reset, flat timing with the port registers' clock
spread, the clock reference of the top's Liberty, SLVT share, chains,
utilization, shift power) run as CI steps after the flow, each with its bad
case; a
check whose key `signoff/pending` lists is reported open rather than failed,
and one that can't run fails. They also run alone with `make own-checks` and
`make own-checks-bad`.

Other targets: `make slice` and `make top` build each level, `make
slice-timing top-timing` report placed timing per mode, and `make signoff`
rebuilds both levels to GDS and runs the whole sign-off of the slice, then the
top, then the project's own checks. Only SIGNOFF PASS counts as signed off.
`make handoff` gathers the hand-off views of both levels (GDS, LEF, Liberty
and SPEF at SS, TT and FF, the routed and the scan-stitched netlists and the
constraints of every mode) into `build/handoff/` with a manifest of sizes,
checksums and the commit. The integration notes (`doc/integration.rst`)
tell the chip and test teams how to use them.

## Continuous integration

`make ci` ran on a clean clone of commit 5de7bfe with an empty build folder
and an empty HOME: 38 steps passed, 0 failed, none open, in 43 minutes
(the function checks beside the flow, which took 13 minutes). Its routed
top is byte for byte the release build's. The commits after 5de7bfe change
only run records, excerpts, the integration notes and this page.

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
