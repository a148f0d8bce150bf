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

The routed top of release 1.2, logic cells alone; a close view of its west end is in [doc/img/opc_top_west.png](doc/img/opc_top_west.png), and the routed slice is in [doc/img/opc_slice.png](doc/img/opc_slice.png).

**Status: signed off. Release 1.2 is commit c680b28: one `make signoff` of a clean checkout of it ended in SIGNOFF PASS at both levels, and all 17 of the project's own checks pass.** Releases 1.0 (commit 2c43d59) and 1.1 (commit 41c3e98) stay rebuildable from their commits. RTL freeze is declared at commit
8a62fc4: from there on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message (the distribution
tree of run R8 names R7 and review rows 28 to 30 and 35 to 39; runs R9 to
R11 changed no RTL). Both levels are routed to GDS at 1.2 GHz with their
hand-off views. The figures below come from the release run of 1.2 (run
R11, its record in `runs/r11_slice.rst`): the slice passed 28 checks and the top 29, with the rest not applicable (the kit has no antenna rules, nothing is frozen or rebuilt, and no fault or record item applies). The slice's
standard cells take 4,376.2 um2 against a goal of 4,400 (1.1: 4,551),
with 860 hold buffers (1.1: 2,813), none of which it could lose with its
margin kept; the top's take 4,523.2 um2 against a goal of 5,000 (1.1:
4,597), and no input port keeps a hold buffer that it could lose. Flat
timing across both levels meets setup by 21.4 ps at SS and hold
by 4.9 ps at FF in every mode. The layout scripts hold
OpenROAD's commands only; the router's own are in `tools/`.
`signoff/pending` is empty. Records of every run are in `runs/` (with the
commit of each in `runs/README.rst`), and short sign-off report excerpts,
the own checks' lines and the hand-off manifest of the release build are in
`runs/excerpts/`. The commits after c680b28 change only the run records,
documents and pictures, which no build stage reads, and comments in three
layout scripts, which change no command. CI passes on a clean clone (see
Continuous integration below).

## Release 1.2

Release 1.2 is commit c680b28. Its `make signoff` of a clean checkout gave
the figures of this page, and its `make handoff` on the same build gave the
hand-off views (31 files, the manifest naming c680b28 and a clean tree). Against release 1.1 it brings:

- the slice's hold buffers cut to what hold needs, as 1.1 did for the top:
  hold repair stops at the margin and uses the kit's delay cells, the tree
  stage takes out the buffers that its passes left past the margin, and a
  new routed hold stage takes out buffers that the routed slice does not
  need, repairs hold at the fast corner alone on exact extraction, and
  takes out any that its repair left spare, with the rows filled;
- own check `slice-hold-buffers`, a sign-off goal on the slice's cell
  area, and `flow/buffer_accounting.py` for either level;
- the top on the new slice views, with three fixes that its builds called
  for: the hold recovery takes out a hold buffer in front of a kept port
  buffer too, scan inputs go back onto their predecessor's output net at
  the end of placement, and the routed setup ECO leaves hold's delay
  cells alone;
- a measured reason for the slice's 6 ps hold margin: flat timing and the
  slice alone agree within 0.07 ps on the same parasitics, and the
  router's parasitics read a slice's hold path up to 0.7 ps worse.

No constraint, derate, uncertainty or margin changed, and no RTL. The
slice's outline, macro placement, pins, grid and scan order are as at 1.1,
so its abstract is byte-equal to 1.1's and the top's floorplan and pin
plan stand.

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Slice: standard-cell area (sign-off) | 4,551.0 um2 | 4,376.2 um2 |
| Slice: hold buffers | 2,813 (241.0 um2) | 860 (67.9 um2) |
| Slice: hold buffers that could each go with the margin kept | 2,218 | 0 |
| Slice: power, FP64 window, sign-off | 61.7 mW | 61.2 mW |
| Slice: setup / hold, sign-off | +15.0 / +8.5 ps | +27.1 / +4.4 ps |
| Top: standard-cell area (sign-off) | 4,597.1 um2 | 4,523.2 um2 |
| Top: hold buffers | 4,474 (386.7 um2) | 4,276 (372.1 um2) |
| Top: power, FP64 window, sign-off | 513.2 mW | 509.3 mW |
| Top's own power, FP64 / SFU / scan shift | 21.0 / 16.8 / 8.1 mW | 20.9 / 16.8 / 8.1 mW |
| Top: setup / hold, sign-off | +24.8 / +3.7 ps | +28.6 / +3.6 ps |
| Flat timing, setup at SS / hold at FF | +15.2 / +5.3 ps | +21.4 / +4.9 ps |

Hold at FF ends at the flow's margins at both levels. The slice's sign-off
hold fell from +8.5 to +4.4 ps because hold repair now stops at its 6 ps
margin as the flow's own extraction reads it (+6.1 ps), which sign-off's
extraction reads 1.7 ps lower; the margin did not change.
Both levels' sign-off hold meets its limit of 0 ps, and so does flat
timing in every mode.

