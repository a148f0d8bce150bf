====================================================================
R11: the slice's hold buffers at their cause, and release 1.2
====================================================================

Release 1.1 (commit 41c3e98) left the slice as release 1.0 had built it,
with 4,551.0 um2 of standard cells, of which 2,813 hold buffers took
241.0 um2. The eight slices hold nearly nine tenths of the block's
standard-cell area, so their surplus counts eight times. This run accounts
for the slice's buffers by cause, compares the slice's hold with flat
timing, fixes the surplus in the stages that made it, takes the top again
on the new slice views, and reads the top's global-route overflow.
Figures name their build: 1.1 is the release build of 41c3e98; F1 to F10
are builds of the work tree, each rebuilt from the slice's clock tree
stage on 1.1's placement (which the work tree reproduces byte for byte);
the release build of 1.2 is named in its own section.

The slice's cells by class
==========================

``flow/buffer_accounting.py`` now reads either level (``--level slice``).
On 1.1's routed slice it gives:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - um2
     - Stage that put them in
   * - synthesized logic
     - 22,246
     - 3,870.9
     - synthesis
   * - hold buffers
     - 2,813
     - 241.0
     - tree 2,018, global route 795
   * - rebuffering
     - 2,334
     - 197.4
     - placement 1,652, tree 378, global route 304
   * - output port buffers
     - 1,016
     - 103.7
     - placement
   * - clock tree
     - 319
     - 58.7
     - tree
   * - slew repair
     - 517
     - 44.8
     - placement 516, global route 1
   * - input port buffers
     - 473
     - 34.5
     - placement
   * - all
     - 29,718
     - 4,551.0
     -

The total equals sign-off's ``cell_area_um2`` of that build (4,550.96
um2). Of the classes, only the hold buffers hold more than their purpose
needs. They are BUFx2 (1,568) and BUFx4 (1,221) with 24 others; the kit's
delay cells, which the top has used for hold since 1.1, were barred in the
slice by the platform's dont-use list.

Hold by group of endpoints
==========================

Each hold buffer was timed in every sign-off mode at SS and FF, one
session each, with the slice's own SPEF (the sessions of the new own check
``slice-hold-buffers``, below). The worst hold path through a buffer gives
its group. The requirement is the buffer delay that the endpoint needs for
zero slack, a median over the group's endpoints with the maximum in
parentheses, in ps; the slice's margin of 6 ps comes on top of it. One
buffer's delay is the median over the group of the smaller of its rise and
fall, at the load and slew it sees, with the 5% early derate.

.. list-table:: Release 1.1
   :header-rows: 1

   * - Group
     - Buffers (um2)
     - Requirement FF / SS
     - Buffers give FF / SS
     - One buffer FF / SS
     - Tree / global route
     - Could go
   * - registers to registers
     - 1,389 (112.3)
     - -3.1 (44.9) / -55.1 (27.0)
     - 46.8 / 98.0
     - 17.1 / 37.3
     - 901 / 488
     - 1,370
   * - registers to macros
     - 285 (25.0)
     - 1.7 (40.0) / -59.6 (27.2)
     - 56.5 / 116.3
     - 15.5 / 30.0
     - 224 / 61
     - 285
   * - writeback inputs (``wb_*``)
     - 734 (67.2)
     - 22.5 (28.4) / 28.4 (36.0)
     - 41.3 / 90.8
     - 15.5 / 29.9
     - 576 / 158
     - 350
   * - table and boot-load inputs (``tbl_*``)
     - 191 (17.8)
     - 19.2 (22.8) / 22.8 (31.1)
     - 42.0 / 92.1
     - 15.5 / 30.1
     - 148 / 43
     - 129
   * - issue and control inputs
     - 165 (14.4)
     - 9.1 (23.7) / 1.0 (27.2)
     - 24.3 / 50.9
     - 15.4 / 29.9
     - 134 / 31
     - 59
   * - scan
     - 9 (0.8)
     - 23.3 (25.7) / 24.1 (32.0)
     - 34.6 / 75.0
     - 15.4 / 29.8
     - 7 / 2
     - 1
   * - BIST inputs
     - 40 (3.6)
     - 20.6 (24.4) / 12.4 (30.8)
     - 33.4 / 72.8
     - 15.5 / 30.0
     - 28 / 12
     - 24
   * - all
     - 2,813 (241.0)
     -
     -
     -
     - 2,018 / 795
     - 2,218

