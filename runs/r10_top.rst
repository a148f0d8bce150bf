=====================================================================
R10: the top's hold buffers, and the router's own commands in tools/
=====================================================================

Release 1.0 (commit 2c43d59) signed off with 5,558.1 um2 of standard cells
at the top, of which 16,284 hold buffers took 1,354 um2, more than half of
what the top's 11,324 synthesized cells take. This run accounts for every
class of buffer by cause, fixes the hold surplus in the stages that made
it, and moves the router's own commands out of the layout scripts. The
slice is not changed: its layout is byte-equal to release 1.0's. Figures
name their build: 1.0 is the release build of 2c43d59; E1 to E6 are
builds of the work tree, each rebuilt from the top's clock tree stage on
1.0's placement; the release build of 1.1 is named in its own section.

The router's own commands
=========================

A new own check, ``openroad-commands``, reads every Tcl and SDC file
outside ``tools/`` and compares each command and option with what
OpenROAD's ``help`` lists (OpenROAD 26Q2 on this machine; 733 calls in 62
files at 1.0). On release 1.0 it finds 14 uses, one more than were known:

.. list-table::
   :header-rows: 1

   * - File
     - Command or option
   * - ``flow/top/route.tcl``, ``flow/top/eco_setup.tcl``
     - ``repair_routed_timing``, ``set_opt_config -area_per_period``
   * - ``flow/slice/route.tcl``
     - ``check_wiring``
   * - ``flow/top/cts.tcl``
     - ``clock_tree_synthesis -max_skew``
   * - ``flow/top/eco.tcl``, ``eco_clock.tcl``, ``eco_paths.tcl``, ``finish.tcl``
     - ``extract_parasitics -for_timing``
   * - ``flow/top/finish.tcl``
     - ``detailed_route -check_only``
   * - ``tests/checks/power.tcl``
     - ``read_vcd -nets -begin_time -end_time``

The slice's ``cts.tcl`` builds its tree without ``-max_skew``, and the
timing and view scripts of both levels extract without ``-for_timing``, so
those files held none. Each use became a procedure of
``tools/router_steps.tcl`` named for its step (the table in
``tools/README.rst``), which the scripts source through ``ROUTER_STEPS``.
The check's bad case is 1.0's routed repair, which it fails.

With only that change (commit 3bdf349), the slice's route stage and the
top's stages from the clock tree on were run again on a copy of 1.0's
build at 8 threads. Both levels' routed DEFs and netlists came out byte
for byte equal to release 1.0's:

