=========================
Denpasar-OPC interface
=========================

The operand collector (``opc_top``) takes one decoded warp instruction a cycle
on its north side, reads the instruction's sources from a 512-entry register
file, and delivers three 64-bit operands per lane, or one 32-bit
special-function result per lane, on its south side. Writeback from the
execution pipes also enters on the north side. The top holds eight lane slices
(``opc_slice``), each with ``LANES`` lanes, plus the issue logic, the
arbiter, the AHB-Lite slave, the TAP and the BIST controller at its west end.

This document gives what can be seen at the ports and registers of both
levels. It describes two revisions, which differ in the AHB-Lite slave's
``ID`` and ``STATUS`` registers: revision 1 (``ID`` reads ``32'h4F50_4301``,
releases 1.0 to 1.3) and revision 2 (``ID`` reads ``32'h4F50_4302``, releases
1.4 and 1.5), which adds ``STATUS.ahb_error``. Revision 1 also differs in three
behaviours, for which this document gives revision 2's: a fabric reset
during a table access, a one-edge ``hresetn``, and a loaded table word whose
quadratic leaves [0, 2) (see the integration notes, section Revision 2).
Elsewhere, where this document gives no revision, a statement holds for
both. Sizes come from ``opc_pkg`` and are shown at ``LANES = 4``, where the
warp is 32 lanes wide (``WARP = 32``). At ``LANES = 2`` every per-lane bus
narrows to 16 lanes and nothing else at the ports changes.

Conventions
===========

A transfer takes place at a rising edge of its clock at which both valid and
ready are high. Edges are numbered from the one that accepts an instruction
(E0). Cycle n is the cycle that edge n closes, so a register loaded at edge k
shows its value in cycle k + 1. A latency of L cycles means that an
instruction accepted at the end of cycle n has its result on the output port
in cycle n + L.

Lane ``l`` of a per-lane bus of width W per lane occupies ``[W*l +: W]``.
Warp lane ``l`` belongs to slice ``l / LANES``. Per-slice fields at the top
are packed the same way, so slice ``s`` drives ``opd_tag[6*s +: 6]``.
Resets are active low. All outputs are driven from registers unless the
tables say otherwise.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 62

   * - Clock
     - Port
     - Period
     - Logic it times
   * - ``core_clk``
     - ``clk``
     - 0.833 ns
     - Everything in the slices, the issue, arbiter and operand path at the
       top, the BIST controller and the table control
   * - ``fabric_clk``
     - ``hclk``
     - 2.0 ns
     - AHB-Lite slave and the fabric-side registers
   * - ``tck``
     - ``tck``
     - 20 ns
     - TAP controller and its data registers

The three clocks are asynchronous to each other. In scan shift the ``clk``
and ``hclk`` ports run at 5.0 ns.

Top-level ports
===============

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Core reset, asserted asynchronously, released through a two-stage
       synchronizer on ``clk``
   * - ``hclk``
     - 1
     - in
     - Fabric clock
   * - ``hresetn``
     - 1
     - in
     - Fabric reset, asserted asynchronously and released synchronously to
       ``hclk`` as AHB gives it, with the AHB-Lite input budget
   * - ``test_mode``
     - 1
     - in
     - Scan test. Holds every macro enable low and makes the read-data
       registers load a fold of the macro inputs. Low in functional use.
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable, also the test enable of every clock gate. Low in
       functional use.
   * - ``scan_in``
     - 40
     - in
     - Chain inputs. Chains 0 to 7 are the top's own, chain ``8 + 4*s + c``
       is chain ``c`` of slice ``s``.
   * - ``scan_out``
     - 40
     - out
     - Chain outputs, numbered as ``scan_in``. Driven 0 in the RTL and by the
       chains after stitching.

Issue port (``core_clk``)
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``iss_valid``
     - 1
     - in
     - An instruction is offered
   * - ``iss_ready``
     - 1
     - out
     - Registered, and forced low at once while the synchronized core reset
       is low. High when the pending table can take an instruction at the
       coming edge. It does not depend on ``iss_valid``. An entry is freed by
       the dispatch registered at edge k and can take an instruction at edge
       k + 1.
   * - ``iss_kind``
     - 2
     - in
     - 0 FP32, 1 FP64, 2 special function, 3 reserved (handled as FP32)
   * - ``iss_func``
     - 3
     - in
     - Special function, read when ``iss_kind`` is 2 (see below)
   * - ``iss_src_en``
     - 3
     - in
     - Bit ``i`` set reads source ``i``. A source whose bit is clear
       delivers a zero operand.
   * - ``iss_src0``, ``iss_src1``, ``iss_src2``
     - 9 each
     - in
     - Source registers. For FP64, bit 0 is ignored and the pair
       ``r & ~1``, ``r | 1`` is read.
   * - ``iss_dst``
     - 9
     - in
     - Destination register, passed through to ``opd_dst`` or ``sfu_dst``
   * - ``iss_tag``
     - 6
     - in
     - Tag, passed through to ``opd_tag`` or ``sfu_tag`` and reported on
       ``iss_rd_tag``
   * - ``iss_mask``
     - 32
     - in
     - Lane mask, passed through to ``opd_mask`` or ``sfu_mask``
   * - ``iss_rd_done``
     - 1
     - out
     - Registered. One-cycle pulse reporting read completion (see Read
       completion).
   * - ``iss_rd_tag``
     - 6
     - out
     - Registered. Tag of the instruction reported by ``iss_rd_done``.

