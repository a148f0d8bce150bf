==============================
Denpasar-OPC specification
==============================

Denpasar-OPC is the operand collector and special-function path of one
SIMD in our GPU shader. It takes one decoded warp instruction a cycle from
the issue stage, reads the instruction's sources from a register file of 512
warp-wide 32-bit registers, collects them, and hands three 64-bit operands
per lane to the execution pipes below it. FP32 uses the low half of each
operand at one instruction a cycle. FP64 reads register pairs at one
instruction every two cycles. A special-function unit in each slice computes
reciprocal, reciprocal square root, log2, exp2, sine and cosine at one warp
instruction every four cycles. Writeback from the pipes enters on the north
side.

The block is built on ASAP7 at 1.2 GHz as eight hardened lane slices under
one top level. What is seen at the ports and registers, and the outcome
wherever two requests meet, is given in the interface document. This
document explains how the design works and derives its sizes and margins.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Level
     - Module
     - Instances
     - Estimate
   * - Lane slice, hardened
     - ``opc_slice``
     - 8
     - 40,000 cells and 9 macros
   * - Top
     - ``opc_top``
     - 1
     - 25,000 cells of its own

The sizing parameter is ``LANES`` (lanes per slice), set in ``opc_pkg`` to 4
and accepted from 2 to 4. It is a package constant rather than a module
parameter because a hardened block is instantiated without overrides. At
``LANES = 4`` the SIMD is 32 lanes wide and a warp instruction covers all
eight slices in one beat. At ``LANES = 2`` the warp, the lane masks and the
writeback and operand ports narrow to 16 lanes, the register file keeps its
512 registers in half the macros, and the operand pipeline and the FP32 and
FP64 instruction rates stay as they are, so their lane rates halve. The
special-function unit takes one instruction every ``LANES`` cycles and
``SFU_LAT = 8 + LANES`` edges, so its lane rate stays and its latency
shortens by two cycles. The total comes near 230,000 cells. The first synthesis at ``LANES = 4`` gave 22,642 cells a slice and
9,857 for the top's own logic, 190,993 in all, well under the estimates.
``LANES = 2`` would take the total near 110,000, further from 345,000, so
``LANES`` stays at 4.

The top holds the pending table, which is written straight from the issue
pins, the arbiter and collector allocation, the writeback registers, and at its west end the
control block (``opc_ctrl``) with the AHB-Lite slave, the TAP, the BIST
controller, the table load control and the clock-domain crossings. Each
slice holds its lanes of the four register banks, the crossbar, three
collectors, the operand output registers and one special-function unit with
its coefficient table.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 54

   * - Clock
     - Port
     - Period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 0.833 ns (5.0 ns in shift)
     - Slices, operand path at the top, BIST controller, table control
   * - ``fabric_clk``
     - ``hclk``
     - 2.0 ns (5.0 ns in shift)
     - AHB-Lite slave and fabric-side registers
   * - ``tck``
     - ``tck``
     - 20 ns
     - TAP controller and its data registers

The three clocks are asynchronous. Every signal that crosses between them goes
through a two-stage synchronizer (``opc_sync``), and every crossing path is
bounded at one core period in the constraints. Multi-bit transfers use a
request level with its data held steady beside it. The AHB-Lite path to the
core-side registers is a four-phase handshake. A request that the fabric side
cuts, in a fabric reset or when the core goes down, can still reach the core
after the cut. The fabric side therefore withdraws a cut request only once the
core side has seen it, and sends the next one only once the core side has seen
it fall. A request is then never answered to the wrong access or performed
twice, at any ratio of the ``clk`` and ``hclk`` frequencies, and a cut commit
or readback is dropped unless it has already gone out to the table. The TAP's
BIST start is a level that the core echoes back, and a level that rose before
or during a core reset never starts a run.

Each domain has its own active-low reset. ``rst_n`` and ``hresetn`` are
asserted asynchronously and released through a reset synchronizer
(``opc_rst_sync``) in their own domain. Every other flop uses the synchronized
reset as a synchronous reset or has none, because ASAP7 has no scan flop with
an asynchronous clear. The synchronized core reset is registered at the middle
of the north strip, again above each slice, and once more at the slice's pins,
and that last copy resets every pipeline of the slice at the same edge. The
TAP controller and its update registers are one exception. They are cleared
asynchronously, through a reset synchronizer on ``tck`` that ``trst_n`` clears
at once, since ``tck`` may stand still during a TAP reset. The AHB-Lite
slave's state and response flops are the other. ``hresetn`` clears them
asynchronously, so that a reset of one edge, falling at any moment, leaves the
slave idle with ``ahb_hreadyout`` high, and an address phase in the first
cycle after ``hresetn`` rises is captured and then held until the synchronized
fabric reset has ended. Both groups and the reset synchronizers are kept out
of the scan chains. AHB releases ``hresetn`` synchronously to ``hclk``, so its
release is timed as a ``fabric_clk`` input with the AHB-Lite budget rather
than bounded as an asynchronous crossing.

No port takes a transfer while the logic behind it is in reset. Each slice
returns a reset-done flag once its reset has passed through every pipeline,
and ``iss_ready`` and ``wb_ready`` stay low until all eight are set. The
effects of a reset of one domain alone, and each reset's minimum length, are
given in the interface document, section Resets.

Register file and macros
========================

Register ``r`` (0 to 511) lives in bank ``r[1:0]`` at entry ``r[8:2]``. An
FP64 operand is the pair ``r``, ``r + 1`` with ``r`` even, so a pair always
sits in banks 0 and 1 or in banks 2 and 3 at one entry, and both halves can
be read in the same cycle.

