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

**Status: the slice is signed off; the top's release run had passed every check it had finished; two of the project's own checks are open, so the block is not signed off.** RTL freeze is declared at commit
8a62fc4: from there on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message (the distribution
tree of run R8 names R7 and review rows 28 to 30 and 35 to 39). Both levels
are routed to GDS at 1.2 GHz with their hand-off views. The figures below
come from one `make signoff` of a clean checkout of commit 8a334c3
(run R8): the slice's whole run ended in SIGNOFF PASS (28 checks). When this page was written the top's whole run had passed 20 checks and failed none (among them slack in every mode and corner, electrical, crossings, LVS, IR, power, equivalence, the testbench, coverage and the gate-level runs), and its DRC, mutants, clock, constraint and record checks were still running. Two of the project's own checks miss and are listed in `signoff/pending`: flat timing across both levels reads -7.0 ps of setup at SS on the issue inputs, and the top's scan stitching is 3.57% of its routed signal wire against 3%. Every other own check passes. Records of every run are in `runs/`
(with the commit of each in `runs/README.rst`), and short sign-off report
excerpts are in `runs/excerpts/`. The last complete CI run (`make ci`) on a clean clone
passed at commit 3aa2acd. For the release, two clean-clone CI runs were
stopped to leave the machine to the release run; the first had passed
every step up to the own checks except the placed-database check, which
found the scan-enable tree's supply pins unjoined (fixed in e3edb7b). The
remaining steps were run one by one on the release build and passed:
placed and routed checks with their bad cases, floorplan checks,
equivalence of both levels, the function checks with coverage and mutants,
and every own check, two of them open as listed.

## Release 1.0 (not yet released)

Commit 8a334c3 is a release candidate, not a release: its
top's whole sign-off run did not finish, so the top has no verdict, and two
of the project's own checks miss (flat timing and the top's scan
stitching, listed in `signoff/pending`). Release 1.0 will be the commit
whose `make signoff` of a clean checkout ends in SIGNOFF PASS at both levels
with every own check passing. Against the first full pass the candidate
brings:

- a balanced tree of register stages for the BIST and table broadcast and
  return, with one latency for every slice, so the long-axis test paths
  keep over 87 ps of setup slack at SS after routing;
- a top clock tree balanced to the slices' registers, with the port
  reference (the mean clock arrival over both levels) written into both
  levels' Liberty views and checked against flat timing;
- designed buffer trees for `scan_en` and the fabric clock, which meet the
  slew limits;
- `hresetn` timed as a fabric-clock input with the AHB-Lite budget;
- `make handoff`, which gathers every hand-off view of both levels with a
  manifest, and the integration notes for the chip and test teams.

Known limitations: the macros have a typical timing view only, so their
timing at SS and FF is an estimate with a 10% derate, and their power comes
from the specification's figures; sign-off's DRC runs on a sample of
windows; the top keeps about 15,300 hold buffers, most of them on the
writeback inputs (run R8 names the cause); two mutants of the top's draw
survive, for reasons listed in `tb/README.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| FP32 throughput, 256 instructions | 256 cycles | 256 | testbench workload run, R8 |
| FP64 throughput, 256 instructions | 511 cycles | 511 | testbench workload run, R8 |
| SFU throughput, 256 instructions | 1,021 cycles | 1,021 | testbench workload run, R8 |
| Latency, no bank conflict | 8 cycles | 7 | testbench workload run, R8 |
| Latency, pairs over two cadences | 9 cycles | 8 | testbench workload run, R8 |
| BIST of all 72 macros, RTL | 5,000 cycles | 3,353 | testbench bist run, R8 |
| BIST on the final netlists | 5,000 cycles | passed on the synthesized and routed netlists of both levels (3,353 cycles on RTL) | gate-level runs of sign-off, R8 |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30, control 19 of 20 | function check at 56a30cc (same RTL and bench draw as R8) |
| Coverage, lines and branches | 90% | 99.84% and 99.38% (passed in R8) | function check at 56a30cc |
| Routed setup slack, slice / top, sign-off | 0 ps | +15.0 / +11.6 ps | R8 |
| Routed hold slack, slice / top, sign-off | 0 ps | +8.5 / +8.4 ps | R8 |
| Long-axis test paths, top, setup at SS (the grant path beside them) | 50 ps | +87.1 ps (grant +40.9 ps) | R8 |
| Flat timing, both levels, every mode at SS and FF | 0 ps | -7.0 ps setup at SS (open), +5.4 ps hold at FF | own check, R8 |
| Port registers about the common clock mean | 41.7 ps | 27.5 ps (SS), 12.6 ps (FF) | own check, R8 |
| Clock slew, slice / top | 60 ps | 24.6 ps / the top's check was still running (R7's miss was on the fabric tree, now held in its fence) | R8 |
| Data slew | 0.32 ns | met at both levels (the top's scan-enable tree included) | R8 |
| Router violations and DRC, slice / top | 0 | 0 / 0 router violations; slice DRC pass, top DRC still running | R8 |
| Slice utilization, routed | 62% | 62.09% | R8 |
| Outline, slice / top | 12,676 / 146,200 um2 | 12,657.7 / 146,169 um2 | R8 |
| Static IR drop, slice / top | 0.4% / 2.0% | 0.188% / 1.20% | R8 |
| Power, slice / top, FP64 window | | 61.7 / 516 mW | R8 |
| Widest plain channel, slice | 12 um | 8.0 um | own check |
| SLVT share | 25% a level | 0% at both levels | own check |
| Scan chains, balance | 2% | chains of 526 to 527 flops at the top | own check, R8 |
| Scan stitching wire | 3% | 2.91% slice, 3.57% top (open) | own check, R8 |
| Cells, synthesis, slice / top own / all levels | about 110,000 a level | 22,763 / 11,332 / about 193,400 | R8 |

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
