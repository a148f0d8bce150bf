=====================================================================
R9: flat timing, the top's stitching and the release run
=====================================================================

R8 left two of the project's own checks open and its top's whole run
unfinished: flat timing missed by 7.0 ps of setup at SS on the issue
inputs, the top's scan stitching was 3.57% of its routed signal wire
against 3%, and the top's DRC, mutants, clock, constraint, exception,
levels and goals checks had not reported. This run reads the paths and the
chains, fixes each at its cause, runs R8's missing checks, and ends in one
``make signoff`` of a clean clone. Figures name the build they come from:
R8 is the release build of commit 8a334c3; R9a, R9b and R9c are builds of the
work tree on the way (the top built again from its floorplan each time):
R9a has the clock trim, the fence and the new stitching (commit 5556ee1),
R9b adds the routed ECO's wider hold-buffer removal, and R9c the routed
clock swap (commit 6856993, whose layout inputs the release commit
keeps). The release build is named in its own section.

R8's unreported checks
======================

The top's checks that had not reported at R8 were run on R8's own build
with ``signoff run --only`` and a folder of their own, beside the work
below:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on R8's build
   * - mutants
     - pass, 2 of 2 items (survivors 10 and 97, the two listed in the
       testbench's notes)
   * - exceptions
     - pass, 3 of 3
   * - clocks
     - pass, 55 of 55 (the fabric clock's slew at TT among them, R7's miss)
   * - constrained
     - pass, 40 of 40 (a note: ``rst_n`` is timed by ``set_max_delay``
       alone, with no port budget, as the constraints intend)
   * - sdc
     - pass, 54 of 54
   * - drc
     - pass, 3 of 3 (100 minutes with six cores, beside the work below)
   * - levels
     - pass, 1 of 1
   * - goals
     - could not judge: it reads figures that other checks measure (the
       testbench's cycle counts, the die area), and a partial run of these
       checks alone measured none of them, so it reported an error for
       each of its 7 goals. It runs in the release run.

None found a fault in the design, so nothing in them needed a fix before
the release run.

Flat timing at SS
=================

The paths
---------

The twenty worst setup paths of R8's flat check in the functional mode at
SS all end in the scheduler's issue registers and start at issue inputs.
Each splits as below. Every path starts with the input budget of 375 ps
after the reference register's late clock arrival (523.6 ps), so the
columns give the data path from the pin to the register's D pin: the wire
delay, the logic cells (with their count), the repair's buffers (port
buffer, fanout and rebuffering), the hold buffers (cells named ``hold``),
and the capture register's clock arrival (midway between early and late)
against the common mean of 488.2 ps. Times in ps.

.. list-table::
   :header-rows: 1

   * - Input
     - Capture register
     - Slack
     - Pin to D
     - Wire
     - Logic (cells)
     - Buffers (count)
     - Hold buffers (count)
     - Clock against mean
   * - ``iss_valid``
     - ``u_sched.entry_q[47]``
     - -7.0
     - 331.1
     - 8.4
     - 161.7 (5)
     - 69.1 (2)
     - 91.9 (3)
     - -18.0
   * - ``iss_src2[3]``
     - ``u_sched.pending_q[33]``
     - -3.0
     - 316.2
     - 5.8
     - 248.9 (6)
     - 32.3 (1)
     - 29.2 (1)
     - -18.2
   * - ``iss_src1[0]``
     - ``u_sched.pending_q[20]``
     - -2.9
     - 326.1
     - 1.8
     - 268.4 (7)
     - 25.2 (1)
     - 30.7 (1)
     - -18.2
   * - ``iss_valid``
     - ``u_sched.entry_q[83]``
     - +0.1
     - 323.7
     - 9.8
     - 129.1 (4)
     - 83.4 (3)
     - 101.3 (3)
     - -18.2
   * - ``iss_mask[20]``
     - ``u_sched.mask_q[20]``
     - +0.2
     - 320.2
     - 4.6
     - 89.4 (2)
     - 27.6 (1)
     - 198.6 (6)
     - -22.2
   * - ``iss_src1[0]``
     - ``u_sched.pending_q[32]``
     - +2.4
     - 320.8
     - 1.8
     - 263.1 (7)
     - 25.2 (1)
     - 30.7 (1)
     - -18.2
   * - ``iss_kind[1]``
     - ``u_sched.pending_q[15]``
     - +2.8
     - 322.5
     - 5.8
     - 206.7 (6)
     - 69.8 (2)
     - 40.2 (1)
     - -17.9
   * - ``iss_src1[0]``
     - ``u_sched.merged_q[2]``
     - +3.2
     - 310.3
     - 3.5
     - 250.8 (7)
     - 25.2 (1)
     - 30.7 (1)
     - -18.3
   * - ``iss_src1[0]``
     - ``u_sched.pending_q[8]``
     - +3.8
     - 320.8
     - 1.8
     - 263.1 (8)
     - 25.2 (1)
     - 30.7 (1)
     - -22.4
   * - ``iss_src1[0]``
     - ``u_sched.merged_q[5]``
     - +3.9
     - 309.6
     - 3.5
     - 250.2 (7)
     - 25.2 (1)
     - 30.7 (1)
     - -18.3
   * - ``iss_mask[24]``
     - ``u_sched.mask_q[24]``
     - +4.0
     - 316.9
     - 4.2
     - 117.3 (2)
     - 26.5 (1)
     - 168.9 (5)
     - -22.1
   * - ``iss_src1[0]``
     - ``u_sched.merged_q[8]``
     - +4.1
     - 309.4
     - 3.4
     - 250.0 (7)
     - 25.2 (1)
     - 30.7 (1)
     - -18.3
   * - ``iss_src1[0]``
     - ``u_sched.merged_q[11]``
     - +4.4
     - 307.6
     - 3.3
     - 248.4 (6)
     - 25.2 (1)
     - 30.7 (1)
     - -18.2
   * - ``iss_kind[1]``
     - ``u_sched.pending_q[27]``
     - +6.0
     - 320.1
     - 5.7
     - 204.3 (6)
     - 69.8 (2)
     - 40.2 (1)
     - -18.4
   * - ``iss_valid``
     - ``u_sched.entry_q[40]``
     - +6.0
     - 306.2
     - 11.6
     - 125.2 (4)
     - 139.2 (4)
     - 30.2 (1)
     - -18.0
   * - ``iss_valid``
     - ``u_sched.dst_q[24]``
     - +8.0
     - 314.4
     - 9.5
     - 173.8 (5)
     - 100.7 (3)
     - 30.4 (1)
     - -18.9
   * - ``iss_valid``
     - ``u_sched.mask_q[95]``
     - +8.7
     - 303.4
     - 12.6
     - 151.0 (5)
     - 111.9 (3)
     - 27.9 (1)
     - -18.1
   * - ``iss_mask[17]``
     - ``u_sched.mask_q[17]``
     - +9.3
     - 310.7
     - 4.5
     - 87.4 (2)
     - 26.7 (1)
     - 192.1 (6)
     - -24.1
   * - ``iss_valid``
     - ``u_sched.entry_q[81]``
     - +13.0
     - 298.5
     - 9.2
     - 123.7 (4)
     - 86.5 (3)
     - 79.1 (3)
     - -18.2
   * - ``iss_valid``
     - ``u_sched.entry_q[12]``
     - +13.6
     - 298.3
     - 10.1
     - 117.7 (4)
     - 140.8 (4)
     - 29.7 (1)
     - -18.2

Three causes show:

- The capture registers arrive 18 to 24 ps ahead of the common mean. The
  tree stage trimmed only leaves more than 15 ps ahead of the slices' mean,
  with one buffer size, so the scheduler's leaves stayed ahead.
- Hold buffers stand on these late paths: 30 to 200 ps of them at SS. A
  session of the fast corner alone finds 37 ps of hold slack to spare on
  ``u_sched.entry_q[47]`` with its three hold buffers in (36.5 ps of delay
  at FF), so they are surplus. They come from the tree stage's hold
  repair, which times both corners in one session.
- The flow and sign-off count the port budgets from the register nearest
  the mean of the top's own registers (473.4 ps at SS in R8), while flat
  timing counts from the register nearest the mean over both levels
  (488.2 ps). The flow therefore saw these paths about 15 ps better than
  flat timing, found them above the routed ECO's aim of 10 ps, and left
  their hold buffers in.

The logic alone takes 90 to 270 ps of the 375 ps that the budget leaves
before the setup time and uncertainty, so it has room once the clock and
the hold buffers are right. The scheduler sits beside the issue pins (its
pending-table registers at x = 484 to 496 um, the issue pins at 432 to
535 um), and the wire from the pin is 2 to 12 ps. No RTL change was made.

The fixes
---------

- Clock trim (``flow/top/clock_trim.tcl``): every leaf of the top's
  registers is now brought to the slices' mean within 4 ps, with up to
  three buffers, each of the size from a list (BUFx2 in RVT and LVT, BUFx3,
  BUFx4, BUFx6f) that brings the leaf nearest. At the tree stage of R9a
  the 209 leaves went from 21 to 53 ps ahead of the slices (mean 40.3 ps
  ahead) to between 6.2 ps ahead and 5.8 ps behind (mean 0.5 ps behind),
  with 393 buffers.
- Routed clock swap (``flow/top/eco_clock.tcl``): after routing, on
  extracted wires, each leaf buffer and trim buffer may swap between LVT
  and RVT, which share a footprint, so that its leaf comes within 2 ps of
  the slices' mean as flat timing finds it. In R9a the top's own timing
  put the leaves 3.0 ps ahead on average (from 21.9 ps ahead to 29.8 ps
  behind), and flat timing put the top's registers 10.1 ps ahead of the
  slices' (475.8 against 485.9 ps): a slice's view counts its insertion
  from a clock pin with an ideal edge, and the top's leaves drive it with
  their real slew. The swap aims 7 ps after the views' figure.
- Routed hold-buffer removal (``flow/top/eco.tcl``): for each endpoint
  that the top's own timing finds under 40 ps of setup slack at SS (10 ps
  in R8), the hold buffers on its latest and its earliest path at FF go
  one at a time while the worst hold slack through the buffer's output,
  less the buffer's delay, keeps the 15 ps margin. R8 took out only
  buffers on the earliest path, of endpoints under 10 ps.