Writeback port (``core_clk``)
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``wb_valid``
     - 1
     - in
     - A writeback is offered
   * - ``wb_ready``
     - 1
     - out
     - Registered, and forced low at once while the synchronized core reset
       is low. Low only while the core is in reset or not yet ready, and
       around a BIST run.
   * - ``wb_wide``
     - 1
     - in
     - 0 writes the low half of each lane to register ``wb_dst``. 1 writes
       the pair ``wb_dst & ~1`` (low half) and ``wb_dst | 1`` (high half).
   * - ``wb_dst``
     - 9
     - in
     - Destination register
   * - ``wb_mask``
     - 32
     - in
     - Lane write mask. A lane whose bit is clear keeps its old value.
   * - ``wb_data``
     - 2048
     - in
     - 64 bits per lane. For a 32-bit writeback the high half is ignored.

Operand port (``core_clk``, south)
----------------------------------

Every slice drives its own copy of the per-instruction fields. The eight
copies are equal in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``opd_valid``
     - 8
     - out
     - Bit ``s`` from slice ``s``. High for one cycle per FP32, FP64 or
       reserved-kind instruction. Never high for a special-function
       instruction.
   * - ``opd_tag``
     - 8 x 6
     - out
     - ``iss_tag`` of the instruction
   * - ``opd_kind``
     - 8 x 2
     - out
     - ``iss_kind`` of the instruction
   * - ``opd_dst``
     - 8 x 9
     - out
     - ``iss_dst`` of the instruction
   * - ``opd_mask``
     - 32
     - out
     - ``iss_mask`` of the instruction
   * - ``opd_a``, ``opd_b``, ``opd_c``
     - 2048 each
     - out
     - Sources 0, 1 and 2, 64 bits per lane (see Operand contents)

The south ports have no backpressure. While ``opd_valid`` is low the other
``opd_*`` outputs are not specified and must not be checked.

Special-function port (``core_clk``, south)
-------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``sfu_valid``
     - 8
     - out
     - Bit ``s`` from slice ``s``. High for one cycle per special-function
       instruction, when all its lanes are done.
   * - ``sfu_tag``
     - 8 x 6
     - out
     - ``iss_tag`` of the instruction
   * - ``sfu_dst``
     - 8 x 9
     - out
     - ``iss_dst`` of the instruction
   * - ``sfu_mask``
     - 32
     - out
     - ``iss_mask`` of the instruction
   * - ``sfu_result``
     - 1024
     - out
     - 32-bit FP32 result per lane

AHB-Lite port (``fabric_clk``, west)
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``ahb_hsel``
     - 1
     - in
     - Slave select
   * - ``ahb_haddr``
     - 12
     - in
     - Byte address
   * - ``ahb_htrans``
     - 2
     - in
     - IDLE, BUSY, NONSEQ or SEQ. Only NONSEQ and SEQ start a transfer.
   * - ``ahb_hwrite``
     - 1
     - in
     - 1 write, 0 read
   * - ``ahb_hsize``
     - 3
     - in
     - Only ``3'b010`` (word) is accepted. Other sizes get ERROR.
   * - ``ahb_hwdata``
     - 32
     - in
     - Write data, in the data phase
   * - ``ahb_hready``
     - 1
     - in
     - Previous transfer complete on the bus
   * - ``ahb_hrdata``
     - 32
     - out
     - Read data
   * - ``ahb_hreadyout``
     - 1
     - out
     - Low to insert wait states
   * - ``ahb_hresp``
     - 1
     - out
     - 0 OKAY, 1 ERROR (two-cycle response)

TAP (``tck``, west)
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``tck``
     - 1
     - in
     - Test clock
   * - ``tms``
     - 1
     - in
     - Mode select, sampled on the rising edge of ``tck``
   * - ``tdi``
     - 1
     - in
     - Data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - 1
     - out
     - Data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - 1
     - in
     - TAP reset, clears the controller asynchronously

Issue and operand delivery
==========================

