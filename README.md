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

The routed top of release 1.3, logic cells alone, with its ECO spare modules boxed in magenta; a close view of its west end is in [doc/img/opc_top_west.png](doc/img/opc_top_west.png), and the routed slice, its spare modules boxed likewise, is in [doc/img/opc_slice.png](doc/img/opc_slice.png). Revision 2's west end, with the nets its ECO rerouted in yellow and the spares it used boxed in cyan, is in [doc/img/opc_top_eco.png](doc/img/opc_top_eco.png).

**Status: signed off. Release 1.3 is commit fb64517: one `make signoff` of a clean checkout of it ended in SIGNOFF PASS at both levels, and all 19 of the project's own checks pass.** Releases 1.0 (commit 2c43d59), 1.1 (commit 41c3e98) and 1.2 (commit c680b28) stay rebuildable from their commits. RTL freeze is declared at commit
8a62fc4: from there on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit message (the distribution
tree of run R8 names R7 and review rows 28 to 30 and 35 to 39; runs R9 to
R12 changed no RTL). Both levels are routed to GDS at 1.2 GHz with their
hand-off views, and both carry ECO spare cells in their base layers. The
figures below come from the release run of 1.3 (run R12, its record in
`runs/r12_spares.rst`): the slice passed 28 checks and the top 29, with the
rest not applicable (the kit has no antenna rules, nothing is frozen or
rebuilt, and no fault or record item applies). The slice's standard cells
take 4,448.2 um2 against a goal of 4,470, of which 61.2 um2 are 480 spare
cells in 40 modules and 4,387.0 um2 the function's (limit 4,400); the top's
take 4,544.3 um2 against a goal of 5,000, of which 48.1 um2 are 308 spare
cells in 22 modules. No hold buffer at either level could go with its
margin kept. Flat timing across both levels meets setup by +17.1 ps at SS
and hold by +6.1 ps at FF in every mode. The layout scripts hold
OpenROAD's commands only; the router's own are in `tools/`.
`signoff/pending` is empty. Records of every run are in `runs/` (with the
commit of each in `runs/README.rst`), and short sign-off report excerpts,
the own checks' lines and the hand-off manifest of the release build are in
`runs/excerpts/`. The commits after fb64517 add revision 2 (below) in new
files and make targets, and change the run records, documents and
pictures; none of them changes what the base build reads but the Makefile's
include lines, whose only effect on the base is that the slice's synthesis
runs again with the same result. CI passes on a clean clone (see
Continuous integration below).

**Release 1.4 (revision 2) is built and checked, and its release run is
open.** Revision 2 of the top (`ID` reads `32'h4F50_4302`, and `STATUS`
bit 5 records an ERROR response) is a metal-only ECO on release 1.3's routed
top, made and checked as the section Release 1.4 below gives. Its release
run, one `make signoff` of a clean clone of commit 2fa618e (run R14),
rebuilt release 1.3's base byte for byte and passed the slice's whole
sign-off and the base top's, but it did not end within this working
session and was stopped before revision 2's sign-off and the own checks of
both tops had ended. Release 1.4 is
therefore not released, and release 1.3 stays the signed-off release.

## Release 1.4

Release 1.4 is to be commit 2fa618e, revision 2 of the top: `ID` reads
`32'h4F50_4302`, and `STATUS` bit 5 (`ahb_error`) records that a transfer
ended in ERROR until software writes 1 to it (the interface document's
register table and its section ERROR record). The change was made in metal
alone on release 1.3's routed top, and 1.4's base is 1.3's, byte for byte:
the `make signoff` of a clean checkout of 2fa618e rebuilt release 1.3's
slice and top and found all 33 hand-off files equal to release 1.3's
manifest (the two GDS files once their writer's time stamps are set
aside).

The release run (`make signoff THREADS=14 SIGNOFF_THREADS=8
SIGNOFF_OPTIONS=--record` of a clean clone of 2fa618e; beside it ran only
a seconds-long bad-case check, and in its last 15 minutes the revision's
picture and long-axis sessions on the work build)
was stopped after 226 minutes, when this working session had to land. By
then:

- the base identity check had found all 33 hand-off files of the rebuilt
  base equal to release 1.3's manifest;