- Global-route repair order (``flow/top/global_route.tcl``): in R9a's
  first trial the design repair at global route cut about 2,000 wires,
  which the routes had made longer, into chains of the smallest buffers;
  the setup repair then took out 2,700 buffers and rebuffered, was 145 ps
  short when timed in full, and was taken back, which left -151 ps on the
  dispatch paths to slices 0 and 7. With a setup repair ahead of the design
  repair the stage ended at +23.8 ps (R8: +24.0 ps), the same on a rebuild.

Results
-------

The flat check (both levels' routed netlists and parasitics, every mode at
SS and FF, a session each) on the builds of this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - R8
     - R9a
     - R9b
     - R9c
   * - Flat setup at SS, worst mode
     - -7.0 ps (func), -7.6 ps (capture)
     - -6.5 ps (func; the other modes not run)
     - +1.1 ps (func, BIST, TAP), +1.4 ps (capture)
     - +6.0 ps in every mode but shift (+153.7 ps)
   * - Worst issue-input path at SS
     - -7.0 ps
     - -6.5 ps
     - +1.1 ps
     - +15.7 ps (``iss_src1[7]`` to ``u_sched.merged_q[2]``)
   * - Flat hold at FF, worst mode
     - +5.4 ps
     - not run
     - +8.5 ps
     - +7.4 ps (inside slice 0, a scan path)
   * - Top's / slices' / common mean clock arrival at SS
     - 473.4 / 489.6 / 488.2 ps
     - not run
     - 475.8 / 485.9 / 485.1 ps
     - 483.7 / 485.9 / 485.7 ps
   * - The same at FF
     - 288.8 / 292.4 / 292.1 ps
     - not run
     - 283.3 / 286.7 / 286.4 ps
     - 286.1 / 286.7 / 286.6 ps
   * - Port registers about the common mean, SS / FF (limit 41.7 ps)
     - 27.5 / 12.6 ps
     - not run
     - 28.5 / 19.9 ps
     - 22.8 / 19.7 ps
   * - Routed ECO: endpoints taken, hold buffers removed
     - aim 10 ps
     - 0 endpoints, none
     - 91 endpoints, 117 buffers
     - 498 endpoints, 1,109 buffers
   * - Cells named ``hold`` in the routed top
     - 15,261
     - 10,151 at the tree stage
     - not counted
     - 16,284