Instruction kinds and functions
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - ``iss_kind``
     - Kind
     - Delivery
   * - 0
     - FP32
     - ``opd_*``, at most one instruction a cycle
   * - 1
     - FP64
     - ``opd_*``, at most one instruction every two cycles
   * - 2
     - Special function
     - ``sfu_*``, at most one instruction every ``LANES`` cycles
   * - 3
     - Reserved
     - Handled exactly as FP32, and ``opd_kind`` shows 3

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - ``iss_func``
     - Function
     - Result per lane, for argument x
   * - 0
     - RCP
     - 1 / x
   * - 1
     - RSQ
     - 1 / sqrt(x)
   * - 2
     - LOG2
     - log2(x)
   * - 3
     - EXP2
     - 2 to the power x
   * - 4
     - SIN
     - sin(2 pi x), with x in revolutions
   * - 5
     - COS
     - cos(2 pi x), with x in revolutions
   * - 6, 7
     - Reserved
     - ``32'h7FC0_0000`` (canonical quiet NaN) on every lane

The argument domains, the special cases (zero, infinity, NaN, denormals) and
the error bound against exact results are given in the specification,
section Special-function unit. Denormal arguments and results are flushed to
zero.

Operand contents
----------------

Register ``r`` is read as one 32-bit value per lane. The operand seen on
``opd_a``, ``opd_b`` or ``opd_c`` for source ``i`` is:

.. list-table::
   :header-rows: 1
   :widths: 26 16 29 29

   * - Kind
     - ``iss_src_en[i]``
     - Bits 31:0 of each lane
     - Bits 63:32 of each lane
   * - FP32 or reserved
     - 1
     - register ``iss_src<i>``
     - 0
   * - FP64
     - 1
     - register ``iss_src<i> & ~1``
     - register ``iss_src<i> | 1``
   * - FP32, FP64 or reserved
     - 0
     - 0
     - 0

Operands are delivered on every lane, whatever ``iss_mask`` holds. A lane
whose mask bit is clear carries the register contents like any other.

A special-function instruction reads source 0 only, whatever
``iss_src_en[2:1]`` hold. Its argument is the low 32 bits of that source, so
an instruction with ``iss_src_en[0]`` clear computes its function of +0.
Special-function instructions never appear on ``opd_*``.

For example, an FP64 instruction with ``iss_src0 = 9``, ``iss_src1 = 20`` and
``iss_src_en = 3'b011`` delivers registers 8 and 9 on ``opd_a``, registers 20
and 21 on ``opd_b``, and zero on ``opd_c``.

Latency and rate
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Instruction, issued alone with no bank conflict
     - Latency
     - Limit
   * - FP32, reserved kind, or FP64 whose reads fit in one cycle
     - 7
     - 8
   * - FP64 whose pairs need two cycles of reads (for example three pairs)
     - 8
     - 9
   * - Special function, to ``sfu_valid``
     - 7 + ``SFU_LAT`` (19, or 17 at ``LANES = 2``)
     - stated here only

"No bank conflict" means that no other read, of this or another instruction,
needs the same bank in the same cycle. An instruction with three FP32
sources in one bank, for example, needs three cycles of reads and has a
latency of 9. The read schedule that the arbiter follows under conflicts is
given in Arbitration below, and every instruction's latency follows from it:
the last read granted at edge g gives operands in cycle g + 6 or later.

Instructions are dispatched in acceptance order, and each of ``opd_*`` and
``sfu_*`` delivers in that order. FP32 and FP64 instructions accepted after a
special function can be delivered before its result. Two FP64 instructions
are dispatched at least two cycles apart, and two special-function
instructions at least ``LANES`` cycles apart. A stream of conflict-free
instructions of one kind is therefore delivered at one a cycle (FP32), one
every two cycles (FP64) or one every ``LANES`` cycles (special function). For
256 instructions, the count from the first delivery to one past the last is
256, 511 and 1021 at ``LANES = 4``.

An instruction with no sources enabled still takes a collector and is
delivered in order with zero operands. It counts as read from the edge that
accepts it.

Writeback
=========

A writeback accepted at edge w is registered at the top (W0, edge w), again
at the slice's north pins (W1, edge w + 1), and written into the register
macros at edge w + 2. Every lane whose ``wb_mask`` bit is set is written.
An instruction accepted at edge t makes its first read at edge t + 3, so it
sees every writeback accepted at edge t or earlier.

``wb_ready`` is high in normal operation, so the pipes may write back one
warp register (or pair) every cycle. Neither ``wb_ready`` nor ``iss_ready``
depends on its valid, and neither port looks at its valid in a cycle in which
its ready is low, so the sender may change or withdraw an offer that has not
been taken.

Writeback hazard rule
---------------------

The block does not detect a writeback to a register that an accepted
instruction has still to read. The issue side must not send one. A
writeback to register r may be offered once ``iss_rd_done`` has reported
every accepted instruction that reads r (that instruction or a younger one
named on ``iss_rd_tag``), in the cycle in which the report is seen or later.
Such a writeback is written at least two edges after the last read of r.

Read completion
===============

``iss_rd_done`` is high for one cycle whenever the instruction that it
reports changes. ``iss_rd_tag`` then names the youngest instruction for which
that instruction and every older one have had all their reads granted. The
report is registered one edge after the grant (edge g + 1 for a last read
granted at edge g), and the register read itself happens at edge g + 2.

Reports are always in acceptance order. Examples, with A older than B:

