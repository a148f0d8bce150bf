==================================================
R7: the top with two long-axis stages, to sign-off
==================================================

The RTL now has two register stages in the broadcast toward the slices and
two in the return from them (``BCAST_STAGES`` and ``RET_STAGES`` of 2). In
R5 the placer had put the single stage of each beside the control block, so
the wire from it to slice 7 was 830 um long and setup missed by 259 ps at
SS. This run places the stages on purpose, makes room for their wires and
closes the last picoseconds with a routed ECO.

Placement of the stages
=======================

Each stage is held in an inclusive region of the north strip, sized from
its registers' area at 30% density. The broadcast's last stage feeds all
eight slices, so it stands at the middle of the slice row (x = 500 to
509 um), and the return's first stage, behind the read-back multiplexer,
stands beside it (x = 509 to 517 um). The other stage of each sits half-way
between the middle and the centre of the west end (x = 256 to 273 um). The
regions are found by query in the placement stage, before global
placement, and they keep clear of a 3 um band along the north edge.

That band holds the core reset synchronizer, centred on ``rst_n``,
``iss_ready`` and ``wb_ready``. The -52 ps output path from it to
``wb_ready`` had a second cause. The inverted core reset, which also feeds
the control block, had been pulled into the west-end fence, and
``wb_ready`` ran 1,000 um round through it (-334 ps at placement). The
fence now leaves out a gate that only reshapes registers from outside and
feeds logic outside as well. Freeing every gate with a load outside the
fence was tried first, and it cost the west end's edge five times its
tracks.

Routing room
============

With twice the stage-to-stage buses the 24 um north strip did not route.
Global routing overflowed by 1,725 to 2,945 tracks, mostly at x = 460 to
500 um, where every east-west bus crosses the middle. One trial was taken
to detailed routing and still had 700 violations after 11 passes. The
strip was raised to 30 um, which makes the die 149.3 um tall:

.. list-table::
   :header-rows: 1

   * - North strip
     - Route adjustment
     - Global-route overflow (tracks)
     - Routed setup WNS at SS
   * - 24 um
     - 0.25
     - 1,725 to 2,945
     - not routed
   * - 30 um
     - 0.15
     - 14
     - -91.4 ps
   * - 30 um, kept
     - 0.25
     - 381 to 450
     - -21.2 ps

The bump feed points in the sign-off configuration were generated again
from the taller grid.

Ports and scan outputs
======================

Setup repair had taken out the port buffers of 48 AHB-Lite inputs. Asking
the repairs to keep port buffers also pinned every input buffer to its pin
and crowded the west end's edge, so each buffer at a port is now marked
``dont_touch`` after ``buffer_ports``. ``test_mode`` and ``scan_en`` are
under case analysis, which ``buffer_ports`` skips, and get theirs from
``insert_buffer``. No port of the final DEF meets logic without a buffer.

The top's ``scan_out[0]`` to ``scan_out[7]`` were tied low in the RTL
through synthesis's port buffers. Stitching moved each port to its chain's
last flop but left the old buffer and its net, which kept the port's name.
The DEF that sign-off writes out as Verilog then drove each port twice. The
stitching now removes the unread net and its buffers and tie cell.

Routed ECO
==========

The repair after routing times both corners in one session. There the
fast corner's port budgets follow the slow tree, and input paths got up to
eight hold buffers that a fast-corner session alone finds about 80 ps more
than hold needs. Twelve such endpoints missed setup at SS:

::

  wb_data[272] -> u_wb_stage_1.w0_data[16]   8 hold buffers, -6.1 ps at SS
  same path at FF, fast corner alone         hold slack +83.5 ps
  iss_src2[1] -> u_sched.pending_q[21]        -7.3 ps at SS, hold +29.4 ps at FF