In R9c the issue inputs' capture registers lie within 3.3 ps of the common
mean (the ``mask_q`` registers 20 to 22 ps ahead, on a leaf that the swap
could not move far enough), and the worst issue-input path has 15.7 ps.
The worst flat path is now inside the scheduler, from
``u_sched.pending_q[10]`` through 16 cells to ``u_sched.xb_bank[17]``
(+6.0 ps), whose launching leaf arrives 42 ps after its capturing leaf;
the top's own timing finds the same path and slack. The writeback inputs
still carry up to eight hold buffers (239 ps at SS) and keep 42 ps of
setup at SS, so the ECO leaves them.

The other paths that the issue names, at SS on the routed top (R9c, the
top's own timing with extracted wires):

.. list-table::
   :header-rows: 1

   * - Paths
     - R8
     - R9c
   * - Broadcast stages to the slices
     - +98.8 ps
     - +85.5 ps
   * - Slices to the return stages
     - +87.1 ps
     - +87.8 ps
   * - Between the tree's stages
     - +87.1 ps or more
     - +80.5 ps
   * - Grant, scheduler to the slices
     - +40.9 ps
     - +53.5 ps

The long-axis test paths keep over 80 ps, and the grant path gained
12.6 ps.

The top's scan stitching
========================

R8's top ordered each chain in serpentine columns only. The slice's
stitcher went on to shorten its chains with 2-opt and or-opt moves between
fixed ends, and both levels now use one ordering code
(``flow/scan_order.py``); the slice's chain table came out byte for byte
as before. The top's chains keep their grouping: the flops are cut by x
into eight groups of equal count (526 or 527), each chain's ports stand on
the north edge at its group, and the west end's control block, which has
most of the flops west of x = 50 um, falls to chain 0, whose ports are at
x = 37.6 um. The fabric clock's 96 flops form one block in chain 0, now put
where it adds least wire, between two lockup latches as before.

Each chain's stitching as the check measures it on the routed top (the
scan-only nets whole, shared nets by their scan branch), R8 against R9a:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - R8, um
     - R9a, um
   * - 0
     - 526
     - 1,862
     - 1,117
   * - 1
     - 527
     - 1,818
     - 779
   * - 2
     - 526
     - 2,084
     - 1,374
   * - 3
     - 527
     - 1,850
     - 1,009
   * - 4
     - 526
     - 1,631
     - 810
   * - 5
     - 526
     - 1,602
     - 1,030
   * - 6
     - 527
     - 1,705
     - 925
   * - 7
     - 526
     - 1,892
     - 767
   * - The 32 slice chains, from the top's ports to the slices' ports
     -
     - 9,302
     - 9,282
   * - All
     -
     - 23,746 of 664,308 (3.57%)
     - 17,093 of 652,379 (2.62%)