The inputs need 20 to 28 ps at FF, and every one of the 271 writeback
inputs has a buffer. The internal paths need about nothing at FF (a median
of -3.1 ps to the registers and +1.7 ps to the macros) and carried 47 to
57 ps of buffers, two or three an endpoint. For every spare buffer the
binding session is at FF.

Hold passes
===========

The slice's hold repairs of 1.1, from its logs, with the buffers of each
pass traced into the routed slice by their instance numbers:

.. list-table:: Release 1.1
   :header-rows: 1

   * - Stage, pass (test pins)
     - Endpoints under the margin
     - Worst slack before / after
     - Buffers inserted
     - Still in the routed slice
     - Could go
   * - tree, inside the first setup repair
     - 59
     - -30.7 / -30.7
     - 116
     - 34
     - 26
   * - tree, capture
     - 480
     - -30.7 / +6.3
     - 908
     - 908
     - 343
   * - tree, shift
     - 415
     - -33.0 / +6.3
     - 1,004
     - 871
     - 871
   * - tree, functional
     - 6
     - -9.5 / +6.3
     - 142
     - 137
     - 136
   * - tree, inside the last setup repair, and the last hold pass
     - 2, 4
     - -0.9 / +6.3, +5.5 / +6.3
     - 2, 67
     - 68
     - 68
   * - global route, inside the first setup repair
     - 14
     - +4.4 / +4.4
     - 12
     - 12
     - 4
   * - global route, capture
     - 7
     - +4.4 / +8.0
     - 312
     - 783 in the four passes
     - 770 in the four passes
   * - global route, shift
     - 68
     - -18.3 / +8.0
     - 393
     -
     -
   * - global route, functional
     - 0
     - +8.0 / +8.0
     - 64
     -
     -
   * - global route, after setup and slew repair
     - 0, 0
     - +8.0 / +8.0
     - 13, 1
     -
     -

R10's line ("at its global route, 7 endpoints under the margin took 312
buffers") is right for global route's capture pass only. The stage put in
795 buffers in six repairs, and 774 of them could go. Three of its passes
found no endpoint under the margin and still put in 78 buffers, because
the router's hold repair pads endpoints that meet the margin narrowly
(406, 327 and 317 of them) when none misses it. The tree stage's shift
pass is the largest single cause: 871 of its 1,004 buffers stayed, and
every one could go. They pad the paths from the writeback, table and
read-address pin registers into the macros' write-data and address pins,
which the tree stage read up to 33 ps short on its estimated wires, and
which the routed slice reads with a median of 48 ps of slack through the
buffers. The hold repairs that run inside a setup repair are the router's
own (the scripts call none there).

Flat timing against the slice alone
===================================

