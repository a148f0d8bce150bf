=====================================================
R14: testbench of revision 2 (STATUS.ahb_error)
=====================================================

Revision 2 of the top changes only the AHB-Lite slave. ``ID`` reads
``32'h4F50_4302``, and ``STATUS`` bit 5 (``ahb_error``) records every ERROR
response until software writes 1 to it or the fabric is reset. We wrote the
testbench change from the interface document (register table, ERROR record,
Responses and the revision 2 rows of Where requests meet) before reading the
RTL patch. It is a patch to a copy of the bench, ``eco/ahb_error/tb.patch``,
which ``make eco-src`` applies after ``rtl.patch``, so that release 1.3's
``tb/opc_tb.sv`` stays as it was signed off. The fault package needed no
change.

The bench change
================

The AHB-Lite master keeps its own copy of the bit. An ERROR response of the
slave sets it, an OKAY write to ``STATUS`` with bit 5 at 1 clears it, and
``hresetn`` falling clears it. In every run, every ``STATUS`` read that ends
OKAY must show that copy in bit 5 and zeros in bits 31:6. The bench expects
the new ``ID`` wherever it reads it.

The new run ``+test=ahb_error`` checks the record with random core traffic
beside it, in this order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What must hold
   * - Power-up
     - ``ID`` reads ``32'h4F50_4302`` and bit 5 reads 0. Writes of 0x00,
       0x1F, 0x15, 0x0A and of all ones but bit 5 leave bits 5:0 as they
       were, and bits 4:0 still match 100 core cycles later.
   * - Each cause
     - A clear, a ``STATUS`` read, the failing transfer and a second
       ``STATUS`` read go back to back. The first read must give 0, and the
       second, which is the next transfer after the ERROR, must give 1. The
       causes are every size other than a word (reads of ``ID``, ``STATUS``
       and ``BIST_FAIL0``, writes of ``TBL_WDATA_LO``), five addresses off
       the map (0x040 to 0xFFC), ten addresses not word aligned, reads and
       writes of the five holes among the core-side registers (0x00C, 0x01C,
       0x034, 0x038, 0x03C), and five core-side registers while ``rst_n`` is
       low.
   * - Core reset
     - A bit set before ``rst_n`` falls still reads 1 in the reset, with
       ``core_reset`` set. The STATUS writes of the power-up step are repeated
       in the reset (bits 3:0 compared). A core-side read in the first
       ``hclk`` cycle after ``rst_n`` rises must end in ERROR and set the bit.
   * - Clear
     - A write of 1 to bit 5 ends OKAY and the next read gives 0. Writes of
       0, of all ones but bit 5, and of all ones to ``ID``, ``BIST_FAIL0``,
       ``TBL_ADDR``, ``TBL_WDATA_LO`` and ``TBL_RDATA_HI`` leave it set.
       Reads never clear it.
   * - ERROR and clear in turn
     - An ERROR followed at once by a clear leaves 0, and a clear followed at
       once by an ERROR leaves 1.
   * - Clear that ends in ERROR
     - Byte, halfword and doubleword writes of all ones to ``STATUS``, and
       writes to 0x005 to 0x007, end in ERROR and leave the bit at 1, from 0
       and from 1.
   * - OKAY transfers
     - 200 random OKAY reads and writes of every register leave the bit at
       0, and 200 more leave it at 1. Idle and busy cycles select the slave
       at ``STATUS`` with any size and all-ones write data, and transfers to
       the second slave go to ``STATUS``. Table commits and readbacks are
       left out, since they would change the traffic's results.
   * - Resets
     - ``STATUS`` read in the first ``hclk`` cycle after a core reset (bit at
       0 and at 1), a fabric reset, a fabric reset within a core reset, a
       TAP reset, and all three together. Only ``hresetn`` clears the bit.
       An ERROR in the first cycle after ``hresetn`` rises sets it.
   * - BIST and table
     - After a passing BIST run and a table load, the power-up writes leave
       done, pass and ``tbl_valid`` set.

The reset run gets the same reset step. Its resets across a core-side
transfer now read ``STATUS`` after each reset, so a transfer that the reset
ended in ERROR must have set the bit.

Runs
====

Every run used the simulator on 3 threads, from commit ee35c31 with
``rtl.patch`` (sha1 7097f62) and ``tb.patch`` applied. ``rtl/``, ``tb/``
and ``models/`` there are as in release 1.3 (fb64517).

::

  make eco-bench CHECK_THREADS=3        # 12 runs on revision 2, 40 s
  make eco-bench-base CHECK_THREADS=3   # ahb_error and bus on release 1.3, 4 s

