==========================
Integration notes
==========================

Denpasar-OPC sits between the issue stage and the execution pipes of one
SIMD, so a compute unit holds four of them and the die 384. These notes are
for the chip team that places it. The ports, registers and ordering rules
are in the interface document, and the design is explained in the
specification.

Instantiating the block
=======================

The block is ``opc_top``. It has no parameters, because the lane count is a
constant of ``opc_pkg`` and the eight slices inside are hardened with it.
The hand-off views are built at ``LANES = 4``, a 32-lane SIMD.

.. code-block:: systemverilog

   opc_top u_opc (
     .clk (core_clk), .rst_n (core_rst_n),
     .hclk (fabric_clk), .hresetn (fabric_rst_n),
     .tck (jtag_tck), .tms (jtag_tms), .tdi (jtag_tdi), .tdo (jtag_tdo),
     .trst_n (jtag_trst_n),
     .iss_valid (iss_valid), .iss_ready (iss_ready),
     .iss_mask (iss_mask), .iss_kind (iss_kind), .iss_func (iss_func),
     .iss_src_en (iss_src_en), .iss_src0 (iss_src0), .iss_src1 (iss_src1),
     .iss_src2 (iss_src2), .iss_dst (iss_dst), .iss_tag (iss_tag),
     .iss_rd_done (iss_rd_done), .iss_rd_tag (iss_rd_tag),
     .wb_valid (wb_valid), .wb_ready (wb_ready), .wb_wide (wb_wide),
     .wb_dst (wb_dst), .wb_mask (wb_mask), .wb_data (wb_data),
     .opd_valid (opd_valid), .opd_tag (opd_tag), .opd_kind (opd_kind),
     .opd_dst (opd_dst), .opd_mask (opd_mask),
     .opd_a (opd_a), .opd_b (opd_b), .opd_c (opd_c),
     .sfu_valid (sfu_valid), .sfu_tag (sfu_tag), .sfu_dst (sfu_dst),
     .sfu_mask (sfu_mask), .sfu_result (sfu_result),
     .ahb_hsel (hsel_opc), .ahb_haddr (haddr[11:0]), .ahb_htrans (htrans),
     .ahb_hwrite (hwrite), .ahb_hsize (hsize), .ahb_hwdata (hwdata),
     .ahb_hready (hready), .ahb_hrdata (hrdata_opc),
     .ahb_hreadyout (hreadyout_opc), .ahb_hresp (hresp_opc),
     .scan_in (scan_in), .scan_out (scan_out),
     .scan_en (scan_en), .test_mode (test_mode)
   );

The outline is 979.0 x 149.3 um, with the issue and writeback pins on the
north edge, the operand and special-function pins on the south edge, and
AHB-Lite, JTAG, scan, clocks and resets on the west edge. The issue pins sit
at the middle of the north edge and the writeback data pins above the slice
that owns those lanes. The south pins of slice ``s`` lie under it, so the
pipe for warp lanes ``4s`` to ``4s + 3`` should sit directly below. The
block routes signals up to M7. Its own M8 and M9 straps carry only power and
take their supply from bumps on a 50 um grid over the whole block.

The south outputs have 335 ps of the core period left for the pipes, and the
block expects issue inputs 375 ps and writeback inputs 415 ps after the
clock. Those budgets assume that the issue stage and the pipes abut the
block.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 10 18 56

   * - Clock
     - Port
     - Period
     - Notes
   * - ``core_clk``
     - ``clk``
     - 0.833 ns
     - Shared with the issue stage and the pipes. Port budgets count from
       the mean clock arrival at the block's port registers.
   * - ``fabric_clk``
     - ``hclk``
     - 2.0 ns
     - The AHB-Lite fabric clock
   * - ``tck``
     - ``tck``
     - 20 ns
     - JTAG clock

The three clocks are asynchronous to each other, and the block holds its own
synchronizers for every crossing. Nothing in the chip needs to relate them.
In scan shift ``clk`` and ``hclk`` run at 200 MHz.

Resets
======

Each clock has its own active-low reset. ``rst_n`` and ``hresetn`` may be
asserted asynchronously and are released inside the block through
two-stage synchronizers. ``trst_n`` clears the TAP asynchronously and does
not need ``tck``. The resets can be applied in any order and alone. A reset
of one domain leaves the others running, as the interface document's
section Resets describes, with each reset's minimum length.

At power-up all three should be asserted together and held for at least the
longest of the minimum lengths, with ``clk`` and ``hclk`` running. The core is
usable when ``STATUS.core_reset`` reads 0, or when ``iss_ready`` rises.

Boot sequence
=============

#. Assert all three resets with the clocks running, then release them.
#. Wait until ``STATUS.core_reset`` (bit 0 of 0x004) reads 0. Until then,
   every core-side register answers ERROR.
