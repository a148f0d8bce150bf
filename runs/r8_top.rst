=====================================================================
R8: distribution tree, balanced clocks, test trees and fabric reset
=====================================================================

R7 met setup by 0.6 ps at SS on the long-axis BIST and table paths, and
every slew fix tried on a scratch copy cost those paths 209 to 316 ps. Its
flat timing check missed by -10.1 ps setup and -41.7 ps hold, because the
top's registers arrived about 100 ps after the slices' registers. This run
fixes each class of miss at its cause. Its figures come from the release
build, a ``make signoff`` of a clean clone (see Sign-off below), and the
trials on the way are named where they decided something.

Long-axis test paths
====================

In R7 the broadcast's last stage stood at the middle of the row and drove
all eight slices, so slice 0's ``tbl_wdata`` ran from the west end east to
the middle and then about 450 um back west, and the read-back select ran in
one cycle from the west end to the middle. The RTL now has a balanced tree
of three register stages each way (``opc_bcast_tree``): a west node at the
centre of slices 0 to 3, a middle node and an east node at the centre of
slices 4 to 7. The west half takes its second stage beside its third, so
both halves have three stages. The read-back select travels with the
broadcast and is used at each node as it arrived there, and the four
handshake levels between the control block and the scheduler pass one
register at the west node. The placement stage holds each node's registers
in a region found from the slices' positions (x = 273, 509 and 744 um).
Every wait on a broadcast operation (``TBL_RD_LAT``, the BIST drain, hold
and release, the table arming wait and the special-function quiet gap) is
derived from the stage counts in the RTL.

The worst setup slack of each class at SS:

.. list-table::
   :header-rows: 1

   * - Paths
     - R7, routed
     - R8, placed (ideal clocks)
     - R8, routed and extracted
   * - Control block and tree to slices
     - +0.6 ps
     - +95.3 ps
     - +98.8 ps
   * - Slices to tree (return, with the 4:1 select)
     - +0.6 ps
     - +214.6 ps
     - +87.1 ps
   * - Handshake registers and the reset into the tree
     - single cycle from the west end, +18.6 ps (``bist_hold``)
     - +113.0 ps
     - +87.1 ps or more
   * - Grant, scheduler E1 to the slices' E2 registers
     - not reported
     - +78.3 ps
     - +40.9 ps

Worst paths after routing::

  u_bcast.west_data_q[37] -> u_slice_3/tbl_wdata[37]        +98.8 ps
  u_slice_3/tbl_rdata[10] -> u_bcast.ret_west_rdata_q[10]   +87.1 ps
  u_sched.dsp_coll[0]     -> u_slice_7/dsp_coll[0]          +40.9 ps

The grant path is not a test path and keeps its single stage. It is the
requirements' named risk, and it has lost 18 ps between the two routed
builds of this run, which differ only in when the scan-enable tree's supply
pins were joined.

The specification's change had its own review (rows 35 to 39 of the review
table), and the testbench gained a read-back of one entry from every slice,
BIST faults that only the last March element finds in slices 0 and 7, a
writeback in the first cycle after BIST, a table commit inside a
special-function stream over all eight slices, and a core-side write just
after ``hresetn`` rises with ``rst_n`` held low. BIST takes 3,353 cycles on
RTL.

Clock tree against the slices
=============================

The slice's timing view gave its clock pin a maximum clock tree path equal
to its latest register (303.6 ps at SS) and a minimum equal to its earliest
(202.3 ps). The top's tree builder balances its registers against the
maximum, so it put them at the slices' latest register, about 100 ps after
the slices' mean. The view step now writes the mean arrival at the slice's
registers as both paths (214.8 ps at SS, 154.2 at TT, 120.0 at FF), and the
top's view does the same with the mean over every register of both levels.