Each slice holds its own lanes of all four banks. A bank in a slice is
``LANES x 32`` bits wide and is built from ``LANES / 2`` register macros
(``fakeregfile_128x64``, two-clock 1R1W, 128 x 64 with a bit write mask).
Macro ``j`` of a bank holds lanes ``2j`` and ``2j + 1`` of the slice. At
``LANES = 4`` a slice has 8 register macros and one table macro, and the
block has 72 macros. Predication uses the write mask, whose 32 bits for a
lane all follow that lane's ``wb_mask`` bit.

Both clocks of a register macro are ``core_clk``, each behind its own clock
gate (``opc_icg``). Every macro sits behind a wrapper module that also holds
its BIST multiplexers, so the macro's pins see either the functional or the
BIST path.

A read and a write of one entry at one edge can only come from a writeback
to a register that an accepted instruction has still to read. The issue side
must not send one, and the block does not detect it, because the check would
need the writeback destination from the pins inside the one-cycle grant loop.
Our macro models return the old value. Test mode holds every macro's enables
low, so scan shift and capture neither write nor read the macros.

Pipeline and latency
====================

Edges are counted from the one that accepts the instruction (E0).

.. list-table::
   :header-rows: 1
   :widths: 8 26 66

   * - Edge
     - Where
     - What is registered
   * - E0
     - top, beside the issue pins
     - The accepted instruction, written straight into the pending table
       with its bank requests and merge information
   * - E1
     - top
     - Grants (bank read enables and entries, crossbar operations) and the
       dispatch command
   * - E2
     - each slice, at its north pins
     - The grant and dispatch broadcast, after crossing the long axis
   * - E3
     - register macro
     - Read address, sampled by the macro
   * - E4
     - slice, beside the macro pins
     - Read data, 4 banks x ``LANES x 32`` bits
   * - E5
     - slice
     - Collector slots, written through the crossbar
   * - E6
     - slice, at its south pins
     - Operand output registers, or the special-function input register

An instruction accepted at the end of cycle n has its operands on ``opd_*``
in cycle n + 7, so its latency L is 7. An FP64 instruction with three pairs
needs six bank reads, and since two pairs at most fit in the four banks in
one cycle, its reads take two cycles and L is 8. Both are one cycle inside
the limits of 8 and 9. We keep that spare cycle for timing closure. It is
used only with a run record that shows why.

The latency limits bind the operand port and are measured on instructions
issued alone. With a back-to-back FP64 stream the pending table fills and
acceptance-to-delivery grows to about 15 cycles, which is queueing rather
than latency. The special-function result leaves ``SFU_LAT`` = 8 + ``LANES``
edges (12 at ``LANES = 4``, 10 at ``LANES = 2``) after the unit captures its
arguments at E6, which gives 19 cycles from acceptance at ``LANES = 4`` and
17 at ``LANES = 2``.

Throughput
----------

A stream of conflict-free FP32 instructions is delivered one a cycle, so 256
of them take 256 cycles from the first delivery to one past the last. FP64
instructions are dispatched at least two cycles apart, so 256 of them take
255 x 2 + 1 = 511 cycles. Special-function instructions are dispatched at
least ``LANES`` cycles apart because the unit takes one lane a cycle, so 256
of them take 255 x 4 + 1 = 1,021 cycles at ``LANES = 4``. These are the
limits of the workload run, so a single lost cycle fails it.

Arbitration and collector allocation
====================================

The grant loop closes in one cycle (E0 to E1) inside the top's arbiter. The
arbiter sees the pending table (four entries in age order) and grants each
bank to its oldest request. Pair reads and single reads carry equal weight.
We chose age alone over any weighting because it keeps the loop to one
priority chain per bank, bounds the wait of every read by the table depth,
and keeps the order of read completion close to acceptance order. A pair
takes both of its banks in one cycle when both are free, and otherwise one
half at a time, so a single read never waits for a pair to find both banks
free at once. Equal sources of one instruction are merged into one read,
which keeps instructions such as ``r3 = r8 * r8 + r1`` at full rate. The
exact rules are in the interface document, section Arbitration and
collectors, and the testbench has a case for each.

The grants cross up to about 480 um from the arbiter at the middle of the
north strip to the farthest slice between E1 and E2. That stage holds only
flop-to-flop wire and repeaters, so nothing else may be added to it.

Each slice has a pool of three collectors, used with the same index in every
slice. A collector is allocated at an instruction's first grant and is busy
only from its first slot write (E5) to its dispatch (E6 or later). The
output registers sample the old slot contents at the edge at which new data
lands, so one collector can turn over every cycle. Had collectors been
allocated at acceptance, three of them would have held the FP32 rate well
below one instruction a cycle. Dispatch follows acceptance order, FP64
instructions leave at least two cycles apart and special-function
instructions at least ``LANES`` cycles apart. A special-function instruction
copies its source into the unit's input register at dispatch, so its
collector is free at once and cannot be overwritten while the unit still
takes lanes from it.

Writeback
=========

Writeback is registered at the top beside the north pins above its slice
(W0), again at the slice's north pins (W1), and written into the macros at
W2. The valid, width and destination are registered once in the middle of the
north strip and broadcast, like the grants. An instruction accepted at edge t
makes its first read at t + 3, so it sees every writeback accepted at t or
earlier.

A writeback to a register that an accepted instruction has not read yet is a
hazard that the issue side avoids. The block helps it with ``iss_rd_done``,
which reports read completion in acceptance order and names the youngest
instruction whose reads, and those of every older one, have all been
granted. One tag a cycle is enough because the report is cumulative, even
when several instructions finish in one cycle.

Special-function unit
=====================

Each slice has one fully pipelined unit that takes one lane a cycle, so a
warp's special-function instruction occupies it for ``LANES`` cycles. The
argument is the low 32 bits of source 0 (FP32). The unit reduces the
argument, indexes its 256 x 64 coefficient table with the function code and
the leading bits of the reduced argument, and evaluates a quadratic in the
remaining bits in fixed point before normalizing. The results of
one instruction are presented together once its last lane is done.