Each release is rebuilt from its commit: check it out, make `build` a link
to an empty folder, and run `make signoff` (about 2.5 to 3 hours; `make
handoff` then gathers the views). Release 1.2 is commit c680b28, release
1.1 is commit 41c3e98 (its record is `runs/r10_top.rst`), and release 1.0
is commit 2c43d59 (`runs/r9_top.rst`).

Known limitations: the macros have a typical timing view only, so their
timing at SS and FF is an estimate with a 10% derate, and their power comes
from the specification's figures; sign-off's DRC runs on a sample of
windows; hold at FF ends at the flow's margins (the slice's 6 ps, the
top's 5 ps after routing), so sign-off's hold slack at both levels is a
few ps; the top's scan stitching is 2.97% of its wire against a limit of
3%; two mutants of the top's draw survive, for reasons listed in
`tb/README.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| FP32 throughput, 256 instructions | 256 cycles | 256 | testbench workload run, R11 |
| FP64 throughput, 256 instructions | 511 cycles | 511 | testbench workload run, R11 |
| SFU throughput, 256 instructions | 1,021 cycles | 1,021 | testbench workload run, R11 |
| Latency, no bank conflict | 8 cycles | 7 | testbench workload run, R11 |
| Latency, pairs over two cadences | 9 cycles | 8 | testbench workload run, R11 |
| BIST of all 72 macros, RTL | 5,000 cycles | 3,353 | testbench bist run, R11 |
| BIST on the final netlists | 5,000 cycles | passed on the synthesized and routed netlists of both levels (3,353 cycles on RTL) | gate-level runs of sign-off, R11 |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30 (96.7%), control 19 of 20 (95%) | sign-off, R11 |
| Coverage, lines and branches | 90% | 99.84% and 99.38% | sign-off, R11 |
| Routed setup slack, slice / top, sign-off | 0 ps | +27.1 / +28.6 ps | R11 |
| Routed hold slack, slice / top, sign-off | 0 ps | +4.4 / +3.6 ps | R11 |
| Slice's standard-cell area | 4,400 um2 | 4,376.2 um2 (1.1: 4,551.0) | sign-off goal, R11 |
| Top's standard-cell area | 5,000 um2 | 4,523.2 um2 (1.1: 4,597.1) | sign-off goal, R11 |
| Slice hold buffers that could each go with the margin kept | 0 | 0 of 860 (1.1: 2,218 of 2,813) | own check, R11 |
| Input ports with a hold buffer they could lose | 0 | 0 | own check, R11 |
| Long-axis test paths, top, setup at SS (the grant path beside them) | 50 ps | +98.1 ps out to the slices, +100.9 ps back (grant +81.7 ps) | R11 |
| Flat timing, both levels, every mode at SS and FF | 0 ps | +21.4 ps setup at SS, +4.9 ps hold at FF | own check, R11 |
| Port registers about the common clock mean | 41.7 ps | 18.7 ps (SS), 14.5 ps (FF) | own check, R11 |
| Clock slew, slice / top | 60 ps | 24.4 / 51.6 ps | R11 |
| Data slew | 0.32 ns | met at both levels (the top's scan-enable tree included) | R11 |
| Router violations and DRC, slice / top | 0 | 0 / 0; DRC pass at both levels | R11 |
| Slice utilization, routed | 62% | 60.66% | R11 |
| Outline, slice / top | 12,676 / 146,200 um2 | 12,657.7 / 146,169 um2 | R11 |
| Static IR drop, slice / top | 0.4% / 2.0% | 0.182% / 1.19% (worse rail) | R11 |
| Power, slice / top, FP64 window | | 61.2 / 509.3 mW | R11 |
| Widest plain channel, slice | 12 um | 8.0 um | own check |
| SLVT share | 25% a level | 0% at both levels | own check |
| Scan chains, balance | 2% | chains of 526 to 527 flops at the top | own check, R11 |
| Scan stitching wire | 3% | 2.91% slice, 2.97% top | own check, R11 |
| Layout scripts outside `tools/` with a command or option that OpenROAD's help does not list | 0 | 0 (836 calls in 70 files) | own check, R11 |
| Cells, synthesis, slice / top own / all levels | about 110,000 a level | 22,763 / 11,353 / 193,407 | R11 |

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
utilization, shift power, the removable hold buffers of the top's inputs
and of the slice, the ECO spare cells of both levels, OpenROAD's commands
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
and SPEF at SS, TT and FF, the routed and the scan-stitched netlists, the
constraints of every mode and a table of each level's ECO spare cells) into
`build/handoff/` with a manifest of sizes, checksums and the commit. The integration notes (`doc/integration.rst`)
tell the chip and test teams how to use them.

## Continuous integration

The CI sequence runs the function checks and the two-lane testbench beside
the flow, and after the flow the early checks of both levels, two lanes of
netlist checks and the other steps side by side. `.ci/run` ran on a clean
clone of commit b062c61 (release 1.2's build inputs, with this page's
figures) with an empty build folder and an empty HOME at the default
8 + 6 threads: 44 steps passed, 0 failed, none open, in 27 minutes. An
earlier trial at c2c13a9 had failed the top's chains check (stitching
3.05% against 3%), which commit 1f4df54 fixed. The commits after b062c61
change only the runs table and this page.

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