The slices' chains pass the top from a port on the north edge to the
slice's scan pins on its west side, 75 to 270 um each. They are now the
larger part of the stitching; moving the lower chains' ports to the south
edge would shorten them, and was not needed.

The hresetn chain
=================

R8's ``hresetn`` ran from its pin on the west edge (x = 0.1, y = 79.1 um)
through 27 buffers, all between x = 38 and 50 um and y = 119 and 126 um,
back to its loads in the control block (x = 8 to 17 um, y = 86 to 96 um).
The control block is fenced, and the legalizer keeps out of a fence every
cell that is not in its group; a buffer that a repair adds joins no group.
The port buffer that placement put at the pin was therefore pushed to the
nearest free rows outside the fence, in the north strip just east of it.
The wire from the pin to it and back was then too long for the slew
limit, so each later repair (placement, tree, global route, the routed ECO)
added load-slew buffers beside it (the names' numbers show the stages),
each fixing the slew of the last. Hold did not need them.

The placement, tree and global-route stages now put into the fence's group
the port buffers of every pin on the west edge, and every run of free
buffers whose other ends all lie in the group or on west-edge pins
(``flow/top/fence.tcl``), before each legalization. At placement in R9a
``hresetn`` has its port buffer beside its pin and no other buffer; in the
routed top of R9c it has that port buffer, one hold buffer in front of it
at the pin and a run of three hold buffers in front of one gate in the
control block (the fabric input's hold budget is 0 ps), and no load-slew
buffer.

The release run
===============

The release run is one ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record``
of a clean clone of commit 2c43d59 with an empty build folder, started at
06:17 and ended at 08:53 with nothing else beside it but a partial run of
R8's DRC in its first 20 minutes. Its layouts of both levels are byte for
byte those of R9c (the DEFs' checksums agree), so the flat and path
figures above hold for it. The clone had no lock folder beside it, so
sign-off's lock check had nothing to compare there (N/A); ``signoff lock``
in the project's own checkout passes.

- Slice: SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt,
  levels, faults and record not applicable): setup +15.0 ps at SS, hold
  +8.5 ps at FF, clock slew 24.6 ps, drop 0.188% (VDD) and 0.170% (VSS) at
  61.7 mW, utilization 62.09%, die 12,657.7 um2. The slice's layout is that
  of R6 and R8.
- Top: SIGNOFF PASS, 28 checks passed (lock, frozen, antenna, rebuilt,
  faults and record not applicable): setup +18.9 ps at SS, hold +7.5 ps at
  FF, slack 120 of 120 items, clock slew 46.0 ps (clocks 55 of 55), port
  skew 21.4 ps, electrical 31 of 31, crossings 20 of 20, DRC 3 of 3, LVS,
  mutants (survivors 10 and 97), coverage, the testbench and 22 gate-level
  runs, drop 1.11% (VDD, 7.77 mV) and 1.20% (VSS, 8.38 mV) at 516 mW, 0
  router violations, 58 tracks of global-route overflow (R8: 218), 11,324
  cells of its own after synthesis and 193,378 over all levels.
- Own checks: 14 passed, 0 open, 0 failed: scan flush of both levels,
  four-state reset on RTL and both netlists, flat timing (+6.0 ps setup at
  SS, +7.4 ps hold at FF, port registers within 22.8 ps at SS and 19.7 ps
  at FF), the clock reference (the top Liberty's tree path with the
  drivers, 485.98 ps at SS and 286.82 ps at FF, within 0.28 ps of the flat
  common mean), SLVT share (0% at both levels), chains (slice 2.91%, top
  2.62%), the slice's utilization, and shift power of both levels.

``runs/signoff.csv`` holds both levels' figures from this run, and
``runs/excerpts/`` its excerpts (generated from each level's report.json)
and the own checks' lines. ``make handoff`` on this build gathered 31 files
with a manifest naming commit 2c43d59 and a clean tree
(``runs/excerpts/handoff_MANIFEST.tsv``). Release 1.0 is commit 2c43d59.

Open and noticed
================

- The writeback inputs keep up to eight hold buffers a bit (239 ps at SS)
  with 42 ps of setup left, above the ECO's aim. The cause is the tree
  stage's hold repair, which times both corners in one session and pads
  the inputs for the slow tree; a hold repair in a session of the fast
  corner alone would remove them at the source.
- The routed swap moves a leaf by a few ps only: the ``u_sched.mask_q``
  leaf stays 20 to 22 ps ahead of the common mean, and the worst flat path
  (+6.0 ps, inside the scheduler) runs between two leaves 42 ps apart. The
  swap aims at each leaf's mean, not at the skew of critical pairs.
- The offset of 7 ps in the routed swap stands for the slew with which the
  top drives the slices' clock pins, which the slices' views leave out; a
  view written with that slew at its clock pin would replace the constant.
- The west end's fence reaches the full height of the core, and its lower
  half holds no logic.
- The slices' 32 chains take 9,282 um of the top's stitching from ports on
  the north edge; ports on the south edge for the lower chains would
  shorten them.