#. If the macros are to be tested, write 1 to ``BIST_CTRL`` (0x008), or use
   the TAP's BIST_START, then poll ``STATUS`` until ``bist_done`` (bit 3) is
   set and read ``bist_pass`` (bit 4) and ``BIST_FAIL0`` to ``BIST_FAIL2``.
   The run takes about 3,340 core cycles.
#. Load the coefficient table. Write 0 to ``TBL_ADDR`` (0x020), then write
   the 256 words of the table image in order, each as ``TBL_WDATA_LO``
   (0x024) followed by ``TBL_WDATA_HI`` (0x028). Check that ``STATUS.tbl_valid``
   (bit 1) is set.
#. Start issuing instructions.

BIST leaves the register file and the tables undefined, so it must run
before the table load. A BIST after the load clears ``tbl_valid``, and the
table must be loaded again. The table image is ``model/sfu_table.hex``,
written by ``model/gen_sfu_table.py``. It has one 64-bit word a line in hex,
in entry order, after a first line that starts with ``//``. The low 32 bits
of each word go to ``TBL_WDATA_LO`` and the high 32 bits to
``TBL_WDATA_HI``.
Special-function instructions issued with no valid table return the quiet
NaN ``32'h7FC0_0000`` on every lane, and the register file starts undefined
after power-up, so software must write a register before reading it.

Issue-side rules
================

The block checks none of these, so the issue stage must keep them:

* **Writeback hazard.** Never send a writeback to a register that an
  accepted instruction still has to read. A writeback to register r may be
  offered once ``iss_rd_done`` has named the last accepted instruction that
  reads r, or a younger one. A writeback accepted at or before the edge that
  accepts an instruction is always seen by it.
* **FP64 registers.** An FP64 source names a pair, and bit 0 of the register
  number is ignored, so r9 reads the pair r8 and r9. An FP64 writeback with
  ``wb_wide`` set writes the pair in the same way.
* **Special-function sources.** A special-function instruction reads source
  0 alone, as FP32, and ``iss_src_en[2:1]`` are ignored. Clearing
  ``iss_src_en[0]`` makes its argument +0.
* **Tags.** The block passes ``iss_tag`` through and never compares tags.
  ``iss_rd_tag`` names one instruction and implies all older ones, so tags
  must stay unique among the instructions whose reads have not been
  reported.
* **Kinds.** ``iss_kind = 3`` is reserved and handled as FP32. Function
  codes 6 and 7 are reserved and return the quiet NaN.

The south ports have no backpressure. The pipes must take one instruction's
operands every cycle and one special-function result every ``LANES``
cycles.

Test access
===========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Mode
     - Chip-level setting
   * - Functional
     - ``test_mode`` and ``scan_en`` low
   * - Scan shift
     - ``scan_en`` high, ``clk`` and ``hclk`` at 200 MHz, chains on
       ``scan_in[39:0]`` and ``scan_out[39:0]``
   * - At-speed capture
     - ``test_mode`` high, ``scan_en`` low, functional clock rates. The
       macros are disabled and their read-data registers capture a fold of
       the macro inputs.
   * - Memory BIST
     - Started from AHB-Lite or the TAP in functional mode
   * - TAP
     - IEEE 1149.1 on ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``

The block has 40 scan chains. Chains 0 to 7 are the top's own and chain
``8 + 4*s + c`` is chain ``c`` of slice ``s``. Chains are balanced to within
2% at each level and have lockup latches wherever they cross a clock domain
or a slice boundary. The reset synchronizers and the TAP controller are not
on any chain.

BIST results are 72 per-macro fail bits, readable on AHB-Lite
(``BIST_FAIL0`` to ``BIST_FAIL2``) and through the TAP's BIST_STATUS
register. Bit ``9*s + m`` belongs to macro ``m`` of slice ``s``, where
macros 0 to 7 are the register macros and 8 is the coefficient table.

Views handed off
================

``make top-views`` builds the views of the top under ``build/opc_top/``,
after building the slice's own under ``build/opc_slice/``
(``make slice-views``). None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Contents
   * - GDS
     - ``final.gds``, the top with the eight slices merged in
   * - LEF
     - ``opc_top.lef``, the abstract for chip placement
   * - Liberty
     - ``opc_top_ss.lib``, ``opc_top_tt.lib`` and ``opc_top_ff.lib``, timing
       models at the slow, typical and fast corners
   * - Netlist
     - ``opc_top.v`` and ``opc_slice.v``, scan-inserted gate netlists
   * - SPEF
     - Extracted parasitics of both levels, one file a corner
   * - SDC
     - One constraint set per mode (``func``, ``shift``, ``capture``,
       ``bist``, ``tap``) in ``constraints/``

The macros have a typical timing view only, so their timing at the slow and
fast corners is an estimate and carries a 10% derate. The README's table of
targets against measured results says which figures are met and whether the
block is signed off.