* A and B have their last reads granted at the same edge. One pulse names B,
  and A is never named alone.
* B finishes its reads before A. Nothing is reported for B until A finishes,
  and then one pulse names B.
* A finishes, and B finishes one cycle later. Two pulses in consecutive
  cycles name A and then B.

Arbitration and collectors
==========================

Accepted instructions wait in a pending table of four entries kept in age
order. In every cycle each of the four banks grants at most one read. Bank
``b`` holds registers with ``r[1:0] = b`` at entry ``r[8:2]``, so the pair of
an FP64 source lies in banks 0 and 1 or in banks 2 and 3 at one entry.

The rules below fix the grants exactly, and the testbench has a case for
each:

#. A bank grants the oldest request on it. Age is the instruction's age,
   then its source index (0, 1, 2), then, for a pair, its low half before its
   high half.
#. Pair reads and single reads have equal weight. Age alone decides between
   them.
#. A pair takes both banks in one cycle when both are free for it. Otherwise
   each half is granted on its own in the first cycle that its bank is free
   for it, and the other half follows in a later cycle.
#. Sources of one instruction that name the same register (for FP64, the
   same pair) are read once, and that read fills every operand that names
   it. Equal registers in different instructions are read separately.
#. An instruction gets a collector at its first grant. Each slice has three
   collectors, and the lowest free one is taken. A collector is free from the
   cycle after the one in which its dispatch was registered. An instruction
   that cannot get a collector is not granted in that cycle, and its
   requests do not block younger instructions' reads.
#. An instruction is dispatched in the first cycle, from that of its last
   grant on, that acceptance order and the spacings given under Latency and
   rate allow.

For example, instruction A (older) reads r5 as FP32 and instruction B reads
the pair r4, r5 as FP64, both pending in one cycle. Bank 1 grants A's r5 and
bank 0 grants B's r4 in that cycle, and B's r5 is granted in the next cycle.
A and B are not merged, because merging is within one instruction.

Special-function path
=====================

A special-function instruction is dispatched like the others, and its source
is copied into the slice's special-function unit at dispatch, so its
collector is free at once. The unit works on one lane a cycle and presents
all lanes of the instruction together on ``sfu_*``. Results are computed
on every lane, whatever ``iss_mask`` holds.

The unit reads its coefficients from a 256 x 64 single-port table in each
slice, loaded over AHB-Lite (see Table load). The table is valid once a
complete load has been written and until the next core reset, BIST start or
incomplete load. While the table is not valid, every lane's result is
``32'h7FC0_0000``, delivered with the usual latency and with ``sfu_valid``
high. While ``sfu_valid`` is low the other ``sfu_*`` outputs are not
specified.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Writeback accepted at edge w, and a read of the same register sampled
       by the macro at edge w + 2
     - The read returns the old or the new value, and either is correct. The
       issue side must never cause it (see Writeback hazard rule), and the
       testbench reports it as an issue-side error. Reads sampled before
       w + 2 return the old value and reads after it the new one.
   * - Writeback accepted at or before the edge that accepts an instruction
       reading the same register
     - The instruction reads the new value.
   * - Two writebacks to one register in successive cycles
     - Both are written in acceptance order. Each lane ends with the value
       of the last writeback whose mask bit was set for it.
   * - Several instructions finish reading in one cycle
     - One ``iss_rd_done`` pulse names the youngest.
   * - A younger instruction finishes reading before an older one
     - No report until the older one finishes (see Read completion).
   * - Two reads request one bank in one cycle
     - The older wins (rule 1). The other is granted in a later cycle.
   * - A pair read meets a single read on one of its banks
     - Age decides, with equal weight (rule 2). The pair's other half is
       granted in the same cycle if its bank is free (rule 3).
   * - Sources of one instruction name the same register
     - One read fills every operand that names it (rule 4).
   * - No collector is free
     - The instruction waits, and delivery order is kept.
   * - BIST start from the TAP and from AHB-Lite in the same core cycle
     - One BIST run serves both. A start from either side while a run is
       waiting or busy is ignored, and the AHB-Lite write still ends OKAY.
   * - BIST start while instructions are in flight
     - ``iss_ready`` and ``wb_ready`` fall, and every instruction and
       writeback already accepted is completed and delivered. The run
       starts once the block is idle. A special-function instruction accepted
       before a BIST start returns its table result or the quiet NaN.
   * - AHB-Lite table access while special-function instructions read the
       table
     - The access waits (``ahb_hreadyout`` low) until every special-function
       instruction already dispatched has finished its table reads.
       Special-function instructions not yet dispatched wait for the access.
       Neither sees the other's data.
   * - Special-function instruction while the table is not valid
     - ``32'h7FC0_0000`` on every lane, with the usual latency.
   * - Table write (a ``TBL_WDATA_HI`` commit) while special-function
       instructions are in flight
     - The write waits until every instruction already dispatched has read
       the table, so those return results from the table as it was. An
       instruction takes ``tbl_valid`` as it stands when the unit captures
       its arguments, so every instruction dispatched after a commit that
       clears ``tbl_valid`` returns the quiet NaN until the 256th commit.
   * - AHB-Lite table access during a BIST run
     - A commit or readback waits, with ``ahb_hreadyout`` low, until the run
       ends. The other core-side registers answer during a run.
   * - BIST start while an AHB-Lite table access waits
     - The run waits until the access has finished.
   * - Core reset while an AHB-Lite access to a core-side register waits
     - The access ends in ERROR, and may or may not have been performed. A
       request that was already high when the core reset ended is refused
       with ERROR rather than performed.
   * - Fabric reset while an access to a core-side register is in flight
     - The access is performed once or not at all, and the core never
       performs it later. A commit or readback that has not yet gone out to
       the table is dropped, and one that has gone out is performed. After a
       cut readback, ``TBL_RDATA_HI`` holds either the earlier readback's
       high word or the cut one's. Every access after the reset is answered
       with its own answer, at any ratio of the ``clk`` and ``hclk``
       frequencies.
   * - TAP BIST start while the core is in reset, or while an earlier TAP
       start is still crossing
     - Ignored
   * - Revision 2: an ERROR response and a write that clears
       ``STATUS.ahb_error`` in the same ``hclk`` cycle
     - The bit is set: the set wins, so no error is lost. Only one transfer
       is in its data phase at a time, so a clearing write, which ends OKAY,
       never shares a cycle with another transfer's ERROR response.
   * - Revision 2: a write to ``STATUS`` with bit 5 at 1 that ends in ERROR
       (one that is not a word, for example)
     - The write asks for a clear and ends in ERROR in the same transfer. The
       bit is set, as for any ERROR response.
   * - Revision 2: a core reset while ``STATUS.ahb_error`` is set
     - The bit stays set. Accesses to core-side registers during the reset
       end in ERROR and set it again.