Run records R6 and R10 said that flat timing reads hold inside a slice 4
to 6 ps worse than the slice's own sign-off, and the slice's 6 ps hold
margin was kept for that. No run of this project had measured it. The ten
worst hold paths inside ``u_slice_0`` at FF in each mode of 1.1 were timed
flat (as the ``flat-timing`` check does: both netlists, the router's SPEF
for the top and each slice copy, the top's mode constraints, propagated
clocks) and in the slice alone (as sign-off sets it up: its own
extraction, the slice's mode constraints with BUFx4_ASAP7_75t_R driving
``clk``). The ten are the same scan shift paths (a register's QN to the
next register's SI) in every mode, and the worst is +8.53 ps in both
views. Over all 2,610 paths inside the slice with less than 60 ps of slack
in func, flat minus alone is +0.38 ps on average, from -0.66 to +2.12 ps.
Term by term on the worst three:

.. list-table:: Func, FF, flat / alone, ps
   :header-rows: 1

   * - Term
     - Path 1
     - Path 2
     - Path 3
   * - Slack
     - 8.53 / 8.53
     - 9.05 / 8.94
     - 9.14 / 8.70
   * - Slew at the slice's clk pin, launch / capture
     - 11.8, 12.8 / 11.4, 12.4
     - same
     - same
   * - Latency inside the slice, launch
     - 114.55 / 113.88
     - 114.39 / 113.49
     - 113.03 / 112.24
   * - Latency inside the slice, capture
     - 134.42 / 133.67
     - 134.97 / 134.07
     - 131.11 / 130.21
   * - Pessimism removal
     - 35.55 / 15.07
     - 36.04 / 15.57
     - 32.48 / 11.98
   * - Skew after pessimism removal
     - 5.73 / 5.69
     - 5.94 / 5.97
     - 7.00 / 6.94
   * - Data path, clock pin to SI
     - 29.43 / 29.27
     - 29.43 / 29.23
     - 30.22 / 29.63
   * - Library hold time
     - 7.17 / 7.05
     - 6.44 / 6.32
     - 6.08 / 5.99

Path 1 is ``u_dispatch.opd_a[26]`` to
``coll[1].u_collector.operand[317]/SI``, path 2 ``u_dispatch.opd_a[208]``
to ``u_dispatch.opd_a[201]/SI``, path 3 ``u_dispatch.opd_a[236]`` to
``u_dispatch.opd_a[239]/SI``.

The top's tree adds 21.4 ps between early launch and late capture at the
slice's pin, and pessimism removal credits it in full: flat's credit is
20.5 ps larger, and skew after it agrees within 0.06 ps. The top's leaf
(BUFx4_ASAP7_75t_L) gives the slice's pin 0.4 ps more slew than the
BUFx4_ASAP7_75t_R that sign-off assumes; the first buffer of the slice's
tree restores it, and the slice alone driven like the top's leaf kept
every one of 2,615 paths to 0.001 ps. Both views read the same derates.
What remains is the parasitics: with sign-off's extraction read into the
flat slice copies, flat and alone agree within 0.07 ps on every path, and
with the router's SPEF in both, within 0.06 ps. The router's SPEF against
sign-off's extraction moves single paths by -0.62 to +2.14 ps, mostly
better.

So the slice's stand-alone view leaves nothing of its context out, and no
constraint changes. The 6 ps margin stays (no margin falls), but its
reason is now the measured one: flat timing reads the router's
parasitics, which read a slice's hold path up to 0.7 ps worse than
sign-off does. The slice's configuration says so. The SS corner, setup,
the flat check's mode with ideal slice latencies (used before the top is
routed) and macro endpoints apart were not compared.

Causes
======

- **Repair past the margin.** As at the top before 1.1, the router's hold
  repair keeps slack in hand at endpoints that already meet the margin,
  and pads narrowly met endpoints when none misses.
- **Buffers for delay cells.** BUFx2 and BUFx4 give about half the delay
  per area of the kit's HB delay cells (R10's Liberty comparison).
- **Passes that overlap.** The tree stage repairs hold in three settings
  of the test pins in turn (capture, shift, functional) and again after a
  setup repair; a buffer put in for one setting can end past the margin
  once a later pass has padded a shared stretch.
- **Estimated wires.** The tree and global-route stages judge hold on
  estimated wires, and the routed wires differ by several ps either way.
  ``hold6258`` into a register file's write data is one (F3): 7 to 9 ps
  short without it on the placed estimate (4.5 fF on the inverter ahead
  of it), and 16 ps to spare once routed (12.3 fF, a 70 ps edge into the
  buffer). No
  removal at the end of those stages can see this, since they have no
  routes.

Fixes
=====

Each goes into the stage that makes the buffers. No constraint, derate,
uncertainty or margin changed.

- Tree and global-route stages: hold repair to the margin only
  (``repair_timing_to_margin``), with HB1xp67 to HB4xp67 (RVT) freed from
  the dont-use list for hold repair alone, as at the top.
