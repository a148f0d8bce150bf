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

The routed top of release 1.1, logic cells alone; a close view of its west end is in [doc/img/opc_top_west.png](doc/img/opc_top_west.png).

**Status: signed off. Release 1.1 is commit 41c3e98: one `make signoff` of a clean checkout of it ended in SIGNOFF PASS at both levels, and all 16 of the project's own checks pass.** Release 1.0 (commit 2c43d59) stays rebuildable from its commit. RTL freeze is declared at commit
8a62fc4: from there on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message (the distribution
tree of run R8 names R7 and review rows 28 to 30 and 35 to 39; runs R9 and
R10 changed no RTL). Both levels are routed to GDS at 1.2 GHz with their
hand-off views. The figures below come from the release run of 1.1 (run
R10, its record in `runs/r10_top.rst`): the slice passed 28 checks and the
top 29, with the rest not applicable (the kit has no antenna rules,
nothing is frozen or rebuilt, and no fault or record item applies). The slice's layout is byte-equal to release
1.0's. The top's standard cells take 4,597 um2 against a goal of 5,000
(1.0: 5,558), and no input port keeps a hold buffer that it could lose.
Flat timing across both levels meets setup by 15.2 ps at SS and hold by
5.3 ps at FF in every mode; hold now ends at the flow's margins, which is
2.1 ps less than release 1.0's +7.4 ps (see the release note). The layout
scripts hold OpenROAD's commands only; the router's own are in `tools/`.
`signoff/pending` is empty. Records of every run are in `runs/` (with the
commit of each in `runs/README.rst`), and short sign-off report excerpts,
the own checks' lines and the hand-off manifest of the release build are in
`runs/excerpts/`. The commits after 41c3e98 change only the run records,
documents and pictures, which no build stage reads. CI on a clean clone:
see the section Continuous integration below.

## Release 1.1

Release 1.1 is commit 41c3e98. Its `make signoff` of a clean checkout gave
the figures of this page, and its `make handoff` on the same build gave the
hand-off views (31 files, the manifest naming 41c3e98 and a clean
tree). Against release 1.0 it brings:

- the top's hold buffers cut to what hold needs: hold repair stops at the
  flow's margins instead of keeping slack in hand, uses the kit's delay
  cells (twice the delay per area of the buffers it used), takes out at the
  tree stage the buffers that its passes left past the margin, repairs
  hold after routing at the fast corner alone and after the clock leaves'
  final swaps, and the routed ECO takes out input-port hold buffers that
  the routed top does not need;
- the router's own commands and options moved from the layout scripts into
  `tools/router_steps.tcl`, with an own check that compares every command
  and option outside `tools/` with OpenROAD's help;
- own check `port-hold-buffers`, a sign-off goal on the top's cell area,
  and `flow/buffer_accounting.py`, which sorts the top's cells by class,
  stage and net group;
- a CI sequence with more steps side by side.

No constraint, derate, uncertainty or margin changed, and no RTL.

| Figure, top | Release 1.0 | Release 1.1 |
|---|---|---|
| Standard-cell area (sign-off) | 5,558.1 um2 | 4,597.1 um2 |
| Hold buffers | 16,284 (1,354.0 um2) | 4,474 (386.7 um2) |
| Input ports that could lose a hold buffer | 2,082 | 0 |
| Power, FP64 window, sign-off | 516.1 mW | 513.2 mW |
| Top's own power, FP64 / SFU / scan shift | 23.8 / 18.0 / 8.5 mW | 21.0 / 16.8 / 8.1 mW |
| Setup / hold, sign-off | +18.9 / +7.5 ps | +24.8 / +3.7 ps |
| Flat timing, setup at SS / hold at FF | +6.0 / +7.4 ps | +15.2 / +5.3 ps |

Hold at FF is lower because it now ends at the flow's margins (8 ps at the
tree stage, 5 ps after routing) where release 1.0's hold repair had padded
past them; keeping 1.0's flat figure would need a routed margin about 2 ps
higher, which this release was not to change. Both figures meet their
limit of 0 ps.

Either release is rebuilt from its commit: check it out, make `build` a
link to an empty folder, and run `make signoff` (about 2.5 hours at 8
threads; `make handoff` then gathers the views). Release 1.0 is commit
2c43d59; what it brought over the first full pass is in the run record
`runs/r9_top.rst`.