The table image is generated by a committed Python script and loaded at boot
over AHB-Lite, broadcast to all eight tables. A table-valid status bit,
readable over AHB-Lite and the TAP, is set by a complete load and cleared by
a core reset and by BIST, which overwrites the table. While it is clear,
every lane's result is the canonical quiet NaN ``32'h7FC0_0000``, and so are
the results of the reserved function codes 6 and 7.

The table is a single-port macro shared by the unit and the AHB-Lite path.
The control block sends a table access only in a cycle in which it cannot
meet a table read of an instruction already dispatched, and the scheduler
holds further special-function dispatches from the moment an access is
requested until it has been sent. Below, an operation "reaches" a macro at
the edge at which the macro samples it. Every north input of a slice is
registered at its pins, so anything sent down the test distribution tree
(section Test distribution) at edge v, the BIST select included, reaches
every slice's macros at the same edge, v + ``BCAST_STAGES`` + 2 = v + 5.

With ``SFU_TBL_OFFSET`` = 3, the last table read of a special-function
instruction dispatched at edge u falls at u + 4 + ``SFU_TBL_OFFSET`` +
``LANES`` = u + 11 at ``LANES = 4``. A table access sent at edge v must
reach the table after it, so v + 5 > u + 11. The scheduler raises its quiet
flag once ``QUIET_GAP`` = 4 + ``SFU_TBL_OFFSET`` + ``LANES`` -
``BCAST_STAGES`` = 8 edges have passed since the last special-function
dispatch, and the flag takes two more edges to become an access (the
handshake register and the control block's own register), so the access
goes out at v >= u + 10, with four edges to spare. A larger
``BCAST_STAGES`` makes the access arrive later, which is why it shortens the
gap. An instruction dispatched after the hold reads the table no earlier
than u' + 4 + ``SFU_TBL_OFFSET`` with u' >= v + 2, well after the access at
v + 5. A stream of special-function instructions loses only the dispatch
slots that the access holds up.

The request and the scheduler's answers each pass one register at the west
node of the tree, because the control block and the scheduler are about
480 um apart. The scheduler's quiet flag and its idle flag are registered
from the next state, so each already includes a dispatch or an acceptance at
the edge that registers it. The control block raises ``tbl_wait`` at edge t,
the scheduler sees it at t + 1, and the last special-function dispatch that
can still happen is at t + 1. The flag that includes it reaches the control
block's own register at t + 3, so the control block waits three cycles
after raising ``tbl_wait`` before it trusts the flag. A read-back returns
``TBL_RD_LAT`` = ``BCAST_STAGES`` + ``RET_STAGES`` + 4 = 10 edges after the
access is sent: the broadcast, the slice's pin register, the macro, the
slice's read-data register, the return and the control block's own capture.

Argument reduction and table layout
-----------------------------------

The unit splits the FP32 argument into an interval, which selects one table
entry, and a 20-bit offset ``dx`` inside that interval. Each entry holds the
quadratic that fits its function on that interval.

.. list-table::
   :header-rows: 1
   :widths: 12 16 40 32

   * - Function
     - Entries
     - Reduction
     - Index and offset
   * - RCP
     - 0 to 63
     - x = 2^e * 1.m, result 2^-e / 1.m with the sign of x
     - index m[22:17], dx = m[16:0] * 8
   * - RSQ
     - 64 to 95 (e even), 96 to 127 (e odd)
     - result 2^-floor(e/2) / sqrt(1.m), or / sqrt(2 * 1.m) for odd e
     - index m[22:18], dx = m[17:0] * 4
   * - LOG2
     - 128 to 191
     - result e + log2(1.m), added in fixed point before normalizing
     - index m[22:17], dx = m[16:0] * 8
   * - EXP2
     - 192 to 223
     - x in fixed point with 25 fraction bits, x = i + f with 0 <= f < 1,
       result 2^i * 2^f
     - index f[24:20], dx = f[19:0]
   * - SIN, COS
     - 224 to 255
     - fraction of x (in revolutions) with 25 bits, split into a quadrant
       and a phase within it (mirrored in odd quadrants), one quarter wave
       of sine for both, COS one quadrant ahead
     - index phase[22:18], dx = phase[17:0] * 4

A table word holds three coefficients:

.. list-table::
   :header-rows: 1
   :widths: 16 16 24 44

   * - Field
     - Bits
     - Format
     - Fraction bits
   * - C0
     - 63:37
     - unsigned, 27 bits
     - 26
   * - C1
     - 36:16
     - two's complement, 21 bits
     - 24
   * - C2
     - 15:0
     - two's complement, 16 bits
     - 24

The unit computes ``y = C0 + C1*dx + C2*dx2``, where ``dx2`` is the square of
``dx`` truncated to 20 bits, and keeps 28 fraction bits of ``y`` by
truncation. A loaded table can take ``y`` outside [0, 2), since C0 reaches
2 - 2^-26 and C1 and C2 are signed, so ``y`` lies between about -0.07 and
2.07. The unit therefore keeps ``y``'s sign and two integer bits with its 28
fraction bits, adds LOG2's integer part, and normalizes the magnitude. For
the other functions a negative ``y`` gives that magnitude with the sign from
the reduction, as ``model/sfu.py`` does. The unit rounds the magnitude to
nearest with ties away from zero, and applies the exponent from the
reduction. Results that overflow become infinity of their sign, and results below the smallest
normal number become a zero of their sign. Denormal arguments are taken as
zero of their sign.

The table generator (``model/gen_sfu_table.py``) fits each entry by a local
search over integer coefficients that minimizes the worst error over every
offset the unit can present. The first entry of RCP, RSQ, LOG2, EXP2 and
sine is pinned to the exact value at the interval start, so that
``RCP(1) = 1``, ``LOG2(1) = 0``, ``EXP2(0) = 1`` and so on come out exact. The
model in ``model/sfu.py`` is the bit-exact reference for the RTL.

Special cases
-------------

Special results take precedence over the table. A NaN argument, and any
argument of the reserved codes 6 and 7, give the canonical quiet NaN
``32'h7FC0_0000``.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Function
     - Special results
   * - RCP
     - +-0 gives +-infinity, +-infinity gives +-0
   * - RSQ
     - +0 gives +infinity, -0 gives -infinity, +infinity gives +0, every
       other negative argument (including -infinity) gives NaN
   * - LOG2
     - +-0 gives -infinity, +infinity gives +infinity, every other negative
       argument gives NaN
   * - EXP2
     - +-0 gives +1, and arguments of magnitude 128 or more (including the
       infinities) give +infinity when positive and +0 when negative
   * - SIN
     - +-0 gives +-0, +-infinity gives NaN, an odd number of quarter
       revolutions gives exactly +-1
   * - COS
     - +-0 gives +1, +-infinity gives NaN, a whole number of half
       revolutions gives exactly +-1

Arguments of SIN and COS with a magnitude of 2^23 or more are whole
revolutions, and give +0 and +1. Arguments below 2^-26 in magnitude fall
below the 25 fraction bits, so SIN gives 0 and COS gives 1 for them.

Error bound
-----------

The generator's report (``gen_sfu_table.py --report``) measures the model
with the generated table on every FP32 argument of the ranges below, against
results computed in double precision. Relative errors are in units in the
last place (ulp) of the exact result, and absolute errors are given where the
result passes through zero.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - Function
     - Arguments
     - Worst error
   * - RCP
     - [1, 2) and (-2, -1]
     - 3.05 ulp
   * - RSQ
     - [1, 4)
     - 6.41 ulp
   * - LOG2
     - [0.5, 2)
     - 1.09e-7 absolute (2^-23.1)
   * - LOG2
     - [2^-8, 0.5) and [2, 16)
     - 1.17 ulp
   * - EXP2
     - (-2, -0.5], [0.5, 2) and [2, 64)
     - 1.43 ulp
   * - SIN, COS
     - [0.25, 2)
     - 7.74e-7 absolute (2^-20.3)

The reduction of RCP and RSQ only moves the exponent, so their error on one
binade (two for RSQ) holds for every normal argument whose result is
normal. The
testbench compares the RTL with the model bit for bit, and the error bound
is a property of the model and its table.

Test
====

Scan
----

Each slice has four scan chains and the top eight of its own. All chains are
placement-ordered and each is within 2% of the longest at its level. The top
ports ``scan_in[39:0]`` and ``scan_out[39:0]`` carry the top's chains as 0 to
7 and chain ``c`` of slice ``s`` as ``8 + 4*s + c``. A lockup latch sits
wherever a chain crosses a clock domain or a slice boundary. Stitching must
stay under 3% of the routed signal wirelength. The reset synchronizers, the
TAP controller and the AHB-Lite slave's state and response flops are left
out of the chains, and so are the ECO spare flip-flops (Floorplan, ECO spare
cells).

The ECO spares are not tested. Their inputs are tied and their outputs open,
so no pattern can set or observe them. Counted as two stuck-at faults a
pin, a slice module has 42 pins and 84 faults and a top module 49 pins and
98 faults, which gives 2,940 faults in each slice (35 modules) and
2,254 at the top (23 modules) in releases 1.4 and 1.5, all of them untested.

The scan ports are declared in the RTL from the start, so that the views and
the RTL agree. Flops are swapped to scan flops after the floorplan and
stitched by location after global placement. The clock gates use the ICG's
test enable, driven by ``scan_en``.

In shift, ``scan_en`` is high and the core and fabric clock ports run at
200 MHz. In capture (launch on capture at the functional rates)
``test_mode`` is high. Test mode holds every macro enable low, so the macros'
outputs would stand still and the crossbar behind the read-data registers
could not be launched. In capture mode the read-data registers therefore
load a fold of the macro's multiplexed inputs (address, data and mask bits
combined by exclusive-or onto the 64 read-data bits). That makes the
crossbar launchable and the macro input multiplexers observable. The table
macro's read-data register works the same way.