- Tree stage: after its last hold pass, the hold recovery that the top's
  tree stage has used since 1.1 (now ``flow/hold_recovery.tcl``, shared)
  takes out buffers left past the margin, then hold is repaired once more
  in each setting.
- A new routed hold stage between detailed routing and fill
  (``route_recover.tcl``, ``route_repair.tcl``, ``route_spare_slow.tcl``):
  buffers that the extracted routes do not need go; the fast corner alone
  repairs the ends under the margin on routed, extracted wires; and any
  buffer that the repair left spare goes again, with the rows filled.
  Removals are judged at the fast corner alone, in sessions that read the
  wires as the views do, among the buffers that a slow-corner session
  lists as spare there too. Each removal is followed by routing of the
  touched nets and a new extraction, up to three rounds.
- The recovery does not count a setting in which a constant holds the
  buffer still (no path there needs it), as the own checks already did.

Why the routed stage takes out buffers that earlier stages put in: those
stages judged hold on estimates, and the buffers became spare only on
routed wires. Why the routed stage takes out some of its own: its repair
pads a path on its own extraction, and some came out up to 0.5 ps past the
margin on the views' extraction with the rows filled.

Builds on the way
=================

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Hold buffers
     - Spare
     - Cell um2
     - FF hold, routed
   * - 1.1
     -
     - 2,813
     - 2,218
     - 4,551.0
     - +7.2
   * - F1
     - repair to the margin with delay cells, tree and global route
     - 935
     - not run
     - not run
     - +2.5
   * - F2
     - F1 and a routed hold repair at FF alone
     - 961
     - 101 (97 tree, 4 global route)
     - 4,392.1
     - +6.2
   * - F3
     - F2 and the tree stage's recovery
     - 904
     - 46 (42 tree, 4 global route)
     - 4,378.9
     - +6.1
   * - F4
     - F3 and a routed recovery before the repair
     - 868
     - 5
     - 4,376.7
     - +6.1
   * - F5
     - F4, the recovery reading an extraction without a timing hand-over
     - 905
     - 46
     - 4,378.9
     - +6.1
   * - F6
     - F4 and settings held still not counted
     - 866
     - 4
     - 4,376.6
     - +6.2
   * - F7
     - F6, the routed recovery after the repair, both corners in one session
     - 834
     - 1
     - 4,374.7
     - +3.0
   * - F8
     - recovery, exact repair, recovery, at FF alone with a slow-corner list
     - 862
     - 2
     - 4,376.3
     - +6.1
   * - F9
     - F8 with rounds of removal, routing and extraction
     - 861
     - 1
     - 4,376.3
     - +6.1
   * - F10
     - F9 with the rows filled for the last removal
     - 860
     - 0
     - 4,376.2
     - +6.1

F5 extracted without handing the wires to the timer, which then read
estimates; it was taken back. F7 took hold down to +3.0 ps: with the slow
corner in the same session, the fast corner read some paths about 3 ps
better than alone (``hold5998`` went with at least the 6 ps margin to
spare there, and had 3.4 ps in a fast-corner session), the trap that R10
met at the top. It was taken back, and every
later removal is judged at one corner a session. In F9 the one buffer left
(``hold6441``) had 5.99 ps to spare before fill and 6.06 ps after it, so
the last removal in F10 runs with the rows filled.

In F10 the slice's own routed timing reads setup +24.4 ps at SS and hold
+6.1 ps at FF in every mode (1.1: +12.9 and +7.2), and its hold passes
insert 999 buffers (tree 929, global route 44, routed 26), against 3,034
at 1.1; the recoveries take out 65 at the tree stage and 49 on the routed
slice.

The slice's own check
=====================