AHB-Lite registers
==================

All registers are 32 bits wide and take word accesses only. Registers marked
"fabric" answer after one wait state. Registers marked "core" live in the
core clock domain, and an access to them crosses to ``core_clk`` by a
four-phase request and acknowledge handshake, with ``ahb_hreadyout`` low
until the answer returns. Such an access takes several ``hclk`` cycles, and
the testbench must not assume a fixed number of wait states.

.. list-table::
   :header-rows: 1
   :widths: 9 16 7 8 60

   * - Address
     - Name
     - Access
     - Side
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - fabric
     - Revision 1: ``32'h4F50_4301``. Revision 2: ``32'h4F50_4302``.
   * - 0x004
     - ``STATUS``
     - RO; bit 5 W1C in revision 2
     - fabric
     - Bit 0 ``core_reset`` (core in reset or not yet ready), bit 1
       ``tbl_valid``, bit 2 ``bist_busy``, bit 3 ``bist_done``, bit 4
       ``bist_pass`` (every macro passed, valid while ``bist_done`` is set).
       Synchronized copies of core-side state. Revision 2 adds bit 5
       ``ahb_error`` (see ERROR record); in revision 1 it reads 0. Bits 31:6
       read 0.
   * - 0x008
     - ``BIST_CTRL``
     - RW
     - core
     - Writing 1 to bit 0 requests a BIST start. Reads 0.
   * - 0x010
     - ``BIST_FAIL0``
     - RO
     - core
     - Fail bits of macros 0 to 31. All fail bits read 0 until a run is
       done.
   * - 0x014
     - ``BIST_FAIL1``
     - RO
     - core
     - Fail bits of macros 32 to 63. At ``LANES = 2`` the fail bits are
       39:0, so bits 31:8 read 0.
   * - 0x018
     - ``BIST_FAIL2``
     - RO
     - core
     - Fail bits of macros 64 to 71 in bits 7:0. Reads 0 at ``LANES = 2``.
   * - 0x020
     - ``TBL_ADDR``
     - RW
     - core
     - Bits 7:0 table entry, bits 10:8 slice for readback. A write also
       restarts the load count. Reads return the current entry in bits 7:0
       and the slice in bits 10:8, and each commit advances the entry.
   * - 0x024
     - ``TBL_WDATA_LO``
     - RW
     - core
     - Low 32 bits of the next table word
   * - 0x028
     - ``TBL_WDATA_HI``
     - WO
     - core
     - A write commits ``{TBL_WDATA_HI, TBL_WDATA_LO}`` to entry
       ``TBL_ADDR[7:0]`` of all eight tables, then increments the entry
       (wrapping from 255 to 0)
   * - 0x02C
     - ``TBL_RDATA_LO``
     - RO
     - core
     - A read reads entry ``TBL_ADDR[7:0]`` of slice ``TBL_ADDR[10:8]`` and
       returns bits 31:0. Bits 63:32 are latched.
   * - 0x030
     - ``TBL_RDATA_HI``
     - RO
     - core
     - Bits 63:32 latched by the last ``TBL_RDATA_LO`` read