BIST
----

The BIST controller at the top runs March C- on all 72 macros in parallel,
at the core clock. It sends operation, address, data pattern, mask pattern
and expected pattern down the test distribution tree to every slice. A
collar in each slice compares the read data against the expected pattern,
one edge after the read-data register, and keeps a sticky fail bit per
macro. The register macros have 128 entries, so their collars skip the
operations whose address has bit 7 set, where they would alias entry 0.

March C- does not test the write masks. After it, the controller runs
masked-write passes over the 128 entries of the register macros, which the
table collar ignores:

#. clear every entry;
#. write ones under mask pattern ``P`` (``64'h5555_5555_5555_5555``);
#. read, expecting ``P``;
#. clear every entry;
#. write ones under ``~P``;
#. read, expecting ``~P``.

The run's length follows from the two parts. March C- has ten operations an
address (one write, four read-write pairs and one read), so 256 addresses
take 2,560 cycles. The mask passes take 6 x 128 = 768 cycles, so the run
issues 3,328 operations. The hold and drain at the start and the broadcast,
read and return pipelines at the end (``BCAST_STAGES`` + ``RET_STAGES`` + 5
= 11 edges) add about two dozen cycles on an idle block, which gives about
3,350 cycles from start to done, against the limit of 5,000.

A BIST start is taken only when the block is idle. The block lowers
``iss_ready`` and ``wb_ready``, drains, switches the macro inputs to the BIST
path, runs, and switches back. The run leaves the register file and the
tables undefined and clears the table-valid bit, so the table must be loaded
again. BIST is started and read through both the TAP and AHB-Lite, and the
result is 72 per-macro pass and fail bits. Two starts that meet are served
by one run. The macro models read a fault-injection variable from a
testbench package, so the testbench can show that a broken macro fails and
that only its own bit is set.