``tests/eco_bench.mk`` holds both targets. ``eco-bench-base`` passes only
when both runs print ``BENCH FAIL`` with the ID and bit 5 messages. Each run
takes 1 to 5 s.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Revision 2 RTL
     - Release 1.3 RTL
   * - ``workload``, ``sfu``, ``bist``, ``bist_fault``, ``bist_traffic``,
       ``rules``
     - pass
     - pass
   * - ``random``, seeds 1 to 3
     - pass
     - 40 errors each (``ID``)
   * - ``bus``
     - pass
     - 5 errors
   * - ``reset``
     - pass
     - 42 errors
   * - ``ahb_error``
     - pass
     - 101 errors (stopped)

On release 1.3 the runs fail as they should. From ``+test=ahb_error``,
``+test=bus`` and ``+test=reset``::

  ERROR edge 171 (143000): ID reads 4f504301
  ERROR edge 701 (585000): STATUS reads 00000000, but the responses so far give ahb_error 1
  ERROR edge 704 (587000): size, right after the read of 0x000 with hsize 0: STATUS reads 00000000, ahb_error should be 1
  ERROR edge 12680 (10575000): STATUS reads 00000002, but the responses so far give ahb_error 1
  ERROR edge 2133 (1779000): an ID read in the first cycle after hresetn rose gave 4f504301, error 0
  ERROR edge 59025 (49227000): first cycle after a core reset: STATUS reads 00000001, ahb_error should be 1
  ERROR edge 59140 (49323000): after an ERROR in the first cycle after a fabric reset: STATUS 00000000, bit 5 should be 1

The targets were each seen to fail once on a bad input. ``eco-bench`` with
only ``tb.patch`` applied (``ECO_PATCHES=eco/ahb_error/tb.patch``) failed 6
of 12 runs. ``eco-bench-base`` with only ``rtl.patch`` applied, so with the
bench of release 1.3, failed with "+test=ahb_error on release 1.3 did not
fail with 'ID reads 4f504301'".

Further runs, outside make:

* Verilator 5.046 built the patched bench on revision 2 in 588 s on 3
  threads, as ``tb/README.rst`` shows, and all 12 runs passed (0 to 4 s
  each).
* At ``LANES = 2`` (a copy of the patched RTL) ``ahb_error``, ``reset``,
  ``bus`` and ``random`` seed 1 passed.
* ``ahb_error`` passed with the flops of ``opc_top`` started from random
  values (seeds 1 and 2), and also with ``+seed=2`` and ``+seed=3``.

Altered slaves
==============

After the bench was written we read the RTL patch and ran the bench on 15
altered copies of the patched ``opc_ahb.sv``, one change each. Every copy
fails ``+test=ahb_error``.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - Change to the slave
     - Errors
     - Also failed by
   * - No set for a size other than a word
     - 50
     -
   * - No set for an address off the map or not aligned
     - 38
     -
   * - No set for a core-side access in reset
     - 22
     - ``reset``
   * - No set for a hole answered by the core side
     - 101
     - ``reset``
   * - Clear on any ``STATUS`` write
     - 86
     -
   * - No clear
     - 101
     - ``reset``
   * - Clear on a ``STATUS`` read too
     - 88
     - ``reset``, ``bus``
   * - Clear decoded without size and alignment, one cycle late, winning
       over the set
     - 24
     -
   * - Cleared by the core reset
     - 26
     - ``reset``
   * - Not cleared by the fabric reset (starts at 0)
     - 101
     - ``reset``
   * - IDLE and BUSY taken as transfers
     - 101
     - ``reset``, ``bus``
   * - Clear by a write to ``STATUS`` that selects another slave or is
       IDLE
     - 54
     -
   * - Set two cycles late
     - 101
     - ``reset``
   * - A ``STATUS`` write reaches bit 1
     - 10
     -
   * - ``ID`` of revision 1
     - 1
     - ``reset``, ``bus``, ``random``

A copy without any reset of the bit also fails at power-up when its flops
start from random values, on seeds 2 and 3 of 4.

What was not checked
====================

The bench has not run on a netlist of revision 2, nor in the sign-off
command. The second slave of the bench never answers ERROR, so whether
another slave's ERROR may touch the bit is not tested. The interface
document leaves that open, and the RTL looks only at its own responses.

Reading the RTL afterwards we found no disagreement with the interface
document. Three points that the document leaves to the reader:

* It does not say when a clear shows. The bench expects the next transfer
  to read 0, and the RTL clears at the end of the write's first data-phase
  cycle.
* It does not say which holes the core side answers. In the RTL, 0x000 to
  0x007 are decided on the fabric side and the rest of the first 64 bytes
  on the core side. The bench tests both groups, which look alike at the
  ports.
* The RTL clears the bit with the synchronized fabric reset, two ``hclk``
  edges after ``hresetn`` rises. No transfer completes in those edges, so
  this cannot be seen at the ports.
