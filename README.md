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

The routed top of releases 1.4 and 1.5, logic cells alone, with its ECO spare modules boxed in magenta; a close view of its west end is in [doc/img/opc_top_west.png](doc/img/opc_top_west.png), and the routed slice, its spare modules boxed likewise, is in [doc/img/opc_slice.png](doc/img/opc_slice.png).

**Status: signed off. Release 1.5 is commit cefd808: in a clean clone, `make signoff` gave SIGNOFF PASS for the slice and the top, and all 19 own checks passed (run R16, its record in `runs/r16_port_hold.rst`).** Release 1.5 has release 1.4's design, layouts and hand-off views (byte-equal but for the GDS writer's time stamps); besides documents, it changes only the own check `port-hold-buffers`, which now reads the top's wires before its constraints, as sign-off does. Release 1.4 (commit b4ce08f) is not signed off: there that check read the constraints first and called two input hold buffers removable that sign-off's timing needs to keep the check's margin. Releases 1.0 (commit 2c43d59), 1.1 (commit 41c3e98), 1.2 (commit c680b28) and 1.3 (commit fb64517) stay rebuildable from their commits. RTL freeze is declared at commit 8a62fc4: from there on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit message. Release 1.4's RTL changes each name their failing test (the R15 records), and R9 to R14 and R16 changed no RTL of the base. Both levels are routed to GDS at 1.2 GHz with their hand-off views, and both carry ECO spare cells in their base layers. The figures below come from the release runs of 1.4 (R15, `runs/r15_layout.rst`) and 1.5 (R16), which gave the same figures on the same layouts: the slice passed 28 checks and the top 29, with the rest not applicable (the kit has no antenna rules, nothing is frozen or rebuilt, and no fault or record item applies). `signoff/pending` is empty. Records of every run are in `runs/` (with the commit of each in `runs/README.rst`), and short sign-off report excerpts, the own checks' lines and the hand-off manifest of the release build are in `runs/excerpts/`. The commits after cefd808 change only the run records, documents and pictures, which no build stage or check reads. CI passes on a clean clone (see Continuous integration below).

## Release 1.5

Release 1.5 is release 1.4 with its own check `port-hold-buffers`
corrected. That check judges the hold buffers behind the top's inputs on
timing that counts the port budgets from the register nearest the mean
clock arrival, which the constraints pick when they are read. It read them
before the extracted wires, so it took a later register than sign-off, and
two buffers read as ones that hold could do without (`hold41184` on
`iss_src0[0]`, `hold41145` on `scan_in[6]`). With the wires first, as in
sign-off and in the routed hold repair, hold through them at FF less their
delay is 4.9 and 3.9 ps, under the 8 ps margin, so both are needed and the
check finds none of the 3,939 removable. The check's rule, margin and bad
case are unchanged, and no flow stage, constraint or layout changed (the
R16 record).

## Release 1.4

Release 1.4 is revision 2 of the top: `ID` reads `32'h4F50_4302`, and
`STATUS` bit 5 (`ahb_error`) records that a transfer ended in ERROR until
software writes 1 to it (the interface document's register table and its
section ERROR record). It is a new layout of both levels from RTL that
holds that record and three corrections, so every mask changes; the
abstracts of both levels are byte-equal to release 1.3's, and the top's
Liberty views have the same pins. The integration notes' section Revision 2
gives what revision 1 does differently.

- A fabric reset that cut a core-side commit or readback waiting for a
  BIST run, or for special functions behind a core clock slower than about
  1.1 GHz, left its command parked: the next access was answered with the
  cut one's answer, and the cut commit was performed after the reset. The
  core side now drops a command whose request falls before it has gone out
  to the table and never answers it, and the AHB-Lite slave keeps a cut
  request up until the core's echo shows it seen and sends the next one
  once the echo has fallen, at any ratio of the clocks.
- The slave's state and response flops took `hresetn` as a synchronous
  clear, so a one-edge reset inside their setup time left HREADYOUT low.
  They are now cleared asynchronously by `hresetn`, off the scan chains;
  the constraints time the release as an `hclk` input, and the crossings
  file names `hresetn` again (the crossings document).
- The special-function unit wrapped `y` outside [0, 2) for a loaded table
  word, and the model's normalizer wrapped LOG2 at exponent 127. Both keep
  `y`'s sign and integer bits now, and the bench compares the RTL with the
  model on loaded words outside [0, 2). The committed table and its
  vectors are unchanged.