Macro ``m`` of slice ``s`` has fail bit ``9*s + m`` (``s*MACROS + m``).
Within a slice, register macro ``j`` of bank ``b`` is ``m = 2*b + j``
(``b*RF_PER_BANK + j``), and the table macro is ``m = 8``.

Responses
---------

A transfer gets a two-cycle ERROR response when any of these holds:

* ``ahb_hsize`` is not ``3'b010``;
* the address is not one of the registers above (for example 0x00C,
  0x01C, 0x034 or 0x040) or is not word aligned;
* the register is on the core side and the core is in reset or not yet
  ready (``STATUS.core_reset`` set).

Every other transfer ends OKAY. A write to a read-only register changes
nothing, and a read of ``BIST_CTRL`` or ``TBL_WDATA_HI`` returns 0.

ERROR record (revision 2)
-------------------------

``STATUS`` bit 5, ``ahb_error``, records that a transfer ended in ERROR, so
that software can see it after the response has passed.

* Every transfer that ends in an ERROR response sets the bit, whatever the
  cause in the list above. The bit reads 1 from the second cycle of that
  response on, so the next transfer already sees it.
* A write to ``STATUS`` with bit 5 at 1 clears the bit, and that write ends
  OKAY. A write to ``STATUS`` with bit 5 at 0 changes nothing. Bits 4:0 of
  ``STATUS`` stay read-only, and a write leaves them as they are.
* A fabric reset (``hresetn`` low) clears the bit. A core reset (``rst_n``
  low) leaves it as it is.
* Where a set and a clear meet, the set wins (see Where requests meet).

In revision 1, bit 5 reads 0, and a write to ``STATUS`` changes nothing.

Table load and readback
-----------------------

A load is a write of 0 to ``TBL_ADDR`` followed by 256 pairs of writes to
``TBL_WDATA_LO`` and ``TBL_WDATA_HI``. The 256th commit since the last
``TBL_ADDR`` write sets ``tbl_valid``. Every other commit clears it, and so do
a core reset and a BIST start. A core reset or a BIST start also ends a load
in progress, so only a load begun by a ``TBL_ADDR`` write after it sets
``tbl_valid``. A ``TBL_ADDR`` write alone leaves it as it is.
A commit reaches all eight tables at once, and ``TBL_ADDR`` then reads back
the next entry.

A readback writes ``TBL_ADDR`` with the entry and slice, reads
``TBL_RDATA_LO``, then reads ``TBL_RDATA_HI``. Note that the ``TBL_ADDR``
write also restarts the load count, so a readback between commits of a load
makes that load incomplete, while a readback after a complete load keeps
``tbl_valid`` set. A commit or readback waits for the special-function reads
already dispatched (at most ``2 + SFU_TBL_OFFSET + LANES`` core cycles) and
for a BIST run in progress.

TAP
===

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register.
``trst_n`` puts it into Test-Logic-Reset with IDCODE selected, as does five
``tck`` cycles with ``tms`` high. Capture-IR loads ``4'b0001``. Data
registers shift least significant bit first, from ``tdi`` towards ``tdo``,
and ``tdo`` changes on the falling edge of ``tck``. It shows bit 0 of the
register being shifted in Shift-IR and Shift-DR and is low in every other
state, so it is known from ``trst_n`` on.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - IR
     - Instruction
     - DR bits
     - Contents
   * - 4'h1
     - IDCODE
     - 32
     - ``32'h10C0_0001``
   * - 4'h8
     - BIST_START
     - 1
     - Update-DR with 1 requests a BIST start. Ignored while the core is in
       reset or not yet ready, and while an earlier request is still
       crossing to the core.
   * - 4'h9
     - BIST_STATUS
     - 76
     - Loaded at Capture-DR. ``8 x MACROS`` fail bits (0 until a run is
       done), then done, busy, ``tbl_valid`` and ``core_reset`` (76 bits at
       ``LANES = 4``, with done at bit 72, and 44 at ``LANES = 2``). Every
       bit is a synchronized copy of core state.
   * - 4'hF, others
     - BYPASS
     - 1
     - Captures 0

BIST
====

A BIST start from either side is taken while no run is waiting or busy and
the core is ready. It clears ``bist_done`` and ``tbl_valid`` and sets
``bist_busy``. The block then lowers ``iss_ready`` and ``wb_ready``, lets
every accepted instruction and writeback finish (and any table access that
is waiting), switches the macro inputs to the BIST path, clears every fail
bit, runs, and switches back. The run is March C- over 256 addresses on all
72 macros at once (register macros skip the addresses with bit 7 set),
followed by masked-write passes over 128 addresses on the register macros,
3,328 operation cycles in all. On an idle block a run takes about 3,350 core
cycles from start to done, against a limit of 5,000.

When the run ends, ``bist_busy`` falls, ``bist_done`` rises, and each macro's
fail bit is set if any of its reads missed. ``iss_ready`` and ``wb_ready``
rise again. The register file and the tables hold undefined data, so the
table must be loaded again before special-function results are valid.