- the slice's sign-off had ended in SIGNOFF PASS (28 checks passed);
- the base top's sign-off had ended in SIGNOFF PASS (30 checks passed,
  the rest not applicable), with release 1.3's figures: setup +24.3 ps,
  hold +6.2 ps, 509.2 mW, drop 1.19%, clock slew 29.4 ps, port skew 16.9 ps;
- revision 2's sign-off had passed 27 checks (lock, size, structure,
  placement, design, frozen, LVS, crossings, grid, equiv, macros, power,
  bench, parasitics, electrical, corners, slack, rtl, coverage, routing,
  ir, gatesim, exceptions, clocks, constrained, sdc, mutants) and failed
  none, with drc (223 of its windows done), levels, goals, faults and
  record not yet reported;
- the own checks of both tops had not started.

Its ECO top is byte-equal to the work build's, on which the revision's own
checks (7 of 7), its equivalence with the patched RTL and the sign-off
checks of a trial configuration passed (the R14 record lists them). A whole
`make signoff` of 2fa618e, with nothing beside it, is what stands between
this revision and release 1.4.

- The RTL and testbench changes are patches in `eco/ahb_error/`, which
  `make eco-src` applies to copies under `build/eco/src`. Release 1.3's
  sources, constraints, flow stages and settings are unchanged.
- The ECO (`make eco`, `flow/eco.mk`, `flow/eco/`) starts from the top's
  routed database as make rebuilds it: synthesis of the patched RTL, the
  changed registers found by comparing that netlist with 1.3's routed
  one, their cones rebuilt from their old nets where three literals do it,
  the cones mapped onto the spare types alone, each cell bound to the
  nearest free spare, the spare flip-flop's clock moved to the nearest
  `hclk` leaf, dead gates cut and tied (none here), the 33 changed nets
  routed alone with every other wire held, and the GDS and views written.
  13 spares are used (one flip-flop, 12 gates), no cell is added, removed,
  moved or resized, and only M1 to M5 with the vias V1 to V4 change.
- Its sign-off is `signoff/eco/opc_top.toml`, with the top's locked limits,
  a `[frozen]` table against 1.3's routed top and goals of no cell added,
  removed, resized or moved. The revision's bench, coverage, mutants and
  gate-level BIST run on the patched copies, and seven own checks run on
  its top (flat timing, port registers, chains, scan flush, four-state run,
  port hold buffers and the spares, which read the ECO's table of used
  spares).