Every slice sees each BIST operation at the same edge and returns its fail
bits at the same edge, so the controller times the whole run from one
latency. The BIST start raises ``bist_hold``, which reaches the scheduler
one edge later, and the controller trusts the scheduler's idle flag only
from five edges after the hold rose (the round trip through the west node
and the scheduler's registered ready flags), so a flag left over from
before the hold is never taken. It then raises the BIST select and sends
the first operation one edge later, so the select reaches the macros one
edge ahead of every operation. At the end it samples the fail bits
``BCAST_STAGES`` + ``RET_STAGES`` + 5 edges after the last read, which is
the edge at which the last compare of every slice, slice 7's included, has
reached it, and then drops the select at edge s. The select reaches every
slice's macros at s + 5. The hold on ``iss_ready`` and ``wb_ready`` drops
at s + 1 and reaches the scheduler at s + 2, so the first writeback that
``wb_ready`` allows is accepted at s + 4 and written at its W2, s + 6. A
table access that waited for the run goes out no earlier than s + 6 and
reaches the table at s + 11. Were ``BCAST_STAGES`` larger, the controller
would hold ``bist_hold`` for the difference.

Test distribution
-----------------

The BIST commands, the table access and the table-valid bit go from the
control block at the west end to all eight slices, and the fail bits and
the table read data come back. None of this is on the operand path, so its
stage count is free, and it is built like a clock tree: a balanced tree of
register stages with one latency for every slice. No wire between two
stages is much longer than two slice pitches (235 um).

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Node
     - Where
     - Stages
   * - West
     - centre of slices 0 to 3, x = 273 um
     - broadcast stage 1 (root), stages 2 and 3 toward slices 0 to 3;
       return stage 1 from slices 0 to 3, stage 2, and stage 3 (root)
   * - Middle
     - centre of the slice row, x = 509 um
     - broadcast stage 2 toward the east half; return stage 2 from it
   * - East
     - centre of slices 4 to 7, x = 744 um
     - broadcast stage 3 toward slices 4 to 7; return stage 1 from them

The west half's second stage stands beside its third, only to give both
halves three stages. Each slice registers the broadcast once more at its
pins. ``BCAST_STAGES`` and ``RET_STAGES`` are both 3. The longest wires run
from the control block to the west node (about 250 um), between the nodes
(235 um) and from a node to the far pins of its outer slices (about 235 um,
the table pins of slices 3 and 7 and the BIST pins of slices 0 and 4).

The read-back select travels with the broadcast. Each slice returns its
table read-data register every cycle. The west and east nodes each pick one
of their four slices with bits 1:0 of the select as it arrived at that node,
and the root picks one half with bit 2 of the select as it arrived there.
The select is held steady from the ``TBL_ADDR`` write that sets it until the
next one, so every copy is steady while a read-back returns, and no
single-cycle wire runs from the west end to the middle. The fail bits need
no select. They return through the same stages.

Every control bit of the tree (the BIST select, clear, write and read
strobes, the table-valid bit and the access strobes) and the four handshake
registers are reset with the core, so a core reset in mid-run returns every
slice to the functional path at the first reset edge that reaches the
tree. Addresses, data and the select have no reset. A read-back cut short by
a core reset ends as any core-side access that meets a core reset, as the
interface document's section Resets gives it.

The four handshake levels between the control block and the scheduler
(``bist_hold`` and ``tbl_wait`` toward the middle, ``core_idle`` and
``sfu_quiet`` back) pass one register each at the west node, for the same
reason.

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and
the instructions IDCODE, BIST_START, BIST_STATUS and BYPASS. Its update
requests cross into the core through synchronizers, and an update of a
core-side register is ignored while the core is in reset. The codes and register layouts are in the interface
document.

Floorplan
=========

Slice
-----

A slice is near square, with a core of 111.1 x 109.6 um and an outline of
113.2 x 111.8 um at ``LANES = 4``. Utilization counts standard-cell area
(taps, buffers and the clock tree included, fill and decap not) plus macro
area, over core area, and it is measured on the routed slice. Its target is
62%.

The core is sized from the first synthesis with an allowance for scan
flops, the clock tree and repair, which added 20 to 35% of cell area on
earlier ASAP7 blocks. That synthesis gave 22,642 cells (macros included)
and 3,513 um² of standard cells, of which 5,421 flops take 1,583 um² (the
collectors alone hold 3 x 3 x 4 x 64 = 2,304 bits, the operand outputs 768
and the read data 512). The run record of the first synthesis gives the
details.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Standard cells at first synthesis
     - 3,513 um²
   * - Allowance for scan, clock tree and repair, 30%
     - 1,054 um²
   * - Register macros, 8 x 8.36 x 33.6 um
     - 2,247 um²
   * - Table macro, 16.72 x 42.0 um
     - 702 um²
   * - Total
     - 7,516 um²
   * - Core area at 62%
     - 12,123 um² (110.1 um square)

The macro row sets the width at 111.1 um (see below), a little more than
that, and the estimate comes to 61% on a square core. Sizing at 62% from
the synthesized area alone would end near 73% once scan, the tree and repair
are added, which is why the core carries the allowance and is corrected
after the first routed run. That run, on a square core of 412 rows, measured
61.3%, so the core was cut by six rows to 109.6 um, and the routed slice
then measured 62.1%.

The register macros stand in one row along the north edge, upright, in
pairs whose pin edges face a shared logic channel. Every signal pin of the
macro is on M4 on one long edge, so the west macro of a pair is mirrored
about its vertical axis. Macros are never turned by 90 degrees, since their
pins would then leave M4's direction. Lanes 0 and 1 of the four banks sit in
the west half and lanes 2 and 3 in the east half, so each half's crossbar
serves only its own lanes and its writeback and operand pins line up north
and south. Banks 0 and 1, and banks 2 and 3, stand side by side, because
pair reads use them together.

Each pair channel holds the read-data registers, the BIST multiplexers and
the hold buffers that the macros' 50 ps hold time needs. Its width comes
from the nets that leave it vertically, on M3 (36 nm pitch) and M5 (48 nm
pitch). A pair sends 128 read-data bits south and takes 128 write-data bits
and about 40 address and control nets, about 300 nets in all. A channel of
about 11 um (10.7 um, then rounded onto the pins' track phase) has 297 M3 and
223 M5 tracks. We count half of M3 as taken by the cells' own wiring and a
tenth of M5 by straps, which leaves about 350 tracks, or 86% use. Its cells
(128 read-data flops, about 280 multiplexers and 560 hold buffers) need about
125 um², a third of its 360 um². Every macro's x position is rounded onto the
144 nm step of the M3 and M5 tracks, at the phase at which the router reaches
its M4 pins cleanly. Neighbouring pairs stand back to back on their pinless
edges, so the row is about 4 x (8.36 + 10.7 + 8.36) = 109.7 um wide plus the
rounding, and the widest gap, 1.1 um between the west and east halves, is
far under the 12 um limit for plain channels. With the rounding the row
spans the full 111.1 um core width.

The 16.72 um table macro does not fit in the row. Beside four register
macros it would leave 5.84 um for three pin channels of about 420 pins each.
It stands on the east edge below the row instead, with its pins facing west
into the special-function unit. An 8 um gap between its top and the row
leaves the router room to reach the pins of the east pair above it. The
crossbar and collectors fill the middle, and the operand output registers
form a band along the south edge. Test pins are on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Slice edge
     - Ports
     - Pins
   * - North
     - ``wb_`` (271), ``rd_`` (32), ``xb_`` (45), ``dsp_`` (27), ``tbl_``
       (139), ``bist_`` (27), ``clk``, ``rst_n``, ``rst_done``
     - 544
   * - South
     - ``opd_`` (790), ``sfu_`` (148)
     - 938
   * - West
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - 10

The south and north pins sit on M5 at a pitch of 96 nm, two M5 tracks, so
the 938 south pins take 90 um of the 113 um edge. The west pins sit on M4.

Top
---

The top is one row of eight slices along its long axis. Slices sit 4 um
apart and about 6 um above the south edge, where a strip holds the output
port buffers. A north strip 30 um tall holds the issue register,
pending table, arbiter and collector allocation at its middle, the writeback
registers above each slice, and the east-west grant and BIST buses on M4 and
M6. The west end, about 40 um wide, holds the TAP, the AHB-Lite slave, the
BIST controller and the test pins. Over the slices the top routes only on
M7.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Dimension
     - Value
   * - Width: 40 (west end) + 8 x 113.2 + 7 x 4 + 2 (east end) um and
       margins
     - 979.0 um
   * - Height: 6 + 111.8 + 30 um and margins
     - 149.3 um
   * - Aspect ratio
     - 979 / 149.3 = 6.6, about 7:1

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Top edge
     - Ports
     - Pins
   * - North
     - ``iss_`` (91), ``wb_`` (2,092), ``clk`` and ``rst_n`` (2),
       ``scan_in`` and ``scan_out`` (80)
     - 2,265
   * - South
     - ``opd_`` (6,320), ``sfu_`` (1,184)
     - 7,504
   * - West
     - ``hclk`` and ``hresetn`` (2), ``ahb_`` (86), TAP (5), ``scan_en``
       and ``test_mode`` (2)
     - 95

The south pins face the slices, 938 under each, at the same pitch as the
slice's own south edge. The issue pins sit at the middle of the north edge
beside the pending table, and the writeback data pins above their slices.
The top's first synthesis gave 9,857 cells of its own (1,508 um²) against
the estimate of 25,000, far less than its 38,900 um² outside the slices, so
its outline is set by the slice row and the pins. The south pins take
8 x 90 = 720 um of the 905 um under the slices.

ECO spare cells
---------------

Both levels carry spare gates and flip-flops in their base layers, so that a
logic fix found after the base masks are made can be done in metal alone.
The spares are grouped in small modules. Every input of a module is tied
through one of its own tie cells and every output is left open, so a fix
moves an input from the tie net to a signal and takes an output to its
loads without new cells. The spares are separate from the hold buffers,
which the own hold checks call removable when they have slack to give.

The mix comes from each level's own netlist. The logic functions of release
1.2's routed levels, buffers, delay cells and physical cells left out, are
led by the following (``flow/spare_mix.py`` prints the full table).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Function
     - Slice cells
     - Top cells
     - Commonest drive
   * - ``SDFH`` (scan flip-flop)
     - 5,441 (23%)
     - 4,211 (37%)
     - x1 at both levels
   * - ``INV``
     - 4,924 (21%)
     - 4,131 (36%)
     - x1
   * - ``OA332``
     - 2,001 (8.5%)
     - 171 (1.5%)
     - x1
   * - ``AO32``
     - 1,591 (6.8%)
     - 879 (7.7%)
     - x1
   * - ``NOR2``
     - 1,301 (5.6%)
     - 106 (0.9%)
     - x1
   * - ``OAI21``
     - 1,204 (5.1%)
     - 38 (0.3%)
     - x1
   * - ``AO21``
     - 263 (1.1%)
     - 354 (3.1%)
     - x1
   * - All logic cells
     - 23,433
     - 11,439
     -

A module holds one cell for each kind of change that a late fix usually
needs, of the level's commonest function for it and at its commonest drive
(x1 throughout):

- an inverted polarity: an inverter;
- a gate added to a cone: a NAND2 and a NOR2, so either polarity of term
  can be added, and the level's commonest three-input gate (OAI21 in the
  slice, AO21 at the top);
- a multiplexer on a select: an AO22 with an inverter on the select, since
  synthesis builds multiplexers from AND-OR gates and the kit has none;
- a register with an enable: a scan flip-flop of the type that the scan swap
  uses (``SDFHx1``), whose scan multiplexer serves as the enable (new data
  on SI, the enable on SE) with an inverter feeding QN back to D;
- a wide AND-OR term: the level's commonest complex gate (OA332 in the
  slice, AO32 at the top).

