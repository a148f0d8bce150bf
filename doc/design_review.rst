=====================
Design review
=====================

Before design work began, the plan was reviewed against the requirements
by readers who had no part in writing it. They worked concrete cases through
it and recomputed its budgets, and reported only faults they could show.
Rows 1 to 19 are their findings. Rows 20 to 27 were found by the project
on a later reading of the plan and get the same treatment. Rows 28 to 34
come from the review of the plan's revision at RTL freeze, and rows 35 to 39
from the review of the specification's change that followed it, each by a
reader who got only the requirements and the revised text. Every fix is in
the specification and the interface document. Testbench runs are named by
their plusargs, as the testbench and sign-off name them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Issue registered at E0 and operands at E7 make eight registers, so FP32
       took exactly 8 cycles and an FP64 instruction over two cadences 9, or
       10 with a split pair.
     - serious
     - The accepted instruction is written straight from the pins into the
       pending table at E0 and grants are registered at E1, giving 7 and 8.
     - ``test=workload`` (``latency_cycles``, ``pair_latency_cycles``)
   * - 2
     - In a back-to-back FP64 stream the pending table fills and acceptance
       to delivery reached 15 cycles, so the latency limit failed by
       construction.
     - serious
     - Latency is measured on instructions issued alone, "no bank conflict"
       covers the reads of other instructions, and the limits bind the
       operand port. The special-function latency is stated on its own.
     - ``test=workload`` (instructions issued alone)
   * - 3
     - At ``LANES = 2`` four macros served four warp lanes in two beats with
       no beat bit in the entry, so lanes 2 and 18 shared every bit.
     - serious
     - At ``LANES = 2`` the SIMD, the warp and the ports are 16 lanes wide,
       the 512 registers fit in half the macros, and the pipeline is
       unchanged.
     - Every testbench run at ``LANES = 2``, from ``tests/run_lanes2.sh``
   * - 4
     - Writebacks sampled in the cycles after ``rst_n`` rose reached slices
       still in reset, and AHB-Lite writes completed while the core was in
       reset.
     - serious
     - ``wb_ready`` added, both readies wait for reset-done from every
       slice, core-side AHB-Lite accesses end in ERROR during a core reset,
       the TAP ignores core-side updates, and minimum reset lengths are
       given.
     - ``test=reset``, whose checkers flag any transfer taken in reset
   * - 5
     - A BIST from the TAP left the table at the March background, a BIST
       during traffic put March data into collectors with ``opd_valid``
       high, and scan shift could write the table through its clock gate's
       test enable.
     - serious
     - BIST starts only when idle, BIST and reset clear ``tbl_valid``, test
       mode holds every macro enable low, and the result with no valid table
       is stated.
     - ``test=bist_traffic``, ``test=bist`` (quiet NaN after BIST),
       ``test=rules`` (test mode) and the scan flush simulation
       (``make scan-flush``)
   * - 6
     - Four register macros and the 16.72 um table macro left 5.84 um for
       three pin channels of 420 pins each in the east half of the row.
     - serious
     - The table macro moves to the east edge below the row, and each pair
       channel is about 11 um wide.
     - The placed slice, its layout picture and the floorplan check in CI
       (``make slice-check``)
   * - 7
     - With point sources at the bump centres, the top's drop from the
       slices' macro power alone came to 2.1% against a share of 1.9%.
     - serious
     - Each bump feeds its rail's straps over its pad footprint, the M8 and
       M9 straps are sized on a trial grid, and the split is 2.0% top and
       0.4% slice.
     - The sign-off IR check at both levels and the trial grid run
   * - 8
     - The special-function phase is 57% of the workload run and reads the
       banks at a quarter rate, so an average over the run under-reported
       the FP64 phase.
     - serious
     - The workload run prints each phase's start and end, and power is
       windowed on the heavier of the FP64 and special-function phases.
     - ``test=workload`` (phase start and end figures), the power report,
       which names its window, and ``make shift-power`` for scan shift
   * - 9
     - Detecting a read that meets a writeback's macro write put the
       ``wb_dst`` pins (415 ps input delay) inside the one-cycle grant loop,
       yet legal traffic never triggers it.
     - serious
     - The check is dropped. The interface document gives the outcome (old
       or new value) and the testbench asserts the issue-side rule.
     - The hazard assertion in every run, and ``test=rules`` at the tightest
       spacing
   * - 10
     - The locked cell counts (80,000 and 50,000) are twice the estimates,
       so the size check admits 120,000 and 75,000 synthesized cells.
     - serious
     - None. The figure is a ceiling, since synthesis settings alone move
       the count by half. ``LANES`` is set at the first synthesis to come
       nearest 345,000 cells, and the sign-off capacity of about 110,000
       cells a level is checked there.
     - Run record R1, first synthesis
   * - 11
     - ``iss_rd_done`` carried one tag a cycle while up to four
       instructions can finish reading together.
     - minor
     - It reports in acceptance order and names the youngest instruction
       whose reads and those of all older ones are done.
     - ``test=rules``
   * - 12
     - A register named twice was read twice, so ``r3 = r8 * r8 + r1`` ran
       at half rate.
     - minor
     - Equal sources are merged and one read fills every slot.
     - ``test=rules``
   * - 13
     - Special-function sources could be overwritten when a collector was
       reallocated while the unit still took lanes from it.
     - minor
     - The unit copies all its sources at dispatch.
     - ``test=sfu``
   * - 14
     - The broadcast March aliased the 128-entry macros, so address 128
       read entry 0.
     - minor
     - Register collars skip addresses with bit 7 set.
     - ``test=bist``
   * - 15
     - The single-port table had no free slot for AHB-Lite during a
       special-function stream.
     - minor
     - The access waits for dispatched special-function reads, and further
       dispatches wait for the access.
     - ``test=sfu``
   * - 16
     - The TAP reset needed ``tck``, so a BIST-start bit could stay random
       with ``tck`` idle.
     - minor
     - ``trst_n`` clears the TAP asynchronously.
     - ``test=bus`` (TAP reset with ``tck`` stopped), gate simulation from
       all ones, and the four-state reset run (``make xprop``)
   * - 17
     - The throughput limits held only at ``LANES = 4``.
     - minor
     - Resolved by row 3, which keeps the instruction rates at
       ``LANES = 2``.
     - As row 3
   * - 18
     - FP64 and special-function limits of 512 and 1,024 let one and three
       lost cycles through.
     - minor
     - The limits are 511 and 1,021.
     - ``test=workload`` (``fp64_cycles``, ``sfu_cycles``)
   * - 19
     - Sizing the outline at 62% from the first synthesis would end near 73%
       once scan, the clock tree and repair are added.
     - minor
     - Utilization is measured on the routed slice, and the outline carries
       an allowance that is corrected after the first routed run.
     - ``make utilization`` on the routed slice
   * - 20
     - At-speed capture could not launch into the crossbar, because test
       mode holds the macros disabled and their outputs feed the crossbar's
       launch registers.
     - serious
     - In capture mode the read-data registers load an exclusive-or fold of
       the macro's multiplexed inputs, which also makes both legs of every
       BIST multiplexer observable.
     - ``test=rules`` (test mode), capture-mode timing at both levels (run
       record R2) and ``make scan-flush``
   * - 21
     - BIST never tested the write masks, so a mask bit stuck enabled would
       pass and corrupt predicated writes.
     - serious
     - Masked-write passes follow March C- on the register macros (about
       3,340 cycles in all).
     - ``test=bist_fault`` (write-mask bit stuck enabled)
   * - 22
     - An AHB-Lite write in the first ``hclk`` cycle after ``hresetn`` rose
       was lost with an OKAY response, because the slave was still held by
       its synchronized reset.
     - serious
     - The address phase is captured by flops that use ``hresetn`` directly
       as their synchronous reset, and the data phase is held with
       ``ahb_hreadyout`` low until the internal reset ends.
     - ``test=reset`` (core-side write in the first cycle after
       ``hresetn`` rises)
   * - 23
     - With the top's scan ports at the west end, functional-mode paths from
       ``scan_in`` to chains 900 um away missed the clock by about 500 ps
       and stitching came to about 8% of the wirelength.
     - minor
     - The top's ``scan_in`` and ``scan_out`` pins sit on the north edge
       beside the chains they serve; ``scan_en``, ``test_mode``, AHB-Lite
       and JTAG stay west.
     - Run record R3, the top's floorplan check
   * - 24
     - ``iss_ready`` and ``wb_ready`` were registered and stayed high for two
       edges after ``rst_n`` fell, so a transfer could be taken and then
       lost in the reset.
     - serious
     - The reset synchronizer's output, which falls with ``rst_n``, also
       closes both ports.
     - ``test=reset``, ``test=rules``
   * - 25
     - ``tdo`` showed the data register, which has no reset, in every TAP
       state, so it was unknown after ``trst_n`` until the first Capture-DR.
     - minor
     - ``tdo`` is low outside Shift-IR and Shift-DR.
     - The four-state reset check (``make xprop``)
   * - 26
     - The BIST and table broadcast from the west end and the table
       read-back multiplexer cross 450 to 900 um of the top in one register
       stage, and miss setup by 259 ps at the slow corner once routed.
     - serious
     - A second broadcast and return stage in the RTL (``BCAST_STAGES`` and
       ``RET_STAGES`` of 2), with ``TBL_RD_LAT`` moved from 6 to 8; the
       layout places each stage at its share of the long axis.
     - Run record R5, the top's routed timing
   * - 27
     - The BIST busy level reached the AHB-Lite and TAP status synchronizers
       as a decode of three state flops, which can glitch while several state
       bits change.
     - serious
     - ``active`` comes from the ``bist_hold`` flop, which has the same value
       in every reachable state.
     - The top's crossing check; ``test=bist``, ``test=bist_traffic``
   * - 28
     - With a stage beside each slice, slice 0's read-back would return in
       about 7 cycles and slice 7's in about 21, while the read samples at a
       fixed count, so it would answer OKAY with a stale word.
     - serious
     - The broadcast and the return are a balanced tree of three register
       stages each way, so every slice has one latency, and ``TBL_RD_LAT``
       is derived from it in the RTL.
     - ``test=bus`` (every slice read back, with a stuck bit in one
       slice's table at a time)
   * - 29
     - BIST end and the return to traffic were timed at the controller, so
       a fault that only the last March element finds in slice 7 could read
       as a pass, and a writeback right after BIST could be dropped in slice
       7 only.
     - serious
     - One latency for every slice (row 28). The fail-bit sample, the end
       of the run and the release of ``iss_ready`` and ``wb_ready`` are
       derived from it.
     - ``test=bist_fault`` (faults that only the last element finds, in
       slices 7 and 0), ``test=bist`` (a full-mask writeback in the first
       cycle that ``wb_ready`` allows after each run)
   * - 30
     - With table commands reaching slices at different cycles, a one-cycle
       dispatch gap covers only some slices, and the single-port table sees
       a command and a special-function read together elsewhere.
     - serious
     - One latency for every slice (row 28), and special-function dispatch
       stays held until the access has been sent, with the gap derived from
       ``BCAST_STAGES``.
     - ``test=sfu`` (a read-back and a commit inside a full-warp stream,
       checked in every slice)
   * - 31
     - The address-phase flops use ``hresetn`` directly while the rest of
       the slave leaves reset through its synchronizer, so a core-side write
       in the first cycle after ``hresetn`` rises could end OKAY while the
       core is still in reset.
     - serious
     - None needed if the slave holds ``ahb_hreadyout`` low until its
       internal reset ends; the test decides.
     - ``test=reset`` (core-side writes in the first cycle after
       ``hresetn`` rises with ``rst_n`` held low end in ERROR)
   * - 32
     - The flat check counted port budgets from 482 ps at SS and the top's
       sign-off from 585 ps, and a Liberty clock pin carries one minimum and
       one maximum tree path, not a mean, so the integrator would balance
       to the wrong figure.
     - serious
     - The trees are balanced so that the two references agree, and the
       flat mean at each corner is written as both tree paths of the top's
       clock pin and stated in the integration notes.
     - Flat timing at SS and FF, and the script that compares the top's
       Liberty with the flat mean
   * - 33
     - Moving the top's registers about 100 ps earlier takes the free hold
       margin of the 2,200-bit W0 to W1 paths, which are under 30 um.
     - minor
     - Hold is repaired again after the tree change, and the slice's input
       hold budget allows for the remaining offset.
     - Hold at FF in the top's sign-off and in the flat check
   * - 34
     - The plan's BIST estimate (about 2,600 cycles) was stale against
       3,353 as built with the masked-write passes.
     - minor
     - The plan gives the built figure.
     - ``test=bist`` (``bist_cycles``)
   * - 35
     - The change said both that an access "reaches" the table at v + 4 (the
       pin register) and that the BIST select reaches the macros at s + 5
       (the edge the macro samples). Read one way, a write sent at the edge
       the select drops, or the first March write sent with the select,
       would be lost in every macro.
     - serious
     - The text now counts every arrival at the edge the macro samples
       (v + 5 for all). The controller sends the first operation one edge
       after the select, and a table access that waited for a run goes out
       no earlier than s + 6, both as the RTL already did.
     - ``test=bist``, ``test=bist_fault``, ``test=bist_traffic``
   * - 36
     - The stated gap of 8 cycles between the last special-function
       dispatch and a table access did not follow from the formula as
       written, because the offset ``SFU_TBL_OFFSET`` was not given.
     - minor
     - The text gives ``SFU_TBL_OFFSET`` = 3, ``QUIET_GAP`` = 8, and the two
       further edges of the handshake, so an access goes out at least 10
       edges after the last dispatch against the 7 that the table needs.
     - ``test=sfu``; the exact boundary is not reachable from the ports
   * - 37
     - The three-cycle trust of the quiet flag holds only if the flag
       already includes the dispatch at the edge that registers it, and the
       BIST start had no stated wait for the idle flag.
     - minor
     - Both flags are registered from the next state, which includes that
       edge's dispatch or acceptance, and the BIST start waits five edges
       before it trusts the idle flag.
     - ``test=bist_traffic``, ``test=sfu``
   * - 38
     - From a node to the far pins of its outer slices is about 233 um, not
       225, and the slice's 550 ps north-output budget must also cover the
       4:1 read-data multiplexer at the node.
     - minor
     - The text gives about 235 um and names the multiplexer in the
       budget row.
     - The top's timing after placement and routing (run record R8)
   * - 39
     - The text did not say which tree stages are reset, so a core reset
       during a run could leave a slice on the BIST path after the reset,
       and a read-back cut short by a reset had no stated outcome.
     - minor
     - Every control bit of the tree and the handshake registers are reset
       with the core; data and the select are not. A cut-short read-back
       ends as any core-side access that meets a core reset.
     - ``test=reset``, the four-state reset check