The ECO stage (``make top-eco``) runs three sessions with one corner each.
It lists the endpoints under 10 ps of setup slack at SS, takes out their
hold buffers at FF down to 15 ps of hold slack, and then repairs setup at
SS on the extracted wires. On this build it removed 3,320 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - Routed, before ECO
     - Final (after ECO)
   * - Setup WNS at SS, func, capture, bist, tap
     - -258.7 ps
     - -7.3 ps
     - +1.0 ps
   * - Setup TNS at SS
     - -92.7 ns
     - -1.18 ns
     - 0
   * - Setup WNS at SS, shift
     - +97.7 ps
     - +118.6 ps
     - +118.4 ps
   * - Hold WNS at FF, every mode
     - +4.2 ps
     - +7.1 ps
     - +7.1 ps
   * - Global-route overflow
     - 428 tracks
     - 381 tracks
     - 381 tracks
   * - Router violations
     - 0
     - 0
     - 0

These are the flow's single-corner reports on extracted parasitics. Sign-off
read +0.64 ps of setup at SS and +5.8 ps of hold at FF.

Outline and area
================

The die is 978.966 x 149.310 um (146,169 um2) and the core 977.886 x
148.230 um (144,952 um2). The eight slices take 101,262 um2. The top's own
72,619 cells and taps take 7,706 um2, which is 17.6% of the core that the
slices leave, or 75.2% of the core with the slices counted.

Sign-off
========

The whole run (``flock /tmp/opc-signoff.lock signoff run
signoff/opc_top.toml -j 8 --record``) read this build.

It ran on commit b8bb392, whose top flow is that of ea8c963, in 49
minutes, and ended in SIGNOFF FAIL with 25 checks passed and four failed.
Its verdict lines:

::

  PASS  slack        120 of 120 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  FAIL  structure    7 of 8 items passed
          fail pending/drivers: nothing fails under the pending row opc_top:structure:drivers
  FAIL  electrical   26 of 31 items passed
          fail slew/func/SS: 123 pins over; worst rebuffer19/A 0.3519 ns (at most 0.32)
  FAIL  clocks       50 of 55 items passed
          fail slew/func/TT: 74.771 ps (at most 60), u_ctrl.u_ahb.req_wdata[22]$_DFFE_PP_/CLK; 51 of 3760 pins over
  FAIL  levels       1 of 2 items passed
          fail pending/*: nothing fails under the pending row opc_top:levels

Setup slack was +0.64 ps at SS and hold +5.8 ps at FF, in every mode.
Port skew at the core clock was 18.8 ps against 41.7 ps. Static drop was
1.18% on VDD and 1.20% on VSS against the top's 2.0%, at 518.7 mW. The
router's checker, the opens and shorts trace, LVS, crossings, equivalence,
the bench, coverage, mutants and the gate-level runs all passed. Two of
the failures are pending rows under which nothing fails any more (the scan
outputs' drivers, and the slice's run, which now says PASS).

Open
====

Two misses remain, and neither is a timing miss:

- electrical: the scan enable's buffer tree has 123 pins at up to 0.352 ns
  of slew at SS against 0.32. Every mode holds ``scan_en`` constant, so no
  repair saw the tree's slew.
- clocks: 51 register clock pins of ``fabric_clk`` in the west end reach
  74.8 ps of slew at TT against 60. Their leaf buffers were left outside
  the fence, up to 80 um from their registers.

Two fixes were tried on scratch copies of the flow, each taken through
routing and the ECO, and neither was kept. Moving each west-end clock leaf
to the centre of its registers brought clock slew at TT down to 27 ps on
the placement's wire estimate, and lifting the case analysis on ``scan_en`` around the
placement's design repair buffers its tree for slew. But those trial runs
ended 209 to 316 ps short of setup at SS on the long-axis paths (slice 0's
``tbl_wdata`` and the return's first stage), and so did a run with both.
The trials ran on 4 threads against the flow's 6, but thread count does
not explain the spread: clean-clone builds at 3 and 8 threads gave DEFs of
both levels byte for byte equal to this one. The long-axis paths meet by under a
picosecond here, and a small change of placement moves them by hundreds of
picoseconds, so these fixes need a run of their own under make.

The slices' Liberty views stand in for their insides here, so the top's
slack leaves out paths within them. The project's flat timing check, run on
these routed levels, reads -10.1 ps of setup and -41.7 ps of hold at ports.
It counts port budgets from the mean clock arrival of every register in both
levels (482 ps at SS), where sign-off counts the top's own registers (585 ps),
and it stays open in the pending list until that reference is settled.