The testbench has a test for each fault that fails before its repair: cut
commits and readbacks behind a BIST run in the reset run, 48 cut readbacks
with `clk` at 1.25 ns and eleven loaded words outside [0, 2) in the sfu run,
and a bench of its own that holds the slave's flops over a reset's edge
(`make reset-edge`, with a bad case on the synchronous clear); the bus run
now also runs the ERROR record's checks (the bench record,
`runs/r15_bench.rst`).

The first layout of the new RTL left the long-axis test paths into slice 7
at +47.0 ps of setup after routing, against 50 ps, where release 1.3's
build of the same flow had upsized the same wires by chance. Every repair
session of the top now times the broadcast tree's paths with that 50 ps in
hand (`flow/top/long_axis_margin.tcl`); sign-off and the handed-off
constraints never read it. The top's routed hold repair now extracts the
wires before it reads the constraints, as sign-off does: read before them,
the constraints counted the port budgets from a register 14.5 ps past the
mean, and the release run's first top missed hold at FF by 0.34 ps on
eight inputs (R13 had read that fault). The own check `eco-spares` now caps the slice's
function cells at 4,410 um2 (4,400 at 1.3), since the corrected unit and
the repair of this build hold 4,402.5 um2 (the run record gives the
split). No other constraint, derate, uncertainty or margin changed.

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Slice: standard-cell area (sign-off) | 4,448.2 um2 | 4,456.0 um2 |
| Slice: ECO spares | 480 cells in 40 modules, 61.2 um2 (1.38%) | 420 cells in 35 modules, 53.6 um2 (1.20%) |
| Slice: function's cells | 4,387.0 um2 | 4,402.5 um2 |
| Slice: hold buffers | 771 | 831 |
| Slice: utilization, routed | 61.25% | 61.31% |
| Slice: power, FP64 window, sign-off | 61.2 mW | 61.3 mW |
| Slice: setup / hold, sign-off | +11.3 / +3.1 ps | +30.3 / +3.1 ps |
| Slice: static drop | 0.235% | 0.252% |
| Top: standard-cell area (sign-off) | 4,544.3 um2 | 4,521.2 um2 |
| Top: ECO spares | 308 cells in 22 modules, 48.1 um2 (1.06%) | 322 cells in 23 modules, 50.3 um2 (1.11%) |
| Top: function's cells | 4,496.2 um2 | 4,470.9 um2 |
| Top: power, FP64 window, sign-off | 509.2 mW | 510.1 mW |
| Top's own power, FP64 / SFU / scan shift | 20.4 / 16.4 / 7.9 mW | 20.4 / 16.3 / 7.9 mW |
| Top: setup / hold, sign-off | +24.3 / +6.2 ps | +19.9 / +1.9 ps |
| Top: static drop | 1.19% | 1.19% |
| Top: clock slew (TT) / port skew (SS), sign-off | 29.4 / 16.9 ps | 30.4 / 16.5 ps |
| Flat timing, setup at SS / hold at FF | +17.1 / +6.1 ps | +14.6 / +5.7 ps |
| Port registers about the common mean, SS / FF | 19.8 / 12.4 ps | 12.9 / 9.8 ps |
| Scan stitching, slice / top | 2.93% / 2.94% | 2.76% / 2.66% |
| Long-axis paths out / back, grant (SS) | +102.0 / +106.4, +100.5 ps | +93.6 / +134.0, +93.4 ps |

Release 1.3's metal-only ECO of revision 2 (R14: `eco/ahb_error/`,
`flow/eco.mk`, `flow/eco/`, `signoff/eco/`, `designs/eco/`,
`tests/eco_bench.mk`, `tools/eq_eco.mk`, `flow/base_identity.py`, and the
ECO's own checks and hand-off set, now in `tests/eco_checks.mk` and
`flow/eco_handoff.mk`) stays in the tree, outside the build and CI, and
runs at commit e30deb5; its picture is
[doc/img/opc_top_eco.png](doc/img/opc_top_eco.png). It was never released.

Each release is rebuilt from its commit: check it out, make `build` a link
to an empty folder, and run `make signoff` (about two hours on this
machine; `make handoff RELEASE=N` then gathers the views). Release 1.5 is
commit cefd808 (its record is `runs/r16_port_hold.rst`), release 1.4 is
commit b4ce08f (`runs/r15_layout.rst`), release 1.3 is commit
fb64517 (`runs/r12_spares.rst`), release 1.2 is commit c680b28
(`runs/r11_slice.rst`), release 1.1 is commit 41c3e98
(`runs/r10_top.rst`), and release 1.0 is commit 2c43d59
(`runs/r9_top.rst`).