The new own check ``slice-hold-buffers`` counts every hold buffer of the
routed slice that could be taken out on its own with the slice's margin
kept: in every session where it has an arrival (each sign-off mode at SS
and FF, the slice's own SPEF), the worst hold slack through its output
less its least delay is at least 6 ps. It misses on 1.1's slice with 2,218
of 2,813, and its bad case (five of 1.1's buffers, three of them spare)
fails, as does a table with a line cut short. On F10 it passes: 0 of 860.
Its eight sessions take 3 to 4 s each.

The top on the new slice views
==============================

The slice's abstract came out byte-equal to 1.1's (outline, pins, grid and
scan order unchanged), and its Liberty views changed, so the top was taken
again from synthesis, with all of release 1.1's top fixes in. Four builds
of the work tree, T1 to T4, led to the release:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Cell um2
     - Own routed timing, setup SS / hold FF
     - What it showed
   * - T1
     - the new slice views
     - 4,525.5
     - +16.7 / +3.1
     - port hold-buffer check: ``ahb_hwdata[5]`` kept a buffer with 4.2 ps
       over the 8 ps margin
   * - T2
     - hold recovery takes out a buffer in front of a kept port buffer
     - 4,547.1
     - +36.8 / +3.9
     - port hold-buffer check passes; scan stitching 3.05% of the wire (CI
       trial), over the 3% limit
   * - T3
     - scan inputs back on their predecessor's output net at placement
     - 4,523.1
     - +24.4 / -6.7
     - stitching 2.97%; a hold miss at FF made by the routed setup ECO
   * - T4
     - the routed setup ECO leaves hold's delay cells alone
     - 4,523.2
     - +24.4 / +3.2
     - every check run passes

In T1 the routed ECO had chosen ``hold23991`` on ``ahb_hwdata[5]``, and the
resizer had refused to take it out (RSZ-0097) because its load, the port
buffer, is kept dont_touch; five such refusals were in 1.1's tree stage
too. The hold recovery now frees the port buffer while the hold buffer
goes, and puts the dont_touch back.

In T2 chain 2 of the top's own chains read 2,870 um of stitching against
1,207 at 1.1. Its flops had moved by well under a micron since they were
stitched; the wire was in branches. Repair buffers a flop's output net for
its functional loads after the chains are stitched, and left the next
flop's scan input behind the buffers: ``u_bcast.ret_root_rdata_q[25]``
took its scan input 45 um away, behind a wire buffer and a rebuffer of
``ret_root_fail_q[40]``. At the end of the placement stage, 200 scan
inputs are now moved back onto their predecessor's own output net, with
the chain order unchanged. The later stages' repairs split some again,
and the routed top reads 2.97%.

In T3 the routed top missed hold by 6.7 ps at FF on ``scan_in[7]`` to
``u_wb_stage_6.w0_data[0]/SI``. Hold repair had given ``load_slew28512``
on that path a delay cell (HB2xp67, keeping its name), and the routed
setup ECO, in whose session the delay cells are dont-use, sized it back to
BUFx2 for a setup gain: 19.6 ps of hold before that step, -6.7 after it.
The delay cells are now reserved for hold in that session too, so that
their size is left alone. The change costs some setup at SS (+36.8 to
+24.4 ps in the top's own timing).

.. list-table:: The top's cells by class, ``flow/buffer_accounting.py``
   :header-rows: 1

   * - Class
     - 1.1 cells
     - 1.1 um2
     - T4 cells
     - T4 um2
   * - synthesized logic
     - 10,792
     - 2,031.4
     - 11,134
     - 2,073.4
   * - slew repair
     - 7,457
     - 769.0
     - 7,923
     - 793.1
   * - output port buffers
     - 7,588
     - 663.8
     - 7,588
     - 663.8
   * - rebuffering
     - 4,419
     - 439.7
     - 3,187
     - 312.5
   * - hold buffers
     - 4,474
     - 386.7
     - 4,276
     - 372.1
   * - input port buffers
     - 2,235
     - 195.5
     - 2,232
     - 195.3
   * - clock tree and scan
     - 896
     - 110.9
     - 909
     - 112.9
   * - all
     - 37,861
     - 4,597.1
     - 37,249
     - 4,523.2

Synthesis of the top read the new slice views and gave about 40 um2 more
logic; setup repair needed about a quarter less rebuffering. On T4,
sign-off's slack check read setup +28.6 ps at SS and hold +3.6 ps at FF,
the port hold-buffer check passes (0 of 2,179 ports), and flat timing
meets setup by 21.4 ps at SS and hold by 4.9 ps at FF in every mode.

The top's global-route overflow
===============================

R10 noticed that the first call of the top's global route read 1,057
tracks over the adjusted capacity at 1.1, against 58 at 1.0. The first
call was run again on each release's ``5_1_cts.odb`` with the stage's own
settings, and both runs gave their release logs back pass for pass. The
rise is an artefact of when the router stops its rip-up passes, not a
rise in demand:

.. list-table:: Overflow over the adjusted capacity, tracks (edges short of real tracks)
   :header-rows: 1

   * - Pass
     - 1.0
     - 1.1
   * - first routes
     - 158,833 (18,614)
     - 154,339 (18,131)
   * - after the main pass
     - 9,758 (55)
     - 8,422 (75)
   * - rip-up 1
     - 5,027 (13)
     - 3,703 (5)
   * - rip-up 2
     - 2,344 (2)
     - 1,881 (3)
   * - rip-up 3
     - 1,122 (1)
     - 1,057 (0), stop
   * - rip-up 4 to 14
     - 658 down to 64 (1)
     -
   * - rip-up 15
     - 58 (0), stop
     -

The router ends its rip-up passes by a rule of its own once no gcell edge
is short of real tracks, whatever is still over the capacity that the 25%
adjustment leaves. At 1.0 one edge stayed a track short from the third
pass to the fourteenth, so the router went on and brought the adjusted
figure down to 58 on the way; at 1.1 the last short edge cleared at the
third pass, and the router stopped there. At every pass that both ran,
1.1 reads less. On T2 the last short edge cleared at the sixth pass, and
the call ended three passes later at 53 tracks. On T4 two edges stayed a
track short through all 50 passes, which the router reports as a warning
and leaves to detailed routing; the incremental route after repair ended
with every edge on free tracks (284 tracks over the adjusted capacity),
and detailed routing ended with no violation. Where those two edges lie
was not looked into. Both logs end the call with every edge on
free tracks, and rerouted with no adjustment both have no overflow. 1.1
routes fewer nets (43,175 against 48,177) with a little less demand
(1,112,361 against 1,124,024 tracks). On each layer the demand is 2 to 20%
of the raw capacity in both.

Every overflowing edge of the first call, in both releases, lies in the
north strip, nearly all in its bottom 5 um just above the slices' north
pins, 95% on the horizontal layers, in short columns beside the M7 strap
pairs (858 of 1.1's 1,004 horizontal tracks within 0.6 um of a strap,
which covers a fifth of the gcell columns). The congestion pictures of
both releases at that stage, drawn from each ``5_1_cts.def`` with the
overflowing gcells marked, show the same columns over slices 1 to 3, 5 and
6; they are not committed, since the scripts that reran the router and
drew them are not part of the project. Nothing in the flow changed for
this.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (release run R10)
     - 1.2 (release run below)
   * - Slice: standard-cell area, sign-off
     - 4,551.0 um2
     - 4,376.2 um2 (goal 4,400)
   * - Slice: hold buffers
     - 2,813 (241.0 um2)
     - 860 (67.9 um2)
   * - Slice: hold buffers that could each go
     - 2,218
     - 0
   * - Slice: setup / hold, sign-off
     - +15.0 / +8.5 ps
     - +27.1 / +4.4 ps
   * - Slice: power, FP64 window, sign-off
     - 61.7 mW
     - 61.2 mW
   * - Slice: drop, worse rail
     - 0.188%
     - 0.182%
   * - Slice: routed utilization
     - 62.09%
     - 60.66%
   * - Slice: scan stitching
     - 2.91%
     - 2.91%
   * - Top: standard-cell area, sign-off
     - 4,597.1 um2
     - 4,523.2 um2 (goal 5,000)
   * - Top: hold buffers
     - 4,474 (386.7 um2)
     - 4,276 (372.1 um2)
   * - Top: input ports that could lose a hold buffer
     - 0
     - 0
   * - Top: setup / hold, sign-off
     - +24.8 / +3.7 ps
     - +28.6 / +3.6 ps
   * - Top: power, FP64 window, sign-off
     - 513.2 mW
     - 509.3 mW
   * - Top's own power, FP64 / SFU / scan shift
     - 21.0 / 16.8 / 8.1 mW
     - 20.9 / 16.8 / 8.1 mW
   * - Top: drop, worse rail
     - 1.20%
     - 1.19%
   * - Top: clock slew, port skew
     - 46.9, 15.0 ps
     - 51.6, 19.1 ps
   * - Top: scan stitching
     - 2.63%
     - 2.97%
   * - Flat timing, setup at SS / hold at FF
     - +15.2 / +5.3 ps
     - +21.4 / +4.9 ps
   * - Port registers about the common mean, SS / FF
     - 18.7 / 11.7 ps
     - 18.7 / 14.5 ps
   * - Long-axis paths out / back, grant path, at SS
     - +84.5 / +93.5, +56.8 ps
     - +98.1 / +100.9, +81.7 ps

The slice's stitching is 6,506 um of 223,585 um at 1.1 and 6,355 um of
218,190 um at 1.2. The worst flat hold path at FF is ``wb_data[1127]`` to
``u_wb_stage_4.w0_data[103]`` (+4.9 ps) in func, shift, bist and tap, and
``u_wb_stage_4.w0_data[117]`` to ``u_wb_stage_4.w0_data[118]`` (+5.6 ps)
in capture; at SS every mode keeps at least +20.4 ps of hold.

Release run
===========

One ``make signoff THREADS=14 SIGNOFF_THREADS=8 SIGNOFF_OPTIONS=--record``
of a clean clone of commit c680b28, with an empty build folder and the
locked files beside it, and nothing else running beside it, took 170
minutes. Its routed DEFs of both levels are byte-equal to those of F10 and
T4.

.. code-block:: text

   SIGNOFF PASS opc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 5756 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS opc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: 17 passed, 0 open, 0 failed

The slice's goal (4,400 um2) and the top's (5,000 um2) both pass. The
excerpts of both levels and the own checks' lines are in
``runs/excerpts/``; ``make handoff`` on the same build gave 31 files with a
manifest naming c680b28 and a clean tree. The long-axis and grant figures
come from R9's scratch timing session on this build at SS with the slices'
views. A clean-clone CI run was made at c2c13a9 (43 passed, 1 failed: the
top's chains check at 3.05%, which T3 fixed), and none at c680b28 before
this record was written.

Noticed
=======

- The router's setup repair runs a hold repair of its own, without the
  margin-only setting, which the scripts do not call (the first setup
  repair of the slice's tree stage put in 61 buffers at F10, 116 at 1.1).
  The recoveries take out what it leaves past the margin.
- In the slice's routed hold stage a slow-corner session lists 469 of
  862 buffers as spare at SS, so the slow corner, whose hold slack is
  +21 ps, binds removals there about as often as the fast one.
- The slice's scan stitching reads 2.91% of its wire against a limit of
  3%, as at 1.1, and its routed utilization is 60.66% against a band of
  60 to 64% (62.09% at 1.1), with fewer hold buffers in the same core.
- The top's scan stitching reads 2.97% against 3%: the repairs of the
  tree and global-route stages split some scan branches again after the
  placement stage put them back. Putting them back after those stages
  too would need to tell scan hold buffers from repair buffers.
- The top's clock slew at sign-off rose from 46.9 to 51.6 ps (limit 60)
  and its port skew from 15.0 to 19.1 ps; not looked into.

Not checked
===========

- The flat-against-alone comparison was made on release 1.1's build. On
  the 1.2 build only the flat-timing check was run.
- The slow-corner spare list of the routed hold stage is read once,
  before the removals; the check after the stage reads both corners.
- The congestion pictures were looked at and are not committed.