- `make signoff` builds both levels and the ECO, checks the base against
  1.3's manifest, runs the slice's sign-off, then the base top's and the
  revision's side by side, then the own checks of both tops. `make
  handoff` gathers 1.3's views and the revision's, each set with its own
  manifest.

The run record is `runs/r14_eco.rst` (the patch, the cones and their
mapping, the spares, the clock hook-up, the nets and layers changed, timing
before and after, and what failed on the way), and the bench's is
`runs/r14_bench.rst`.

## Release 1.3

Release 1.3 is commit fb64517. Its `make signoff` of a clean checkout gave
the figures of this page, and its `make handoff` on the same build gave the
hand-off views (33 files, the manifest naming fb64517 and a clean tree).
Against release 1.2 it brings:

- ECO spare cells in both levels' base layers, so that a later logic fix
  can be made in metal alone: 40 modules of two scan flip-flops, three
  inverters, five gates and two ties in each slice, and 22 modules with
  four flip-flops at the top, chosen from each level's own netlist and
  placed by the density of its cells so that every register is within
  16 um (slice) or 40 um (top) of one. Every input is tied, every output
  open, and the spares are held and locked against every later stage.
  They are off the scan chains and the clock tree (3,360 faults a slice
  and 2,156 at the top stay untested). The specification's Floorplan
  section derives them, the integration notes tell a fix how to use them,
  and the hand-off lists them;
- own check `eco-spares` at both levels, and the slice's area goal raised
  by the spares' built area to 4,470 um2;
- the top's clock: leaf buffers of west-end registers stand beside them
  inside the fence, and leaves are trimmed with LVT buffers only, so every
  trim keeps a flavour swap for the routed ECO (release 1.2's clock slew
  of 51.6 ps and port skew of 19.1 ps came from these two, read in the
  run record);
- the top's routed ECO: input hold buffers go only where the slow corner
  lets them go too, in two passes, and hold is repaired again on exact
  extraction after them;
- the top's scan order keeps a synchronizer's first stage from ending a
  chain or a clock's block.

No constraint, derate, uncertainty or margin changed, and no RTL. The
slice's outline, macros, pins, grid, placement and scan order are as at
1.2 (its placed DEF and abstract are byte-equal), and the top's die, pins,
fences and rows stand.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Slice: standard-cell area (sign-off) | 4,376.2 um2 | 4,448.2 um2 |
| Slice: ECO spares | none | 480 cells in 40 modules, 61.2 um2 (1.38%) |
| Slice: function's cells | 4,376.2 um2 | 4,387.0 um2 |
| Slice: hold buffers | 860 | 771 |
| Slice: utilization, routed | 60.66% | 61.25% (the spares add 0.50 points) |
| Slice: power, FP64 window, sign-off | 61.2 mW | 61.2 mW |
| Slice: setup / hold, sign-off | +27.1 / +4.4 ps | +11.3 / +3.1 ps |
| Slice: static drop | 0.182% | 0.235% |
| Top: standard-cell area (sign-off) | 4,523.2 um2 | 4,544.3 um2 |
| Top: ECO spares | none | 308 cells in 22 modules, 48.1 um2 (1.06%) |
| Top: function's cells | 4,523.2 um2 | 4,496.2 um2 |
| Top: hold buffers | 4,276 | 4,658 |
| Top: power, FP64 window, sign-off | 509.3 mW | 509.2 mW |
| Top's own power, FP64 / SFU / scan shift | 20.9 / 16.8 / 8.1 mW | 20.4 / 16.4 / 7.9 mW |
| Top: setup / hold, sign-off | +28.6 / +3.6 ps | +24.3 / +6.2 ps |
| Top: static drop | 1.19% | 1.19% |
| Top: clock slew (TT) / port skew (SS), sign-off | 51.6 / 19.1 ps | 29.4 / 16.9 ps |
| Flat timing, setup at SS / hold at FF | +21.4 / +4.9 ps | +17.1 / +6.1 ps |
| Port registers about the common mean, SS / FF | 18.7 / 14.5 ps | 19.8 / 12.4 ps |
| Scan stitching, slice / top | 2.91% / 2.97% | 2.93% / 2.94% |
| Long-axis paths out / back, grant (SS) | +98.1 / +100.9, +81.7 ps | +102.0 / +106.4, +100.5 ps |

Each release is rebuilt from its commit: check it out, make `build` a link
to an empty folder, and run `make signoff` (about 3 hours; `make handoff`
then gathers the views). Release 1.3 is commit fb64517, release 1.2 is commit
c680b28 (its record is `runs/r11_slice.rst`), release 1.1 is commit 41c3e98
(`runs/r10_top.rst`), and release 1.0 is commit 2c43d59 (`runs/r9_top.rst`).

Known limitations: the macros have a typical timing view only, so their
timing at SS and FF is an estimate with a 10% derate, and their power comes
from the specification's figures; sign-off's DRC runs on a sample of
windows; hold at FF ends at the flow's margins (the slice's 6 ps, the
top's 5 ps after routing), so sign-off's hold slack at both levels is a
few ps; the slice's function cells stand 13 um2 under their 4,400 um2
limit; the spares have not been used in a trial fix; two mutants of the
top's draw survive, for reasons listed in `tb/README.rst`.

Read since (run R13, `runs/r13_readings.rst`): the slice's setup fell on
`wb_data[253]` because its hold cell is one size larger at 1.3 (the spare
stage's legalization changed the tree, and the tree stage's hold repair
chose the larger cell, which the routed recovery keeps); the slice's drop
rose at a clock buffer at a row end that the rebuilt tree placed there;
and the top's own routed timing reads `u_sched.dst_q[12]` low because its
sessions read the constraints before the parasitics and so count the port
budgets from a register 13.9 ps past the mean. Two of these are base
faults, listed for a later base release and not changed here: the routed
sessions' order of constraints and parasitics (it also reaches the
handed-off mode constraints, see the integration notes' Clock reference),
and the routed hold recovery, which could try the next smaller hold cell
before it takes one out (about 16 ps of the slice's input setup). The top
keeps 382 more hold buffers than 1.2, because its ECO gives up only what
both corners allow.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| FP32 throughput, 256 instructions | 256 cycles | 256 | testbench workload run, R12 |
| FP64 throughput, 256 instructions | 511 cycles | 511 | testbench workload run, R12 |
| SFU throughput, 256 instructions | 1,021 cycles | 1,021 | testbench workload run, R12 |
| Latency, no bank conflict | 8 cycles | 7 | testbench workload run, R12 |
| Latency, pairs over two cadences | 9 cycles | 8 | testbench workload run, R12 |
| BIST of all 72 macros, RTL | 5,000 cycles | 3,353 | testbench bist run, R12 |
| BIST on the final netlists | 5,000 cycles | passed on the synthesized and routed netlists of both levels (3,353 cycles on RTL) | gate-level runs of sign-off, R12 |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30 (96.7%), control 19 of 20 (95%) | sign-off, R12 |
| Coverage, lines and branches | 90% | 99.84% and 99.38% | sign-off, R12 |
| Routed setup slack, slice / top, sign-off | 0 ps | +11.3 / +24.3 ps | R12 |
| Routed hold slack, slice / top, sign-off | 0 ps | +3.1 / +6.2 ps | R12 |
| Slice's standard-cell area | 4,470 um2 (4,400 for the function and the spares' 61.2, rounded up) | 4,448.2 um2 (1.2: 4,376.2) | sign-off goal, R12 |
| Slice's function cells, spares and their ties left out | 4,400 um2 | 4,387.0 um2 | own check, R12 |
| Top's standard-cell area | 5,000 um2 | 4,544.3 um2 (1.2: 4,523.2), function 4,496.2 um2 | sign-off goal and own check, R12 |
| ECO spare area, share of the standard cells, slice / top | 2% | 1.38% / 1.06% (61.2 / 48.1 um2) | own check, R12 |
| Registers to the nearest spare module, slice / top | 20 / 50 um | 15.9 / 40.0 um (p99 13.8 / 34.6 um) | own check, R12 |
| Slice hold buffers that could each go with the margin kept | 0 | 0 of 771 (1.2: 0 of 860) | own check, R12 |
| Input ports with a hold buffer they could lose | 0 | 0 | own check, R12 |
| Long-axis test paths, top, setup at SS (the grant path beside them) | 50 ps | +102.0 ps out to the slices, +106.4 ps back (grant +100.5 ps) | R12 |
| Flat timing, both levels, every mode at SS and FF | +6.0 ps setup at SS, 0 ps hold at FF | +17.1 ps setup at SS (capture; func +19.6), +6.1 ps hold at FF | own check, R12 |
| Port registers about the common clock mean | 41.7 ps | 19.8 ps (SS), 12.4 ps (FF) | own check, R12 |
| Clock slew, slice / top | 60 ps | 25.3 / 29.4 ps (1.2: 24.4 / 51.6) | R12 |
| Port skew, top, sign-off | 41.65 ps | 16.9 ps (1.2: 19.1) | R12 |
| Data slew | 0.32 ns | met at both levels (the top's scan-enable tree included) | R12 |
| Router violations and DRC, slice / top | 0 | 0 / 0; DRC pass at both levels | R12 |
| Slice utilization, routed | 62% | 61.25% (the spares 0.50 points) | R12 |
| Outline, slice / top | 12,676 / 146,200 um2 | 12,657.7 / 146,169 um2 | R12 |
| Static IR drop, slice / top | 0.4% / 2.0% | 0.235% / 1.19% (worse rail) | R12 |
| Power, slice / top, FP64 window | | 61.2 / 509.2 mW | R12 |
| Widest plain channel, slice | 12 um | 8.0 um | own check |
| SLVT share | 25% a level | 0% at both levels | own check |
| Scan chains, balance | 2% | chains of 526 to 527 flops at the top | own check, R12 |
| Scan stitching wire | 3% | 2.93% slice, 2.94% top | own check, R12 |
| Layout scripts outside `tools/` with a command or option that OpenROAD's help does not list | 0 | 0 (853 calls in 73 files) | own check, R12 |
| Cells, synthesis, slice / top own / all levels | about 110,000 a level | 22,763 / 11,353 / 193,407 | R12 |
| Revision 2: cells added, removed, resized, moved | 0 | 0, 0, 0, 0 (33 nets rerouted) | sign-off frozen, R14 work build |
| Revision 2: layers changed | none of M8, M9 and their vias; aim none above M5 | M1 to M5 and V1 to V4; V5 to V9, M6 to M9 and the base layers unchanged | sign-off frozen and `rerouted.tsv`, R14 |
| Revision 2: spares used | | 13 of the top's 308 (1 flip-flop, 12 gates, modules m00, m01, m19) | R14 |
| Revision 2: flat timing, every mode at SS and FF | +6.0 ps setup at SS, 0 ps hold at FF | +16.8 ps setup at SS (capture; func +17.0), +6.1 ps hold at FF | own check, R14 work build |
| Revision 2: port registers about the common clock mean | 41.7 ps | 19.8 ps (SS), 12.4 ps (FF) | own check, R14 work build |
| Revision 2: scan stitching, top | 3% | 2.94% | own check, R14 work build |
| Revision 2: input ports with a hold buffer they could lose | 0 | 0 | own check, R14 work build |
| Revision 2: long-axis test paths, setup at SS (the grant path beside them) | 50 ps | +102.0 ps out, +106.4 ps back (grant +100.5 ps), as release 1.3 | `make long-axis`, R14 work build |
| Revision 2: new and changed paths, setup at SS / hold at FF | 0 ps | worst +318.4 / +55.2 ps; the clock leaf's other registers +525.1 / +36.6 ps | R14 work build (record) |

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
their bad cases, and the equivalence of the last netlists with the RTL. For
revision 2 it runs the lock, design and testbench checks on the patched
copies beside the flow, builds the ECO on the routed top through routing
and proves its netlist equal to the patched RTL, and runs the bad cases of
the revision's spare check, of the base identity check and of the bench on
release 1.3's RTL. It ends with a line `N passed, N failed`. The project's own sign-off scripts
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
slice-timing top-timing` report placed timing per mode, and `make eco`
builds revision 2 on the routed top (the patched copies, their synthesis,
the ECO and its views). `make signoff` rebuilds both levels and the ECO,
compares the rebuilt base with release 1.3's hand-off manifest (`make
base-identity`), runs the whole sign-off of the slice, then of the base top
and of revision 2 side by side, then the project's own checks of both tops
(`make own-checks` and `make own-checks-eco`). Only SIGNOFF PASS counts as
signed off. `make eco-bench` runs the revision's testbench on its RTL, and
`make eco-bench-base` shows it failing on release 1.3's. `make handoff
RELEASE=1.4` gathers the hand-off views of both levels (GDS, LEF, Liberty
and SPEF at SS, TT and FF, the routed and the scan-stitched netlists, the
constraints of every mode and a table of each level's ECO spare cells) into
`build/handoff/`, and revision 2's set into `build/handoff/eco/`, each with
a manifest of sizes, checksums and the commit and a `RELEASE.tsv` naming
the release, the revision and its `ID`. The integration notes
(`doc/integration.rst`) tell the chip and test teams how to use them.

## Continuous integration

The CI sequence runs the function checks and the two-lane testbench beside
the flow, and after the flow the early checks of both levels, two lanes of
netlist checks and the other steps side by side. `.ci/run` ran on a clean
clone of commit 37bd4e3 (release 1.3's build inputs, with this page's
figures) with an empty build folder and an empty HOME at the default
8 + 6 threads: 47 steps passed, 0 failed, none open, in 30 minutes (release
1.2's trial took 27; 1.3 adds the two `eco-spares` checks, their bad cases
and three routed ECO sessions to the top's flow). The commits after
37bd4e3 change only this page, the runs table and the pictures' notes, which no build stage or check reads.
Revision 2 adds CI steps: the patched copies (`eco-src`), the revision's
lock, design and bench checks beside the flow, its ECO through routing and
equivalence (`eco-eq`), and the bad cases of its spare check, of the base
identity check and of its bench on release 1.3's RTL. `.ci/run` on a clean
clone of commit 0741caa with an empty build folder and an empty HOME, at
the default 8 + 6 threads: 53 steps passed, 0 failed, none open, in 30
minutes by its own count. The commits after 0741caa change only the run
records.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `opc_pkg.sv` holds the sizes |
| `models/` | behavioural models of the two macros, with fault injection |
| `tb/` | the self-checking top-level testbench |
| `eco/` | functional changes made after the base masks, as patches to copies of the RTL and testbench (`ahb_error/`: revision 2) |
| `model/` | the Python reference model and the coefficient generator |
| `constraints/` | SDC for each mode at each level |
| `flow/` | floorplan, power grid, scan, placement and check scripts; `flow/eco/` the ECO's stages |
| `tools/` | everything that names a tool, and the synthesis script |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | CI sequence, test inputs in `tests/cases/` |