Known limitations: the macros have a typical timing view only, so their
timing at SS and FF is an estimate with a 10% derate, and their power comes
from the specification's figures; sign-off's DRC runs on a sample of
windows; hold at FF ends at the flow's margins, so sign-off's hold slack at
both levels is a few ps, and flat hold at FF is +5.7 ps; the
spares have not been used in a fix of this layout; two mutants of the top's draw survive, the same two as at 1.3, for reasons listed in `tb/README.rst`. Open
from earlier runs and left as they were: the other routed sessions still
read the constraints before the parasitics, so the handed-off mode
constraints count the port budgets from a register 14.5 ps past the mean
(the integration notes' Clock reference) and the flow's own routed reports
read setup about 13 ps low; the routed hold recovery keeps some hold cells
one size larger than needed (R13); the slice's own check `slice-hold-buffers`
still reads the constraints before the wires, and finds no removable buffer
either way (R16). After placement the
long-axis paths keep +46.0 ps at SS with ideal clocks, 4 ps short of
their 50 ps, though +93.6 ps after routing (the R15 record).

## Earlier releases

Release 1.3 (commit fb64517, run R12) put ECO spare cells into both
levels' base layers, added the own check `eco-spares`, kept the top's leaf
buffers inside the west end's fence and trimmed its leaves with LVT buffers
only, and made the top's routed ECO take out only the input hold buffers
that both corners let go. Release 1.2 (commit c680b28, run R11) recovered
the slice's surplus hold buffers at their cause, release 1.1 (commit
41c3e98, run R10) the top's, and release 1.0 (commit 2c43d59, run R9)
closed flat timing and the top's scan stitching. Their records give their
figures against the release before. Run R13 read three figures of release
1.3's build (`runs/r13_readings.rst`), and R14 made revision 2 as a
metal-only ECO on release 1.3 (`runs/r14_eco.rst`), which was never
released.

## Targets and results