Resets
======

Each domain has its own reset, and a reset of one domain alone leaves the
other two running.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Clears
     - Seen by the other domains
   * - ``rst_n``
     - The pending table, every pipeline and collector in the top and the
       slices, the special-function units, the BIST controller (``bist_done``
       and the fail bits), the table control with its load count, its entry
       and slice, and ``tbl_valid``. ``TBL_WDATA_LO`` keeps its value.
       Instructions and writebacks in flight are lost. The register file and
       the tables keep their contents, but the table must be loaded again
       since ``tbl_valid`` is cleared.
     - ``STATUS.core_reset`` and TAP status bit 75 are set. A core-side
       AHB-Lite access that is waiting ends in ERROR, and so does every new
       one until the core is ready. A TAP BIST start that is crossing, or
       that is updated meanwhile, is dropped.
   * - ``hresetn``
     - The AHB-Lite slave (its state and response flops asynchronously) and
       the fabric side of its handshake
     - A core-side access in flight is either performed once or not at all,
       never later. Core traffic, a BIST run and a table load in progress
       carry on.
   * - ``trst_n``
     - The TAP controller, its instruction register (IDCODE), its BIST
       start request and ``tdo``, asynchronously, with ``tck`` running or
       stopped
     - A BIST start request that is crossing is either taken once or
       dropped. A run already started carries on.

No port takes a transfer while the logic behind it is in reset:

* ``iss_ready`` and ``wb_ready`` are low at every rising edge of ``clk`` at
  which ``rst_n`` is low, and stay low after it rises until every slice
  reports that its reset has passed through all its pipelines. Instructions
  in flight when ``rst_n`` falls are lost, and a writeback taken in the last
  two edges before it falls may or may not be written. The readies come back
  at the seventh rising edge of ``clk`` after the first one at which
  ``rst_n`` is high, and a transfer can be taken in the first cycle in which
  they are high.
* ``opd_valid`` and ``sfu_valid`` can still rise at the first three rising
  edges of ``clk`` after ``rst_n`` falls, because the slices take the reset
  two edges after the top, and ``iss_rd_done`` at the first. Each such
  delivery is a complete and correct one for an instruction accepted before
  the reset. From then on they stay low until new instructions arrive.
* While ``hresetn`` is low the AHB-Lite slave takes no transfer and holds
  ``ahb_hreadyout`` high with OKAY, from the moment it falls. An access whose
  address phase is in the first ``hclk`` cycle after ``hresetn`` rises is
  taken. Its data phase is held with ``ahb_hreadyout`` low until the internal
  fabric reset ends, two ``hclk`` edges after ``hresetn`` rises, and it then
  completes normally.
* While ``trst_n`` is low the TAP stays in Test-Logic-Reset and updates
  nothing. It also ignores the first two rising edges of ``tck`` after
  ``trst_n`` rises, while its reset synchronizer releases.

Minimum reset lengths
---------------------

A reset must be low for at least the number of rising clock edges below.
Each length comes from the reset synchronizers and the handshakes in the
control block. No reset needs edges of a clock other than its own, because
every crossing recovers from a reset of one side through its own request
and acknowledge levels.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Reason
   * - ``rst_n``
     - 1 edge of ``clk``
     - The synchronizer clears at once and stays low for two more edges
       after ``rst_n`` rises. The registered copies carry that to the top's
       logic and to every slice, and each pipeline there is cleared at one
       edge. A request from the fabric side that was already high during the
       reset is refused with ERROR afterwards.
   * - ``hresetn``
     - 1 edge of ``hclk``
     - ``hresetn`` clears the slave's state and response flops
       asynchronously, and the synchronized fabric reset, which stays low
       for two more edges, cuts its request to the core. ``hresetn`` must
       still be released synchronously to ``hclk``. The slave withdraws a
       cut request only once the core side has seen it, and sends the next
       one only once the core side has seen it fall, so after a fabric reset
       the first core-side access can take a few more wait states.
   * - ``trst_n``
     - none
     - The TAP is cleared asynchronously, with ``tck`` running or not.

The testbench applies each reset alone in mid-traffic, all three together,
at these lengths, and with an access in the first cycle after each one ends.

Slice ports
===========