That is three inverters and five gates a module. Flip-flops are then added
in proportion to their share of the level's logic cells: two in the slice,
where they are 23%, and four at the top, where they are 37%. Each module
also has a low tie (``TIELOx1``), which holds every flip-flop input, the
clock included, and a high tie (``TIEHIx1``), which holds every gate input.
Either tie serves a fix that needs a constant.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Module
     - Slice
     - Top
   * - Flip-flops (``SDFHx1``)
     - 2
     - 4
   * - Inverters (``INVx1``)
     - 3
     - 3
   * - ``NAND2x1``, ``NOR2x1``, ``AO22x1``
     - 1 each
     - 1 each
   * - Three-input gate
     - ``OAI21x1``
     - ``AO21x1``
   * - Complex gate
     - ``OA332x1``
     - ``AO32x1``
   * - Ties (``TIELOx1``, ``TIEHIx1``)
     - 1 each
     - 1 each
   * - Area of one module
     - 1.531 um²
     - 2.187 um²

The modules follow the function's cells. The stage after placement bins the
placed cells on a 2 um grid by area, places as many modules as a uniform
layout would need (one to each diamond of 2 x aim² that the occupied bins
cover) by a k-means weighted with that area, and then adds a module at the
middle of any registers still out of reach, until every register is within
the aim. Each site is moved onto the nearest placed cell, so a module stands
in the rows among the logic and never in a macro halo, a plain channel or
empty space. The aim is 16 um in the slice and 40 um at the top, against
limits of 20 um and 50 um (Manhattan distance from a register to a module's
middle), which leaves room for legalization and the registers' later moves.
The modules are legalized with the rest, then locked in place and held
dont_touch, so no later legalization, repair, resizing or hold recovery moves
or uses them. Their area must stay within 2% of the level's standard-cell
area.

