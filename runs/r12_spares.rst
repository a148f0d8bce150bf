=====================================================================
R12: ECO spare cells in both levels, and release 1.3
=====================================================================

Release 1.2 (commit c680b28) had no spare cell at either level, so a logic
fix found after the base masks would have needed every mask again. This
run puts ECO spare modules into both levels' base layers, closes both
levels again with them, reads the top's clock-slew and port-skew rise of
release 1.2, and releases the result as 1.3. No RTL, test, constraint,
derate, uncertainty or margin changed. The slice's outline, macros, pins,
grid and placement are byte-equal to 1.2's (its placed DEF, abstract and
scan order have the same checksums), and the top's die, pins, fences and
rows are as at 1.2.

Figures name their build. 1.2 is the release build of c680b28. S1 to S3
are builds of the slice and T1 to T5 of the top in the work tree. The
release build of 1.3 is named in its own section, and its layouts are the
same as those of S3 and T5.

The plan
========

The specification's Floorplan section, ECO spare cells, derives the mix
and placement. In short:

- ``flow/spare_mix.py`` gives each level's logic functions from release
  1.2's routed DEF, buffers, delay cells and physical cells left out. A
  module holds one cell for each kind of late fix, of the level's
  commonest function for it at its commonest drive (x1 throughout): three
  inverters (polarity, a multiplexer's select, an enable register's
  feedback), a NAND2 and a NOR2, the commonest three-input gate (OAI21 in
  the slice, AO21 at the top), an AO22 for a multiplexer, and the
  commonest complex gate (OA332, AO32). Flip-flops (``SDFHx1``, the scan
  swap's type) follow their share of the logic cells, two in the slice
  (23%) and four at the top (37%). A low and a high tie complete it.
- ``flow/spare_sites.py`` places the modules. It bins the placed cells on
  a 2 um grid by area, runs a weighted k-means with as many modules as a
  uniform layout would need, and then adds a module at the middle of any
  registers still out of reach. Each site moves onto the nearest placed
  cell, so it lies in the rows. The aim is 16 um in the slice and 40 um at
  the top, against limits of 20 and 50 um.
- Every flip-flop input, the clock included, is on the low tie and every
  gate input on the high tie. The clock is tied rather than hung on a leaf:
  sinks on the tree would move the slice's mean register arrival, which
  the top's port budgets count from, and the tree builder stops on a
  dont_touch flip-flop on its net.
- The spares are held dont_touch and locked after legalization, so no
  later stage moves or uses them. The hold recovery leaves out every
  dont_touch cell.

The new stage (``flow/slice/spares.tcl``, ``flow/top/spares.tcl``, with
the shared procedures in ``flow/eco_spares.tcl``) runs between placement
and the tree. It takes about 5 s in the slice and 10 s at the top.

Builds on the way
=================

S1 placed the modules by k-means alone, raising the count until every
register was in reach. It needed 38 modules, because k-means drew them
into the dense logic and left the sparse corners out of reach up to 30
modules. S2 placed as many as a uniform layout needs (15) by density and
then filled the reach: 40 modules. S3 took the final mix (OA332 as the
complex gate, from the slice's own table).

.. list-table::
   :header-rows: 1

   * - Build
     - Modules
     - Spare cells, um2
     - Worst register reach
     - Function's cells, um2
     - Note
   * - S1
     - 38 (k-means alone)
     - 456, 56.5
     - 14.7 um
     - 4,387.1
     - AO32 as the complex gate
   * - S2
     - 40 (15 by density, 25 for reach)
     - 480, 59.5
     - 15.9 um
     -
     - sites only
   * - S3
     - 40
     - 480, 61.2
     - 15.9 um (p99 13.8)
     - 4,387.0
     - final mix; the slice of release 1.3

The slice then closed without a further change. Its flow's own hold at FF
was +6.1 ps and setup at SS +10.6 ps (capture), and 771 hold buffers
remained (1.2: 860), none of which the own check can take out.

T1 was the top's first build with its 22 modules (308 cells, 48.1 um2).
Its own timing at the end of the flow missed hold at SS by 4.9 ps,
``iss_mask[1]`` to ``u_sched.mask_q[1]``, which sign-off would have failed.
The routed ECO had taken out 1,229 hold buffers behind the input ports
(1.2: 28), judged at the fast corner alone. The port budgets count from a
register near the mean of the top's registers, and that register sat
nearer the mean at FF in T1 (277.3 ps, against 265.7 at 1.2), so the input
paths read about 12 ps more hold slack at FF than at 1.2. At SS the
scheduler's registers are about 60 ps after the reference, so the same
paths needed their buffers there.

.. code-block:: text

   T1, 6_final_func_ss.rpt
                         452.1  452.1   clock network delay (propagated)
                           0.0  452.1 v input external delay
        1    0.5   10.4    1.6  453.7 v iss_mask[1] (in)
        3    3.4   16.4   22.3  476.0 v input5915/Y (BUFx3_ASAP7_75t_L)
        1    1.7   20.0   28.6  504.6 v _15798_/Y (AO32x1_ASAP7_75t_L)
        1    0.6   10.6   21.1  525.6 v _15799_/Y (AO21x1_ASAP7_75t_L)
                         512.2  512.2   clock network delay (propagated)
                                 -4.9   slack (VIOLATED)

T2 let the ECO take out only buffers that a session at the slow corner
alone, taking them out one at a time, could give up together
(``eco_paths.tcl`` writes the list, ``eco.tcl`` takes from it). It also
carried the two clock fixes below. The ECO took out 816, the flow's own
hold was +5.5 ps at SS and +2.9 ps at FF, but sign-off found 2 endpoints
0.4 ps short at FF:

.. code-block:: text

   T2, sign-off slack
   fail hold/func/FF: -0.000388 ns (at least 0), wb_data[1394] to
     u_wb_stage_5.w0_data[114]$_DFF_P_/D; 2 of 12297 endpoints miss

The flow's timing read that path at +3.0 ps. Its reference register
arrived 7.9 ps later at sign-off and the capture register 11.0 ps later,
so sign-off read 3.1 ps more skew across it. The port check also found
one buffer (``hold22030`` on ``wb_data[1266]``) that could go with
exactly the margin kept.

T3 repairs hold once more at the fast corner on exact extraction after
the ECO's removals (``route_repair.tcl`` runs a second time): 65 ends
under the 5 ps routed margin took 85 hold buffers, and sign-off's slack
check passed with hold at +1.6 ps and setup at +22.8 ps. T4 runs the slow
corner's list and the fast corner's removals twice, since each takes
buffers greedily and the first pass had refused ``hold22030`` only
because of another buffer that the fast corner then kept. The second pass
took out that one buffer, and the port check passed.

The first release run of 1.3 (commit f6fd416, T4's top) passed the slice
(SIGNOFF PASS, 28 checks) and then failed the top's crossings check, and
it was stopped there:

.. code-block:: text

   FAIL  crossings    19 of 20 items passed, 232 s
     fail synchroniser/u_ctrl.u_bist.bist_hold: u_ctrl.u_bist.bist_hold to
     u_ctrl.u_ahb.u_sync.stage[0][1]: stage 1 of 2 must feed one flip-flop
     of its own clock and nothing else, and feeds scan_lockup_0_189,
     u_ctrl.u_ahb.u_sync.stage[1][1]

The new slice views changed the top's synthesis and placement, and chain
0's fabric-clock block now ended on that first stage, so the lockup latch
before the next clock's flops loaded it. ``flow/top_scan.py`` had a rule
that no first stage ends a chain, but it matched names without the
database's escapes and so had never applied. T5 keeps a first stage from
ending a chain or a clock's block (a second stage ends chain 0's block
now), which changes the top's scan order and so its placement. On T5 the
top's crossings passed (20 of 20), sign-off's slack check passed with
setup at +24.3 ps and hold at +6.2 ps, flat timing passed with +17.1 ps
setup at SS and +6.1 ps hold at FF, the port check found no input port
with a buffer to lose, and stitching was 2.94%. T5 is the top of release
1.3.

.. list-table::
   :header-rows: 1

   * - Build
     - Input hold buffers out in the ECO
     - Flow hold SS / FF
     - Sign-off hold
     - Port check
   * - T1
     - 1,229 (fast corner alone)
     - -4.9 / +1.6 ps
     - not run
     - not run
   * - T2
     - 816 (within the slow corner's list)
     - +5.5 / +2.9 ps
     - -0.4 ps (2 endpoints)
     - 1 buffer could go
   * - T3
     - 816, then 85 back on exact extraction
     - +5.5 / +5.1 ps
     - +1.6 ps
     - not run
   * - T4
     - 816 + 1, then 85 back
     - +5.5 / +5.1 ps
     - +1.6 ps (slack check alone)
     - pass
   * - T5
     - 49 + 0, none back
     - +30.9 / +5.0 ps
     - +6.2 ps (slack check alone)
     - pass

What the spares cost
====================

The spares take 61.2 um2 in the slice (480 cells, 1.38% of its
standard cells) and 48.1 um2 at the top (308 cells, 1.06%). By class,
from ``flow/buffer_accounting.py``, which gives the spares a class of
their own:

.. list-table::
   :header-rows: 1

   * - Class, um2
     - Slice 1.2
     - Slice 1.3
     - Top 1.2
     - Top 1.3
   * - synthesized logic
     - 3,876.8
     - 3,875.0
     - 2,073.4
     - 2,061.0
   * - rebuffering
     - 189.7
     - 205.0
     - 312.5
     - 334.9
   * - hold buffers
     - 67.9 (860)
     - 64.9 (771)
     - 372.1 (4,276)
     - 396.1 (4,658)
   * - slew repair
     - 45.0
     - 44.8
     - 793.1
     - 746.0
   * - clock tree
     - 58.7
     - 59.1
     - 87.3
     - 73.9
   * - port buffers and scan
     - 138.2
     - 138.2
     - 884.7
     - 884.4
   * - ECO spare cells
     -
     - 61.2
     -
     - 48.1
   * - all
     - 4,376.2
     - 4,448.2
     - 4,523.2
     - 4,544.3

In the slice the function's cells grew by 10.8 um2, most of it
rebuffering that the tree stage added around the modules. The routed
utilization rose from 60.66% to 61.25%, of which the spares are 0.50
points and the function's growth 0.09. At the top the function's cells
fell by 27.0 um2. The clock tree lost 166 cells with the LVT-only trims,
and the top kept 382 more hold buffers, since its ECO now takes out only
what the slow corner also gives up (49 in T5, against 28 at 1.2 on the
fast corner alone). Sign-off power in the FP64 window rose by 0.04 mW in the slice (61.19 to
61.23 mW) and fell by 0.1 mW at the top (509.28 to 509.18 mW); the
shift-power check gives the slice 6.74 mW in shift (1.2: 6.64) and the top's
own cells 20.4, 16.4 and 7.9 mW in the FP64, special-function and shift
windows (1.2: 20.9, 16.8 and 8.1).

Every spare kept its place and cell from the spare stage to the final
database at both levels (480 and 308 compared, none moved or resized),
and the own check finds every input on its module's tie net and every
output open.

The top's clock slew and port skew at release 1.2
=================================================

At release 1.2 the top's sign-off clock slew at TT rose from 46.9 to
51.6 ps and its port skew at SS from 15.0 to 19.1 ps. Both figures were
first reproduced to the digit in OpenROAD sessions on sign-off's own
database, parasitics and Liberty of each release. Both rises are real,
and neither came from a change in the top's scripts between the two
releases.

Clock slew. The worst pin in both releases is on one core_clk leaf of 20
control registers (``u_ctrl.u_csr.resp_rdata`` and ``tbl_cmd_data``),
which lie inside the west end's fence, while the leaf's BUFx12f stands
just outside it in the north strip. The tree stage places it there, and no
later stage moves it.

.. list-table::
   :header-rows: 1

   * -
     - 1.1
     - 1.2
   * - Leaf net
     - ``clknet_leaf_16_clk``
     - ``clknet_leaf_17_clk``
   * - Driver, place
     - BUFx12f at (38.9, 119.9)
     - BUFx12f at (44.0, 119.9)
   * - Farthest sink from the driver
     - 67.3 um
     - 77.9 um
   * - Routed wire
     - 89.7 um
     - 105.5 um
   * - Slew at the driver / at the worst pin, TT
     - 24.3 / 46.9 ps
     - 25.2 / 51.6 ps

The driver, its fanout and layers are the same; placement put these
registers about 9 um further south and the tree builder put the buffer
5 um further east, so the wire grew by 18%, and the wire makes half of the
pin's slew. The weakness is older than 1.2: in both releases every leaf
whose registers all lie in the west end has its buffer at the fence's
edge (32 leaves in 1.1, 37 in 1.2), and the ten worst clock pins of both
are all on such leaves. The fabric and TAP trees' buffers were already
held in the fence, but at its edge as well.

Port skew. The early register, ``u_wb_stage_4.w0_data[108]``, is on
``clknet_leaf_163_clk``. The mean did not move (493.18 to 493.46 ps); the
leaf did.

.. list-table::
   :header-rows: 1

   * - ``clknet_leaf_163_clk`` at release 1.2, SS
     - Against the mean
   * - Tree stage, estimated wires (4 ps trim tolerance)
     - -3.3 ps, so the trim stopped at one buffer (BUFx2, RVT)
   * - Routed, extracted, before the flavour swaps
     - -13.1 ps
   * - Sign-off, after the leaf buffer's swap to RVT (+6.8 ps)
     - -18.7 ps

The routed clock ECO delays an early leaf only by swapping LVT buffers on
its chain to RVT. The trim buffer was already RVT, so nothing was left to
swap. Every leaf that ended more than 10 ps early at sign-off had an
all-RVT chain, in both releases (19 of 209 in 1.1, 16 of 212 in 1.2). In
1.1 the earliest leaves clocked west-end registers outside the port set;
in 1.2 the earliest clocked port registers.

Fixes. The tree stage now puts every leaf buffer whose registers all lie
in the west end into the fence at its registers' middle (36 leaves in the
builds of this run), and the trim uses LVT buffers only, so the routed ECO
keeps a swap of about 11 ps on each trim buffer.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Slice: standard cells, sign-off
     - 4,376.2 um2
     - 4,448.2 um2, of which 61.2 spares
   * - Slice: function's cells (own check, limit 4,400)
     - 4,376.2 um2
     - 4,387.0 um2
   * - Slice: spares, share, worst register reach (p99)
     - none
     - 40 modules, 1.38%, 15.9 um (13.8)
   * - Slice: hold buffers, removable
     - 860, 0
     - 771, 0
   * - Slice: utilization, routed
     - 60.66%
     - 61.25%
   * - Slice: setup / hold, sign-off
     - +27.1 / +4.4 ps
     - +11.3 / +3.1 ps
   * - Slice: power, sign-off; drop
     - 61.2 mW; 0.182%
     - 61.2 mW; 0.235%
   * - Slice: clock slew, TT
     - 24.4 ps
     - 25.3 ps
   * - Top: standard cells, sign-off
     - 4,523.2 um2
     - 4,544.3 um2, of which 48.1 spares
   * - Top: spares, share, worst register reach (p99)
     - none
     - 22 modules, 1.06%, 40.0 um (34.6)
   * - Top: hold buffers
     - 4,276
     - 4,658
   * - Top: setup / hold, sign-off
     - +28.6 / +3.6 ps
     - +24.3 / +6.2 ps
   * - Top: power, sign-off; own power FP64 / SFU / shift; drop
     - 509.3 mW; 20.9 / 16.8 / 8.1 mW; 1.19%
     - 509.2 mW; 20.4 / 16.4 / 7.9 mW; 1.19%
   * - Top: clock slew (TT) / port skew (SS), sign-off
     - 51.6 / 19.1 ps
     - 29.4 / 16.9 ps
   * - Flat timing, setup at SS / hold at FF
     - +21.4 / +4.9 ps
     - +17.1 / +6.1 ps
   * - Port registers about the common mean, SS / FF
     - 18.7 / 14.5 ps
     - 19.8 / 12.4 ps
   * - Stitching, slice / top
     - 2.91% / 2.97%
     - 2.93% / 2.94%
   * - Long-axis out / back, grant, SS
     - +98.1 / +100.9, +81.7 ps
     - +102.0 / +106.4, +100.5 ps
   * - Die areas
     - 12,657.7 / 146,169 um2
     - unchanged

The worst flat endpoints of each mode, from the flat check's session logs
of the release build (``build/checks/flat_timing/MODE_CORNER.log``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
   * - func, bist, tap
     - +19.6 ps, ``u_sched.dst_q[12]/D``
     - +6.1 ps, ``u_slice_0/u_sfu.out_result[2]/SI``
   * - capture
     - +17.1 ps, ``u_sched.dst_q[12]/D``
     - +6.1 ps, the same
   * - shift
     - +192.8 ps, ``u_ctrl.u_csr.resp_rdata[0]/D`` (833 ps maximum delay)
     - +6.1 ps, the same

The slice's setup
fell to +11.3 ps on ``wb_data[253]`` to ``u_wb.data_pin[253]``, an input
path whose budget is the port's, against +27.1 ps on ``wb_dst[5]`` at 1.2.
Its drop rose from 0.182% to 0.235% at one spot in the crossbar
((66.96, 79.11) um), within the 0.4% limit; neither was looked into.

Release run
===========

One ``make signoff THREADS=14 SIGNOFF_THREADS=8 SIGNOFF_OPTIONS=--record``
of a clean clone of commit fb64517 (release 1.3), with an empty build
folder and nothing else running, took 136 minutes. Its layouts are
byte-equal to S3's and T5's final DEFs.

.. code-block:: text

   SIGNOFF PASS opc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS opc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: 19 passed, 0 open, 0 failed

``make handoff`` on the same build gave 33 files (the two spare tables
among them), its manifest naming fb64517 and a clean tree. The pictures,
the integration notes' generated tables and the excerpts in
``runs/excerpts/`` come from this build.

Noticed
=======

- The slice's function cells grew by 10.8 um2 over 1.2 (4,376.2 to
  4,387.0 um2), nearly all of it rebuffering in the tree stage around the
  modules, and stand 13 um2 under their 4,400 um2 limit.
- The top's ECO now takes out about 800 input hold buffers that 1.2 kept,
  and the exact repair puts 85 back. The top's hold buffers fell from
  4,276 to 4,058.
- The top's sign-off hold is +1.6 ps, against +3.6 ps at 1.2. It meets its
  0 ps limit. The routed hold margin of 5 ps is read on the flow's
  extraction, and sign-off read the worst input path about 3 ps lower.
- The module reach is measured to the modules' middles. The farthest
  register at the top (``u_ctrl.u_tap.ir_shift[0]``, 40.0 um) is at the
  stage's aim.

Not checked
===========

- No fix was made with the spares, so the metal-only fix path (moving a
  tie pin to a signal, a spare flip-flop's clock to a leaf net, and the
  router's incremental route) is described, not tried.
- The spares' own power was not separated from the level's power.