.. code-block:: text

   9d5b98b650dc607f570deb94b5b7b3c25b8f5de19453af4aceec1a798ab19919  opc_slice/6_final.def
   599033553c11cff3cdf54894d777c6cf4522d6b4cf0a7a165e14fc0f707fe166  opc_top/6_final.def
   24a558b1d33bafb2f3f6ffa353ea0f6603ac18c2bb87b2029b468e2bd88461fe  opc_slice/6_final.v (as 1.0's manifest)
   334f0fbea81aee8c5be99435250e94f31c5fe5fcbcf66c80a1a999fa38163eea  opc_top/6_final.v (as 1.0's manifest)

The later hold fixes add two more of the router's options,
``repair_timing -hold_missed_only`` and ``set_hold_only``, both in the same
file.

The top's cells by class
========================

``flow/buffer_accounting.py`` sorts the cells of the final DEF by the name
that the flow gives each kind, sizes them from the kit's LEFs, finds the
stage whose DEF first holds each cell, and names the net group that a
buffer serves (the port group or slice output that drives it through
buffers alone, or the top's module). On 1.0's release build:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - um2
     - Stage
     - Where, and what for
   * - synthesized logic
     - 10,765
     - 2,029.1
     - synthesis
     - the top's logic and registers
   * - hold buffers
     - 16,284
     - 1,354.0
     - tree 9,220, routed repair 6,961, global route 103
     - writeback inputs 11,214, slice outputs to the operand ports 4,178,
       issue inputs 442, the rest under 300 (scan, AHB-Lite, broadcast
       tree); hold at the fast corner against the budgets' 0 ps minimum
       input and output delay
   * - slew repair
     - 7,568
     - 795.2
     - placement 1,141, global route 6,373
     - long nets that the dispatch and table logic drive along the row into
       the eight slices (table write data, read addresses, crossbar and
       writeback selects) and the broadcast tree's stages; slew and
       capacitance limits on nets up to 1 mm
   * - output port buffers
     - 7,588
     - 663.8
     - placement
     - one on each output port, almost all behind a slice output
       (``opd_a``, ``opd_b``, ``opd_c`` 2,048 each, ``sfu_result`` 1,024);
       kept so that each port has one known driver
   * - rebuffering
     - 4,144
     - 409.4
     - placement 3,641, tree 368
     - setup repair on the dispatch logic and the broadcast tree
   * - input port buffers
     - 2,235
     - 195.5
     - placement
     - one on each input port
   * - clock tree, scan
     - 896
     - 110.9
     - tree, placement
     - clock buffers and trim buffers; the scan-enable tree and lockups

Only the hold buffers held more than their purpose needed. The slew repair,
port buffers and rebuffering sit where limits and setup call for them and
were left as they are.

Hold by group of endpoints
==========================

Each input port and slice output with hold buffers was timed in a session
of one corner on 1.0's routed top with its own SPEF (functional mode). The
requirement is the delay that a path's hold buffers must give for zero
slack (their delay less the hold slack); medians over each group's
endpoints, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Endpoints with buffers
     - Buffers
     - Requirement FF (max)
     - Requirement SS
     - Buffers give FF / SS
     - One buffer gives FF / SS
   * - writeback inputs
     - 2,091
     - 11,214
     - 41.6 (49.8)
     - 36.0
     - 74.5 / 141.6
     - 11.5 / 22.1
   * - issue inputs
     - 208
     - 552
     - 11.0 (26.3)
     - 4.0
     - 39.3 / 86.6
     - 11.6 / 25.3
   * - slice outputs (operand ports)
     - 1,860
     - 4,178
     - -34.6 (-25.1)
     - -80.1
     - 31.3 / 60.7
     - 11.5 / 23.1
   * - scan inputs
     - 9
     - 43
     - 32.7 (47.8)
     - 26.7
     - 73.5 / 138.3
     - 11.4 / 25.0
   * - AHB-Lite inputs
     - 40
     - 47
     - -1.3 (4.0)
     - -19.2
     - 16.1 / 35.1
     - 16.1 / 34.9

The fast corner binds everywhere. The writeback inputs need about 42 ps
there (the reference register's early arrival against the capture
register's late one, 5% each way on a 280 ps tree, 8 ps of uncertainty and
the flop's hold time, less the port buffer) and carried 75 ps. The slice
outputs need none, and carried 31 ps.

Causes
======

*The reference before the trim.* The constraints are read again after the
tree, and the trim then delays the top's leaves. Timed at the tree stage on
1.0's placement, the trim moved the top registers' mean arrival by +37.4 ps
(SS) and +19.4 ps (FF), but the reference register that the constraints
had chosen before it (``u_bcast.root_data_q[26]``) was trimmed with the
others: ``wb_data[5]`` read -26.9 ps of hold before the trim, -25.8 after
it with the old reference and -27.3 with the reference chosen again. This
was not the cause. The tree stage now reads the constraints after the
trim, as every later stage does, which changes nothing measurable.

*Hold slack kept in hand.* The router's hold repair also pads endpoints that
already meet the margin unless told ``-hold_missed_only``. At 1.0's routed
repair, 108 endpoints were under the 5 ps margin and the worst was -15.6
ps, yet it inserted 7,098 buffers, 4,000 of them on slice outputs that had
18 ps of hold slack at FF and 71 ps at SS before it ran. The same repair
on the same database with ``-hold_missed_only`` inserted 115. This was the
largest cause.

*Buffer size.* The kit's delay cells give about twice the delay per area of
the buffers that hold repair used (RVT, driving 1 fF from a 15 ps edge,
mean of rise and fall):

.. list-table::
   :header-rows: 1

   * - Cell
     - um2
     - SS ps (ps/um2)
     - FF ps (ps/um2)
   * - BUFx2
     - 0.0729
     - 29.6 (406)
     - 16.2 (222)
   * - BUFx4
     - 0.1021
     - 40.1 (393)
     - 21.6 (212)
   * - HB1xp67
     - 0.0583
     - 33.7 (577)
     - 17.6 (302)
   * - HB2xp67
     - 0.0729
     - 51.2 (703)
     - 25.9 (356)
   * - HB3xp67
     - 0.0875
     - 70.9 (811)
     - 34.8 (398)
   * - HB4xp67
     - 0.1021
     - 92.4 (906)
     - 44.6 (437)

A writeback input needing 42 ps at FF takes one HB4xp67 (0.102 um2) where it
took three or four BUFx2 (0.22 to 0.29 um2). Their ratio of SS to FF delay
is about the same (2.07 against 1.83 for BUFx2), so they cost setup at SS in
proportion to the hold they buy. The platform bars them with its dont-use
pattern ``*xp*``, which is meant for the weak fractional-drive logic cells;
they are freed for hold repair alone (``set_hold_only``), so that no other
repair uses them to drive a net.

*Passes that overshoot.* With the first two fixed (E3), 497 input ports
still had a hold buffer they could lose. Their chains are single paths
from the port to one flop (``wb_data[1434]``: port buffer, HB4xp67,
HB3xp67, HB1xp67, flop), and the tree stage's own timing at its end
already read 46.6 ps of hold there against a margin of 8, with the last
buffer put in about 2,000 buffers after the first two, in a later pass.
Repairing setup in every mode before hold (E4) did not change it (554
ports).

*Two corners in one session.* The routed repair and the final report time
both corners in one session. There the fast corner read hold about 3 ps
better than in a session of its own with the same extraction, which
agrees with sign-off within 0.4 ps: ``scan_in[7]`` to
``u_wb_stage_6.w0_data[0]`` read +5.1 ps against +2.1 (sign-off +1.7).
Without slack kept in hand, the repair therefore stopped short of its
margin as sign-off reads it.

Fixes
=====

* Hold repair pads only the endpoints that miss the margin, at the tree
  stage and at the routed repair (``repair_timing_to_margin`` and
  ``repair_routed_paths``).
* The kit's delay cells HB1xp67 to HB4xp67 (RVT) are reserved for hold
  repair at the tree, global-route and routed stages.
* The tree stage ends its repair by taking out, most spare first, each hold
  buffer whose removal keeps the 8 ps margin in the functional, capture and
  shift settings, then repairs hold once more in each
  (``flow/top/hold_recovery.tcl``); on E5 it took out 497 of 4,871 and put
  back 5.
* The routed hold repair runs after the leaves' swaps (which move leaves
  by a few ps either way) and at the fast corner alone
  (``flow/top/route_repair.tcl``); setup at SS follows in its own session
  as before.
* The routed ECO at the fast corner, which already took hold buffers off
  late paths, also takes out each hold buffer behind an input port whose
  removal keeps the tree stage's 8 ps margin. The tree stage judged these
  on estimated wires and an unrouted tree, and 47 ports (E6) came out of
  routing with a buffer to spare.

No constraint, derate, uncertainty or margin changed: minimum input delay
is 0 against the reference, hold uncertainty 8 ps, OCV 5%, and the margins
8 ps (tree), 5 ps (routed) and 15 ps (ECO removal).

Builds on the way
=================

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Cell area um2
     - Hold buffers (um2)
     - Ports that could lose one
     - Note
   * - 1.0
     - release
     - 5,558.1
     - 16,284 (1,354.0)
     - 2,082
     -
   * - E1
     - hold to the margin only, constraints read after the trim
     - 5,090.9
     - 10,463 (867.9)
     - not run
     - final report's hold -0.4 ps: the leaves' swaps came after the
       routed repair
   * - E2
     - E1, routed repair after the swaps
     - 5,091.7
     - 10,472 (868.7)
     - 1,362
     -
   * - E3
     - E2, delay cells for hold
     - 4,685.4
     - 4,956 (415.4)
     - 497
     - sign-off slack and electrical pass (hold +1.7 ps FF); flat hold
       +2.4 ps
   * - E4
     - E3, setup before hold at the tree stage
     - 4,604.2
     - 4,999 (419.8)
     - 554
     - not kept
   * - E5
     - E3, hold recovery at the tree stage
     - 4,599.8
     - 4,506 (389.2)
     - not run
     -
   * - E6
     - E5, routed hold repair at the fast corner alone
     - 4,600.5
     - 4,522 (390.1)
     - 47
     - sign-off slack and electrical pass (setup +24.8 ps SS, hold +3.7
       ps FF); flat setup +15.2 ps, hold +5.3 ps
   * - E7
     - E6, the routed ECO takes out input-port hold buffers that the fast
       corner finds spare with the 8 ps margin (48 went)
     - 4,597.1
     - 4,474 (386.7)
     - 0
     - sign-off slack and electrical pass; flat setup +15.2 ps, hold +5.3
       ps; port registers within 18.7 ps (SS) and 11.7 ps (FF) of the
       common mean

Before and after
================

The top's cells by class on 1.0's release build and on 1.1's (whose top
DEF is byte-equal to E7's), from ``flow/buffer_accounting.py``:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 cells
     - 1.0 um2
     - 1.1 cells
     - 1.1 um2
   * - synthesized logic
     - 10,765
     - 2,029.1
     - 10,792
     - 2,031.4
   * - hold buffers
     - 16,284
     - 1,354.0
     - 4,474
     - 386.7
   * - slew repair
     - 7,568
     - 795.2
     - 7,457
     - 769.0
   * - output port buffers
     - 7,588
     - 663.8
     - 7,588
     - 663.8
   * - rebuffering
     - 4,144
     - 409.4
     - 4,419
     - 439.7
   * - input port buffers
     - 2,235
     - 195.5
     - 2,235
     - 195.5
   * - clock tree and scan
     - 896
     - 110.9
     - 896
     - 110.9
   * - all
     - 49,480
     - 5,558.1
     - 37,861
     - 4,597.1

Of 1.1's hold buffers, 4,061 sit on the writeback inputs (357.3 um2, about
two delay cells a bit, where 1.0 had five buffers a bit on average and up
to eight), 148 on the issue inputs and under 100 on the slice outputs. All
but about 100 were put in at the tree stage.

What the fixes cost
===================

Hold now ends at the margins the flow sets, where 1.0's padding had left it
higher. Sign-off's worst hold at FF went from +7.5 ps to +3.7 ps (E6 and E7), on
paths that the routed repair had brought to its 5 ps margin (broadcast
tree, writeback inputs, one scan shift path), and flat timing's from +7.4
ps to +5.3 ps. Both meet their limit of 0 ps. To hold 1.0's figures the
routed margin would have to rise by about 2 ps, which this run was not to
change, so the flat hold figure of 1.0 is not held. Setup gained: flat
timing at SS went from +6.0 ps to +15.2 ps, because fewer hold buffers
sit on the issue and writeback inputs' late paths.

The slice
=========

The slice keeps its 2,813 hold buffers and its layout. Read the same way
(every mode at SS and FF, its own SPEF, the slice's 6 ps margin), 2,218 of
them could each go on its own: 1,545 on its internal paths, 349 on the
writeback inputs and 127 on the table inputs among them. Its logs show the
same cause as the top's: at its global route, 7 endpoints under the
margin took 312 buffers, and the worst slack rose from +4.4 to +8.0 ps.
Flat timing reads hold inside a slice 4 to 6 ps worse than the slice alone,
so the slice's own margin would have to be judged again before the same
fix goes in there.

Release run
===========

One ``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` of a clean clone of
commit 41c3e98, with an empty build folder and the locked files beside it,
and nothing else running beside it, took 169 minutes:

.. code-block:: text

   SIGNOFF PASS opc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 5821 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS opc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   own checks: 16 passed, 0 open, 0 failed

The slice's routed DEF, netlist and LEF are byte-equal to release 1.0's, and
the top's routed DEF to E7's. Top figures: cell area 4,597.1 um2 (goal
5,000), setup +24.8 ps at SS and hold +3.7 ps at FF, port skew 15.0 ps,
clock slew 46.9 ps, IR drop 1.11% (VDD) and 1.20% (VSS) at 513.2 mW, wire
634,408 um (1.0: 651,562). Own checks: flat setup +15.2 ps at SS and hold
+5.3 ps at FF in every mode, port registers within 18.7 ps (SS) and 11.7 ps
(FF) of the common mean, stitching 2.63%, the top's own power 21.0 mW
(FP64), 16.8 mW (SFU) and 8.1 mW (scan shift) against 23.8, 18.0 and 8.5
at 1.0, no input port with a spare hold buffer, and no command outside
OpenROAD's help in the layout scripts. Timed at SS with the slices' views
(the scratch session that gave R9's figures), the long-axis paths keep
+84.5 ps out to the slices and +93.5 ps back (1.0: +80.5), and the grant
path +56.8 ps (1.0: +53.5). The excerpts are in ``runs/excerpts/``.

Noticed
=======

Global route's first pass now reads 1,057 tracks over the adjusted
capacity (1.0: 58), all with free tracks, and detailed routing ended with
no violation at every step. The cause was not looked into.

Not checked
===========

The kit's delay cells passed the router's DRC, sign-off's DRC and LVS, the
equivalence check and the gate-level runs in the release run; no other test
of them was made. The
slow-corner hold of the E runs was read only through the port hold-buffer
check and sign-off's slack.