``opc_slice`` is a hardened block instantiated eight times by the top, with
no parameter overrides. Every input except the clock and ``rst_n`` is
registered at the slice's pins (edge E2 for grants), and every output is
driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 16 10 6 68

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core clock
   * - ``rst_n``
     - 1
     - in
     - Synchronous core reset from the top, active low. One edge low
       clears the slice.
   * - ``rst_done``
     - 1
     - out
     - The slice's reset has passed through every pipeline. It follows
       ``rst_n`` two edges later, because one registered copy of ``rst_n``
       resets every pipeline of the slice at the same edge.
   * - ``test_mode``
     - 1
     - in
     - Macro enables held low, read-data registers load a fold of the macro
       inputs
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - Scan chains. ``scan_out`` is 0 in the RTL.
   * - ``wb_valid``
     - 1
     - in
     - Writeback valid, from the top's W0 register
   * - ``wb_wide``, ``wb_dst``
     - 1, 9
     - in
     - As at the top
   * - ``wb_mask``
     - 4
     - in
     - This slice's lanes of the write mask
   * - ``wb_data``
     - 256
     - in
     - This slice's lanes of the write data
   * - ``rd_en``
     - 4
     - in
     - Read enable, one bit per bank
   * - ``rd_addr``
     - 4 x 7
     - in
     - Entry per bank, bank ``b`` at ``[7*b +: 7]``
   * - ``xb_op``
     - 9 x 3
     - in
     - Slot operation, slot ``s = 3*collector + source`` at ``[3*s +: 3]``
       (table below)
   * - ``xb_bank``
     - 9 x 2
     - in
     - Bank per slot, the even bank for pair operations
   * - ``dsp_valid``
     - 1
     - in
     - Dispatch collector ``dsp_coll``
   * - ``dsp_coll``
     - 2
     - in
     - Collector 0 to 2
   * - ``dsp_kind``, ``dsp_func``, ``dsp_tag``, ``dsp_dst``
     - 2, 3, 6, 9
     - in
     - Fields of the dispatched instruction
   * - ``dsp_mask``
     - 4
     - in
     - This slice's lanes of the lane mask
   * - ``tbl_valid``
     - 1
     - in
     - Level, the table holds a complete load
   * - ``tbl_req``, ``tbl_we``
     - 1, 1
     - in
     - One-cycle table access, write when ``tbl_we`` is set. The top sends
       none that can meet a special-function table read.
   * - ``tbl_addr``, ``tbl_wdata``
     - 8, 64
     - in
     - Table entry and write data
   * - ``tbl_rdata``
     - 64
     - out
     - Read data, registered two edges after the slice registers
       ``tbl_req``
   * - ``bist_mode``
     - 1
     - in
     - Macro inputs switched to the BIST path
   * - ``bist_clr``
     - 1
     - in
     - Clear the fail bits
   * - ``bist_we``, ``bist_re``
     - 1, 1
     - in
     - March write and read operation
   * - ``bist_addr``
     - 8
     - in
     - March address. Register collars skip addresses with bit 7 set.
   * - ``bist_wdata``, ``bist_wmask``, ``bist_rexp``
     - 2 each
     - in
     - Pattern codes for write data, write mask and expected read data
       (table below). The table collar skips operations whose
       ``bist_wmask`` is not 1.
   * - ``bist_fail``
     - 9
     - out
     - Sticky fail bit per macro, bit ``b*RF_PER_BANK + j`` for register
       macro ``j`` of bank ``b`` and bit 8 for the table
   * - ``opd_*``, ``sfu_*``
     - as at the top
     - out
     - This slice's share of the top's south ports, with a 1-bit valid and
       the slice's 4 lanes

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - ``xb_op``
     - Name
     - Slot update when the bank data arrives
   * - 0
     - Hold
     - Slot unchanged
   * - 1
     - Single
     - Low half from the bank, high half 0
   * - 2
     - Pair low
     - Low half from the even bank, high half unchanged
   * - 3
     - Pair high
     - High half from the odd bank (``xb_bank | 1``), low half unchanged
   * - 4
     - Pair
     - Low half from the even bank, high half from the odd bank
   * - 5
     - Zero
     - Both halves 0
   * - 6, 7
     - Hold
     - Slot unchanged

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Pattern code
     - 64-bit word
   * - 0
     - All zeros
   * - 1
     - All ones (as a write mask, every bit written)
   * - 2
     - ``64'h5555_5555_5555_5555``
   * - 3
     - ``64'hAAAA_AAAA_AAAA_AAAA``

Slice timing
------------

The top registers grants at E1 and the slice registers them at its pins at
E2. The register macro samples the read address at E3, the slice registers
the read data at E4, the crossbar writes the collector slots at E5, and the
operand outputs are registered at E6. ``xb_op`` and ``xb_bank`` act on the
data of the read granted with them. A dispatch registered at the pins at E2
is delayed to E5, where it selects its collector, and the operand registers
load that collector at E6. At that edge they take the slot contents from
before the slot writes of the same edge, so a collector whose dispatch was
registered at one edge can take grants registered at the next. A special-function dispatch captures
the low 32 bits of source 0 of each lane into the unit at E6, and
``sfu_valid`` rises ``SFU_LAT`` edges later.

A writeback registered at the slice's pins at edge W1 is written at the next
edge. A table access registered at the pins at edge p is sampled by the table
at p + 1, and its read data is registered on ``tbl_rdata`` at p + 2. BIST
operations take the same path. Each collar compares the word in its
read-data register with the expected pattern, two edges after the slice
registered the read, and sets its sticky fail bit at the next edge.