That alone left the top's registers 30 ps ahead of the slices, with the
scheduler's registers 46 ps ahead, because the tree builder spends its skew
limit on purpose and the repairs then moved registers on late paths. The
tree is now built without skew on purpose, and after it each leaf of the
top's registers whose mean runs more than 15 ps ahead of the slices' mean
at SS gets one more buffer (204 of the top's leaves). The flat check's
figures, on the routed levels:

.. list-table::
   :header-rows: 1

   * - Figure
     - R7 (SS)
     - R8 (SS)
     - R8 (FF)
   * - Mean clock arrival, top's registers
     - 585 ps
     - 473.4 ps
     - 288.8 ps
   * - Mean clock arrival, slices' registers
     - about 470 ps
     - 489.6 ps
     - 292.4 ps
   * - Common mean (the port reference)
     - 482 ps
     - 488.2 ps
     - 292.1 ps
   * - Worst port register's offset from it (limit 41.7 ps)
     - not measured
     - 27.5 ps
     - 12.6 ps
   * - Flat setup, worst mode
     - -10.1 ps
     - -7.6 ps (capture), -7.0 ps (func)
     - +201.2 ps
   * - Flat hold, worst mode
     - -41.7 ps
     - +26.7 ps
     - +5.4 ps

Flat setup still misses by 7.0 ps at SS, on the issue inputs to the
scheduler's pending table (``iss_src*`` to ``u_sched.entry_q[47]``). The
top's registers average 15 ps ahead of the common mean, and the issue
inputs keep no slack beyond what sign-off's own reference, the top's
registers, leaves them. On the first build of this flow (commit d1ec50a)
the same check passed with +2.7 ps; the release build places the scan
enable tree's supply connection earlier, which moved the layout. The
trim's threshold of 15 ps leaves leaves up to 15 ps ahead untouched, and a
lower threshold for the leaves of port registers is the next step. The miss
stands in the pending list.

The top's Liberty gives 480.6 ps at SS and 289.8 ps at FF as its clock
pin's insertion delay on the first build, without the clock port's driver,
and the project's check found it within 0.3 ps of the flat mean with the
driver counted. The release build's own figures are in the sign-off
section.

Hold buffers
============

The cells that the hold repairs inserted (named ``hold``) were counted in
the final database of each run. R7 was built again from its commit for
this.

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
   * - Hold buffers in the top
     - 38,888
     - 15,261
   * - On paths from the slices' output pins
     - 26,733
     - 1,194
   * - In front of the 2,080 W0 registers of the writeback inputs
     - 11,201
     - 13,179
   * - Buffers in front of one W0 register (most common counts)
     - 4 to 6
     - 6 to 8

In R7 the slices' registers launched about 100 ps before the top's
reference, so the 7,504 operand and result outputs, whose hold budget
counts from that reference, each needed a chain of buffers. Balancing the
trees removed almost all of them.

Most of what is left is on the writeback inputs. Their hold budget is
0 ps, counted from the reference register's clock arrival, and with the 5%
derate the input is launched on that register's early arrival while the W0
register captures on its late one. With about 290 ps of insertion at FF the
two are 30 ps apart, and the hold time and the 8 ps uncertainty bring the
need to about 50 ps, three or four buffers at FF. The tree stage's repair
put more in front of most of them, because the W0 registers then lay up to
42 ps after the reference, and the later stages took none out. One such
path at FF, on the first build of this flow::

  wb_data[785] -> input7736 -> hold29972 -> hold29973 -> hold29974
    -> hold42125 -> u_wb_stage_3.w0_data[17]   hold slack +24.4 ps

Taking the surplus out at the routed ECO stage, as it already does for the
paths that are late at SS, is left for the next run.

Slew
====

``scan_en`` is held constant in every mode, so no repair sees its tree. The
placement stage now builds it from its loads' places after global
placement: the buffers that timing-driven placement had put on it (290) are
taken out, the loads are grouped on 60 x 50 um tiles with at most 24 loads
a leaf buffer (194 leaves), and a trunk of 9 strong buffers runs east along
the north strip, each feeding the next and the leaves of its 120 um
stretch. The tree is held from the repairs.

The fabric and TAP trees serve only the control block. Their buffers (7 and
10) now join the control block's fence after the tree is built, so the
legalizer keeps them beside their registers.

Fabric reset
============

``hresetn`` is now timed as a ``fabric_clk`` input with the AHB-Lite budget
of 1.0 ns, and its crossing entries are gone. In capture mode the test
bypass makes it the reset of the AHB-Lite request word, and there the bus
budget left -36.8 ps of setup at SS through a chain of 18 buffers between
the pin and its port buffer. In capture ``hresetn`` is a tester-driven
input, so it takes the scan ports' budget of 40% of its clock there, which
leaves +163 ps. The chain itself is not explained yet: hold at FF on its
paths has 297 ps to spare, so it is not hold repair.

Sign-off
========

The release run is one ``make signoff`` of a clean clone (``git clone``,
an empty build folder, eight threads). It was started at commit e3edb7b.
Before its sign-off runs read them, the clone was brought to 8a334c3, which
changes only files that no build stage reads: a fix of the testbench's
two-cycle ERROR monitor, which had judged the AHB-Lite flops while they held
scan data in the rules run (the first clean run, at c424957, failed its
gate-level check on that alone), and the two pending rows below. Its slice
and top layouts are those of e3edb7b and of every later commit up to the
release.

The slice's whole run ended in SIGNOFF PASS, 28 checks passed, with its
layout byte for byte that of R6: setup +15.0 ps at SS, hold +8.5 ps at FF,
clock slew 24.6 ps, IR drop 0.188%, 61.7 mW over the FP64 window, 62.09%
utilization and a die of 12,657.7 um2 against the goal of 12,676 um2.

The top's whole run had passed 20 checks and failed none when this record
was written: lock, size, structure, placement, design, crossings (20
entries, none for ``hresetn``), equivalence, grid, LVS, macros, rtl,
power, bench, coverage, parasitics, electrical (31 items, the scan-enable
tree included), slack (120 items), corners, routing, the gate-level runs
(22 items, BIST on the synthesized and routed netlists) and IR. Its DRC,
mutants, clock, constraint, exception, levels, goals and record checks were
still running, so the top's verdict and its clock slew at TT are not in
this record. From its reports: setup +11.6 ps at SS in every functional
mode (+136.5 ps in shift), hold +8.4 ps at FF, static drop 8.0 mV on VDD and
8.4 mV on VSS (1.20% of 0.7 V) at 516 mW, and 218 tracks of global-route
overflow (381 in R7) with no router violation.

The project's own checks on the release build: scan flush of both levels,
the four-state reset on RTL and both netlists, the clock reference (0.1 ps
at SS, 0.15 ps at FF), SLVT share (0% at both levels), the slice's chains
(2.91%), the slice's utilization and the shift power of both levels
(below the FP64 workload, so sign-off's drop covers shift) pass. Two miss and stand in the pending list:

- flat timing, -7.0 ps setup at SS in the functional, BIST and TAP modes
  and -7.6 ps in capture, on the issue inputs (section Clock tree above);
- the top's scan stitching, 23,746 um of 664,308 um of routed signal wire,
  3.57% against 3%. R7's top had 23,309 um of 815,216 um (2.86%). The
  stitching is as it was, and the share grew because balancing the trees
  took 23,600 hold buffers and 151,000 um of signal wire out of the top.

Not done in this run: the surplus hold buffers of the writeback inputs were
not taken out, the grant path lost 18 ps against the first build of this
flow, and the 18-buffer chain on ``hresetn`` is not explained.