Known limitations: the macros have a typical timing view only, so their
timing at SS and FF is an estimate with a 10% derate, and their power comes
from the specification's figures; sign-off's DRC runs on a sample of
windows; the slice keeps its 2,813 hold buffers, about 2,200 of which the
same fixes would take out (run R10 reads them); two mutants of the top's
draw survive, for reasons listed in `tb/README.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| FP32 throughput, 256 instructions | 256 cycles | 256 | testbench workload run, R10 |
| FP64 throughput, 256 instructions | 511 cycles | 511 | testbench workload run, R10 |
| SFU throughput, 256 instructions | 1,021 cycles | 1,021 | testbench workload run, R10 |
| Latency, no bank conflict | 8 cycles | 7 | testbench workload run, R10 |
| Latency, pairs over two cadences | 9 cycles | 8 | testbench workload run, R10 |
| BIST of all 72 macros, RTL | 5,000 cycles | 3,353 | testbench bist run, R10 |
| BIST on the final netlists | 5,000 cycles | passed on the synthesized and routed netlists of both levels (3,353 cycles on RTL) | gate-level runs of sign-off, R10 |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30 (96.7%), control 19 of 20 (95%) | sign-off, R10 |
| Coverage, lines and branches | 90% | 99.84% and 99.38% | sign-off, R10 |
| Routed setup slack, slice / top, sign-off | 0 ps | +15.0 / +24.8 ps | R10 |
| Routed hold slack, slice / top, sign-off | 0 ps | +8.5 / +3.7 ps | R10 |
| Top's standard-cell area | 5,000 um2 | 4,597.1 um2 (1.0: 5,558.1) | sign-off goal, R10 |
| Input ports with a hold buffer they could lose | 0 | 0 (1.0: 2,082) | own check, R10 |
| Long-axis test paths, top, setup at SS (the grant path beside them) | 50 ps | +84.5 ps (grant +56.8 ps) | R10 |
| Flat timing, both levels, every mode at SS and FF | 0 ps | +15.2 ps setup at SS, +5.3 ps hold at FF | own check, R10 |
| Port registers about the common clock mean | 41.7 ps | 18.7 ps (SS), 11.7 ps (FF) | own check, R10 |
| Clock slew, slice / top | 60 ps | 24.6 / 46.9 ps | R10 |
| Data slew | 0.32 ns | met at both levels (the top's scan-enable tree included) | R10 |
| Router violations and DRC, slice / top | 0 | 0 / 0; DRC pass at both levels | R10 |
| Slice utilization, routed | 62% | 62.09% | R10 |
| Outline, slice / top | 12,676 / 146,200 um2 | 12,657.7 / 146,169 um2 | R10 |
| Static IR drop, slice / top | 0.4% / 2.0% | 0.188% / 1.20% (worse rail) | R10 |
| Power, slice / top, FP64 window | | 61.7 / 513.2 mW | R10 |
| Widest plain channel, slice | 12 um | 8.0 um | own check |
| SLVT share | 25% a level | 0% at both levels | own check |
| Scan chains, balance | 2% | chains of 526 to 527 flops at the top | own check, R10 |
| Scan stitching wire | 3% | 2.91% slice, 2.63% top | own check, R10 |
| Layout scripts outside `tools/` with a command or option that OpenROAD's help does not list | 0 | 0 (762 calls in 65 files) | own check, R10 |
| Cells, synthesis, slice / top own / all levels | about 110,000 a level | 22,763 / 11,324 / 193,378 | R10 |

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
utilization, shift power, the top's spare hold buffers, OpenROAD's commands
in the layout scripts) run as CI steps after the flow, each with its bad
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

The CI sequence runs the function checks and the two-lane testbench beside
the flow, and after the flow the early checks of both levels, two lanes of
netlist checks and the other steps side by side. `make ci` ran on a clean
clone of commit 4fd3ec4 with an empty build folder and an empty HOME at the
default 8 + 6 threads: 42 steps passed, 0 failed, none open, in 29 minutes
(43 for the earlier sequence). Its routed top is byte for byte the release
build's. The commits after 4fd3ec4 change only this page.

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