The spare flip-flops' clock pins are tied low, off the tree. Hung on leaf
nets, they would be clock sinks: the tree builder would then balance them,
the slice's view would count them into the mean register arrival that the
top's port budgets start from, and they could not be held dont_touch, since
the tree builder stops on a dont_touch flip-flop on its net. They would also
burn clock power for nothing. A fix that uses one moves its clock pin from
the low tie to the nearest leaf net of the tree, which is never far, since
every register is within the module reach, and times the leaf again.

Every spare is named ``eco_spare_m<NN>_<type>_<k>``, with the module number,
the function in lower case and an index (``eco_spare_m07_nor2_0``). Its tie
nets are ``eco_spare_m<NN>_lo`` and ``eco_spare_m<NN>_hi``. A script finds a
module's cells with ``get_cells eco_spare_m07_*`` and one type across the
level with ``get_cells eco_spare_*_sdfh_*``. The hand-off lists every spare
with its module, type and location.

Power
=====

Slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power. A slice has M1 and M2 rails, M5 straps, and M6 straps that are
its supply pins. Its macros' M4 supply pins join the M5 straps. The top adds
M7 straps that land on the slices' M6 pins, then M8 and M9 straps, fed from
bumps on a 50 um grid over the whole top with VDD and VSS alternating in a
checkerboard. Over the 979 x 149 um outline that is 20 columns of three
bumps, 60 in all, half of them VDD. We take each bump's pad as 25 um square,
half the pitch. Each bump feeds its own rail's M9 straps where they cross
its pad footprint (two straps at the 12.5 um strap pitch), so the analysis
has several source points per bump rather than one at its centre.

Static drop is at most 3% per rail at 1.25 times the heavier of the
sustained FP64 workload, the sustained special-function workload and scan
shift. Static drop scales with current, so that is 3 / 1.25 = 2.4% at the
workload's own power. Drops of the two levels add, so we split it.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Share
     - Drop
     - At 0.63 V
   * - Whole block, at 1.25 x load
     - 3.0%
     - 18.9 mV
   * - Whole block, at the load
     - 2.4%
     - 15.1 mV
   * - Top
     - 2.0%
     - 12.6 mV
   * - Each slice
     - 0.4%
     - 2.5 mV

The top takes the larger share because its current comes down from the
bumps through M9, M8 and M7 for every slice. The design review found that
with point sources at the bump centres the top's drop from the slices' macro
power alone would pass 1.9%, so the top takes 2.0% and the bump feed is
spread over the pad footprint. A slice's
current reaches its cells from M6 straps a few microns away, so 0.4% is
enough for it. The M8 and M9 strap widths are sized on a trial grid at the
first full pass.

Each register macro counts 1.8 mW and each table macro 1.0 mW while active,
and 0.1 mW idle, so a slice's macros take 8 x 1.8 + 1.0 = 15.4 mW and the
block's 123 mW. The kit's Liberty power for these macros is a placeholder, so
their power comes from the configured per-macro figures, with run-time copies
of the macro views whose power tables are removed. The workload run prints
the start and end of each phase, and power is taken over the heavier of the
FP64 and special-function phases, never averaged over lighter ones. Scan
shift power is measured by our own simulation and compared with the
functional workload.

Timing
======