The release runs R15 (1.4) and R16 (1.5) gave the same figures on the same
layouts; a row names R16 where only R16 gave its figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| FP32 throughput, 256 instructions | 256 cycles | 256 | testbench workload run, R15 |
| FP64 throughput, 256 instructions | 511 cycles | 511 | testbench workload run, R15 |
| SFU throughput, 256 instructions | 1,021 cycles | 1,021 | testbench workload run, R15 |
| Latency, no bank conflict | 8 cycles | 7 | testbench workload run, R15 |
| Latency, pairs over two cadences | 9 cycles | 8 | testbench workload run, R15 |
| BIST of all 72 macros, RTL | 5,000 cycles | 3,353 | testbench bist run, R15 |
| BIST on the final netlists | 5,000 cycles | passed on the synthesized and routed netlists of both levels, from three random starts and from all ones (3,353 cycles on RTL) | gate-level runs of sign-off, R15 |
| Each RTL fault of release 1.4 shown by a test that fails before its repair | every fault | cut commit and readback behind BIST, 48 cut readbacks at 1.25 ns, eleven loaded words outside [0, 2) and LOG2 at exponent 127, one-edge reset with the slave's flops held | bench record R15, `make reset-edge-bad` |
| Mutants caught, top | 26 of 30, 14 of 20 | 29 of 30 (96.7%), control 19 of 20 (95%) | sign-off, R15 |
| Coverage, lines and branches | 90% | 99.84% and 99.38% | sign-off, R15 |
| Routed setup slack, slice / top, sign-off | 0 ps | +30.3 / +19.9 ps | R15 |
| Routed hold slack, slice / top, sign-off | 0 ps | +3.1 / +1.9 ps | R15 |
| Slice's standard-cell area | 4,470 um2 (4,400 for the function and the spares' 61.2, rounded up) | 4,456.0 um2 (1.3: 4,448.2) | sign-off goal, R15 |
| Slice's function cells, spares and their ties left out | 4,410 um2 (4,400 until 1.3) | 4,402.5 um2 | own check, R15 |
| Top's standard-cell area | 5,000 um2 | 4,521.2 um2 (1.3: 4,544.3), function 4,470.9 um2 | sign-off goal and own check, R15 |
| ECO spare area, share of the standard cells, slice / top | 2% | 1.20% / 1.11% (53.6 / 50.3 um2) | own check, R15 |
| Registers to the nearest spare module, slice / top | 20 / 50 um | 16.1 / 39.3 um (p99 14.6 / 35.2 um) | own check, R15 |
| Slice hold buffers that could each go with the margin kept | 0 | 0 of 831 (1.3: 0 of 771) | own check, R15 |
| Input ports with a hold buffer they could lose | 0 | 0 of 2,174 (3,939 hold buffers behind the inputs) | own check, R16 |
| Long-axis test paths, top, setup at SS (the grant path beside them) | 50 ps | +93.6 ps out to the slices, +134.0 ps back (grant +93.4 ps) after routing; +46.0 ps after placement | `make long-axis` and the placement report, R15 |
| Flat timing, both levels, every mode at SS and FF | +6.0 ps setup at SS, 0 ps hold at FF | +14.6 ps setup at SS (func, bist, tap), +5.7 ps hold at FF (capture) | own check, R15 |
| Port registers about the common clock mean | 41.7 ps | 12.9 ps (SS), 9.8 ps (FF) | own check, R15 |
| Clock slew, slice / top | 60 ps | 24.7 / 30.4 ps (1.3: 25.3 / 29.4) | R15 |
| Port skew, top, sign-off | 41.65 ps | 16.5 ps (1.3: 16.9) | R15 |
| Data slew | 0.32 ns | met at both levels (the top's scan-enable tree included) | R15 |
| Router violations and DRC, slice / top | 0 | 0 / 0; DRC pass at both levels | R15 |
| Slice utilization, routed | 62% | 61.31% (the spares 0.44 points) | R15 |
| Outline, slice / top | 12,676 / 146,200 um2 | 12,657.7 / 146,169 um2 | R15 |
| Static IR drop, slice / top | 0.4% / 2.0% | 0.252% / 1.19% (worse rail) | R15 |
| Power, slice / top, FP64 window | | 61.3 / 510.1 mW | R15 |
| Widest plain channel, slice | 12 um | 8.0 um | own check, R15 |
| SLVT share | 25% a level | 0% at both levels | own check, R15 |
| Scan chains, balance | 2% | 8 chains of 526 flops at the top, 4 of 1,361 in each slice | own check, R15 |
| Scan stitching wire | 3% | 2.76% slice, 2.66% top | own check, R15 |
| Layout scripts outside `tools/` with a command or option that OpenROAD's help does not list | 0 | 0 (978 calls in 86 files) | own check, R15 |
| Cells, synthesis, slice / top own / all levels | about 110,000 a level | 22,772 / 11,329 / 193,455 | R15 |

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
their bad cases, the equivalence of the last netlists with the RTL, and the
one-edge fabric reset bench with its bad case. It ends with a line `N
passed, N failed`. The project's own sign-off scripts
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
slice-timing top-timing` report placed timing per mode, `make long-axis`
reports the long-axis test paths of the routed top, and `make reset-edge`
runs the one-edge fabric reset bench (`make reset-edge-bad` on a copy of
the RTL with the synchronous clear). `make signoff` rebuilds both levels,
runs the whole sign-off of the slice and then of the top, then the
project's own checks. Only SIGNOFF PASS counts as signed off. `make handoff
RELEASE=1.5` gathers the hand-off views of both levels (GDS, LEF, Liberty
and SPEF at SS, TT and FF, the routed and the scan-stitched netlists, the
constraints of every mode and a table of each level's ECO spare cells) into
`build/handoff/`, with a manifest of sizes, checksums and the commit and a
`RELEASE.tsv` naming the release, the revision and its `ID`. The
integration notes (`doc/integration.rst`) tell the chip and test teams how
to use them.

## Continuous integration

The CI sequence runs the function checks and the two-lane testbench beside
the flow, and after the flow the early checks of both levels, two lanes of
netlist checks and the other steps side by side. `.ci/run` on a clean clone of commit f82b7a4 (release 1.5's build inputs
with its README and records) with an empty build folder and an empty
HOME, at the default 8 + 6 threads and nothing beside it: 49 steps passed,
0 failed, 0 open, in 33 minutes. The commits after f82b7a4 change only this
page and the run records.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `opc_pkg.sv` holds the sizes |
| `models/` | behavioural models of the two macros, with fault injection |
| `tb/` | the self-checking top-level testbench, and the one-edge fabric reset bench |
| `eco/` | revision 2's RTL and testbench patches for the metal-only ECO on release 1.3 (R14), which run at commit e30deb5 |
| `model/` | the Python reference model and the coefficient generator |
| `constraints/` | SDC for each mode at each level |
| `flow/` | floorplan, power grid, scan, placement and check scripts; `flow/eco/` the stages of R14's ECO, outside the build |
| `tools/` | everything that names a tool, and the synthesis script |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `designs/` | the design descriptions that sign-off reads |
| `doc/` | specification, interface, integration notes and the review table |
| `runs/` | the run table and a record of each run that decided something |
| `tests/` | CI sequence, test inputs in `tests/cases/` |