At the slow corner (SS, 0.63 V, 100 C) a register-to-register path at
0.833 ns keeps 833 - 25 - 60 = 748 ps, about 750 ps, for logic and wire once
the 25 ps setup uncertainty (3%) and a flop's clock-to-Q and setup (about
60 ps) are taken off. ASAP7 gates take 15 to 25 ps at SS, so a stage holds
about 30 to 40 gate delays, less the 5% derates on cells and nets. Paths from
a register macro lose its 218 ps clock-to-output and paths into it its 50 ps
setup, and the macros take a 10% derate because they have a typical view
only.

The known critical paths are the grant loop, the E1 to E2 long-axis stage,
the crossbar with its BIST multiplexer and a fan-out of 4 to 18 per bit, the
special-function multipliers, and writeback from the pins with its 415 ps
input delay. Long paths are fixed in the RTL first. SLVT cells stay at or
under 25% at each level.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Port
     - External delay
     - Left inside the block
   * - Issue inputs
     - 375 ps
     - 833 - 375 - 25 - 30 = 403 ps to the pending table register
   * - Writeback inputs
     - 415 ps
     - 833 - 415 - 25 - 30 = 363 ps to the W0 registers above each slice
   * - Operand and result outputs
     - 335 ps
     - 833 - 335 - 25 - 45 = 428 ps from the slice's output registers
   * - AHB-Lite, both ways
     - 1.0 ns
     - 2,000 - 1,000 - 60 - 30 = 910 ps on ``fabric_clk``
   * - JTAG pins
     - 5 ns
     - a quarter of the 20 ns ``tck`` period each way
   * - Scan ports
     - 40% of the clock
     - 60% of the clock that times them

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and clocks by
``BUFx4_ASAP7_75t_R``. Outputs see 4 fF, and AHB-Lite, JTAG and scan outputs
10 fF.

The slice's own port budgets follow from the top's floorplan. Every slice
input and output is registered at the slice's edge, so the top gets most of
each period for clock-to-Q and the repeated wire along the long axis.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Slice port
     - External delay
     - Split
   * - North inputs
     - 580 ps
     - The top's register and up to 480 um of repeated wire take 580 ps, and
       833 - 580 - 25 - 30 = 198 ps is left for the slice's pin register
   * - North outputs
     - 550 ps
     - Up to about 235 um of repeated wire to the return's first stage at
       the west or east node, its 4:1 read-data multiplexer and setup
   * - South outputs
     - 450 ps
     - 450 - 335 = 115 ps for the 6 um strip and the top's port buffer,
       and 833 - 450 - 25 - 45 = 313 ps for the slice
   * - Scan ports
     - 40% of the clock
     - As at the top

Clock reference and distribution
--------------------------------

Port budgets count from the mean clock arrival at the registers. In the
hierarchy that is the mean over every register of both levels, at each
corner, because the chip sees one clock pin and balances the neighbouring
pipes to it. The slices hold about 43,600 of the block's 47,700 registers,
so the reference is close to the slices' own mean. The top's tree is
therefore built so that the top's registers arrive with the slices'
registers, and the registers on the block's core-clock port paths, at both
levels, stay within 5% of the period (41.7 ps) of the common mean at every
corner. The signoff command sees the top's own registers only, and once the
trees are balanced its reference agrees with the common one within a few
picoseconds.

Each slice's timing view gives its clock pin's insertion delay as the mean
arrival at its registers, as both its minimum and its maximum clock tree
path (215 ps at SS, 154 ps at TT, 120 ps at FF). The top's tree builder
balances its own registers against the slice pins plus that delay. It is
run without skew on purpose, because with a skew limit it spent that limit
and the later repairs moved the scheduler's registers about 45 ps ahead of
the rest, where its issue-side port budget counts from the mean. After the
tree is built, each leaf of the top's registers whose mean arrival runs
more than 15 ps ahead of the slices' mean at SS gets one buffer in front of
its leaf buffer, which delays it by about 20 ps. The top's view gives the
common mean at each corner as its clock pin's insertion delay, and the
integration notes state it.

Verification
============

The self-checking testbench drives ``opc_top`` and tests the slices in
place. Its workload run issues 256 conflict-free FP32, then 256 FP64, then
256 special-function instructions back to back, then instructions alone with
and without pairs over two cycles, and prints these figures, each counted at
the south port:

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - Line
     - Meaning
     - Limit
   * - ``FIGURE fp32_cycles N``
     - first to one past the last FP32 delivery
     - 256
   * - ``FIGURE fp64_cycles N``
     - the same for FP64
     - 511
   * - ``FIGURE sfu_cycles N``
     - the same for special-function results
     - 1,021
   * - ``FIGURE latency_cycles N``
     - longest L of instructions issued alone and read in one cycle
     - 8
   * - ``FIGURE pair_latency_cycles N``
     - longest L of FP64 instructions issued alone over two cycles
     - 9
   * - ``FIGURE bist_cycles N``
     - BIST start to done
     - 5,000

The workload run (``test=workload``) also prints the start and end of each
phase, which window the activity for power. The other runs are:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Covers
   * - ``test=random`` (seeds 1 to 3)
     - mixed traffic with bank conflicts and writebacks, against the
       testbench's model of the arbiter
   * - ``test=sfu``
     - every function against the model's vectors, the results with no
       valid table, reserved codes, and table access during a stream
   * - ``test=bist``, ``test=bist_fault``, ``test=bist_traffic``
     - a passing run from each side, injected stored-bit and write-mask
       faults with only the faulty macro's bit set, and starts during traffic
   * - ``test=bus``
     - AHB-Lite registers and responses, the table load and readback, and
       the TAP
   * - ``test=reset``
     - each reset alone in mid-traffic, all together at minimum length, in
       each cycle of a crossing, and with an access in the first cycle after
       each one
   * - ``test=rules``
     - each arbitration rule, the read reports, the hazard rule at its
       tightest, and test mode
