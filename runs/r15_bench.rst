=======================================================================
R15: testbench tests for the cut table access, the one-edge reset and y
=======================================================================

Three faults of the RTL needed tests that fail before their repair. A fabric
reset that cut a core-side table access (a commit or a readback) while it
waited for a BIST run, or for special functions behind a core clock slower
than about 1.1 GHz, left its command parked in the table control. The
command's completion then answered the next access, which was never
performed, and a cut commit was performed after the reset. The AHB-Lite
slave's state and response flops took ``hresetn`` as a synchronous clear, so
a one-edge reset inside their setup time left HREADYOUT low for ever. The
special-function unit kept 29 bits of ``y`` and lost its sign and bit 29, and
the model's 35-bit normalizer wrapped LOG2 at exponent 127 with ``y`` of 1 or
more.

The repairs drop a cut command that has not reached the table and never
answer it, echo the request so that the next one waits until the core has
seen the last one fall, clear the three slave flops asynchronously, and keep
``y`` as 31 signed bits normalized over 36. We wrote the tests from the
interface document, the specification and the faults as they were seen, not
from the repaired RTL.

The tests
=========

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Where
     - What must hold
   * - ``+test=reset``, at its end
     - A commit and a readback of entry 10 each wait for a BIST run started
       through the TAP. A fabric reset of one or two edges, released on an
       ``hclk`` edge, cuts them 20, 85, 150 and 220 cycles into the wait
       (eight runs in all). From the first cycle after the reset, writes of
       77 to ``TBL_ADDR`` and ``5A5A0000`` to ``TBL_WDATA_LO`` and their
       reads must end OKAY with their own answers. Once the run has ended
       ``TBL_ADDR`` must still read 77, entries 10 and 77 of slices 0 and 7
       must not hold the cut commit's word, and ``TBL_RDATA_HI`` must still
       hold the word that a readback latched before the run.
   * - ``+test=sfu``
     - With ``clk`` at 1.25 ns for this step only, 48 readbacks amid a stream
       of 12 special-function instructions, each cut by a one-edge fabric
       reset at points spread over the 42 ns that an uncut readback takes.
       A ``TBL_ADDR`` read in the first cycle after each reset must return
       the entry, and ``TBL_RDATA_HI`` must hold either the word from before
       or the cut entry's.
   * - ``+test=sfu``
     - The committed table with 11 custom words in place (a full load, so
       ``tbl_valid`` is set), and 56 arguments on every lane of one
       instruction per function. Two words a function take ``y`` above 2
       and below 0 (SIN and COS share theirs), and entry 128 with C0 = 1.5
       gives LOG2 at exponent 127. ``model/gen_sfu_custom.py`` writes the
       words and the model's results into the bench between marker lines.
   * - ``+test=bus``, at its end
     - The checks of ``+test=ahb_error``, so that the sign-off run list
       covers the ERROR record.
   * - ``tb/opc_reset_edge_tb.sv``
     - A commit waits for BIST when ``hresetn`` falls 3 ps before a rising
       edge of ``hclk`` and rises 0.3 ns after it. In the second pass the
       slave's ``state``, ``ahb_hreadyout`` and ``ahb_hresp`` are forced to
       their own values from 1 ps before to 1 ps after the edge. HREADYOUT
       must be high with OKAY and the slave in IDLE from then on, and the
       transfers after the run must end normally.

Runs
====

The RTL before is e30deb5's ``rtl/`` with ``eco/ahb_error/rtl.patch``, which
the bench needs for revision 2's ``ID`` and ``STATUS`` bit 5. The RTL after
is 60f2e79 (the handshake repair db3aae1, the request echo held through a
core reset 6f05394, and the special-function repair 3a297bc with its
rounding stage as in 60f2e79). The bench is dbd149f. The main bench ran in
Verilator 5.046 as ``tb/README.rst`` shows, from a build folder outside the
tree, and the reset-edge bench in the simulator through ``four_state_run``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - RTL before
     - RTL after
   * - ``workload``, ``random`` seeds 1 to 3, ``bist``, ``bist_fault``,
       ``bist_traffic``, ``bus``, ``rules``, ``ahb_error``
     - pass
     - pass
   * - ``sfu``
     - 14 errors
     - pass
   * - ``reset``
     - 28 errors
     - pass
   * - reset-edge bench
     - 6 errors
     - pass

From ``+test=reset`` before, for the commit and the readback::

  ERROR edge 63855 (53255000): a commit cut by a one-edge fabric reset 20 hclk cycles into its wait for BIST: TBL_ADDR reads 0000000b after a write of 77 in the first cycle after the reset
  ERROR edge 63977 (53357000): a commit cut by a one-edge fabric reset 20 hclk cycles into its wait for BIST: entry 10 of slice 0 holds the cut commit's word once the run has ended
  ERROR edge 68128 (56819000): a readback cut by a two-edge fabric reset 20 hclk cycles into its wait for BIST: TBL_ADDR reads 0000000a after a write of 77 in the first cycle after the reset
  ERROR edge 68195 (56875000): a readback cut by a two-edge fabric reset 20 hclk cycles into its wait for BIST: TBL_RDATA_HI reads 00000000 once the run has ended, 357e0041 before, so the cut readback was performed then

Every one of the eight cuts fails, with three or four errors each. From
``+test=sfu`` before, 7 of the 48 cut points (2.2 to 7.4 ns into the
handshake) give a table word for ``TBL_ADDR``, and the first lane of each
function's instruction differs (the bench reports one lane an
instruction)::

  ERROR edge 14152 (11933000): TBL_ADDR read in the first cycle after a fabric reset 2.2 ns into a readback gave b751cc6f, error 0; the entry is 2ee
  ERROR edge 30374 (27182075): tag 27 func 3 lane 0: f(3e9acbef) = 3ffbaefb, expected 3d0a20aa
  ERROR edge 30384 (27191249): fewer lanes checked than there are custom vectors

A copy of the bench that reports every lane showed all 192 lanes wrong on
the RTL before, among them LOG2 of ``0x7F000000`` as ``3f000000`` where the
model gives ``43008000``. e30deb5's model differs from the repaired one on
exactly the six LOG2 arguments at exponent 127 with ``y`` of 1 or more, and
gives ``42810000`` (64.5) for ``0x7F000000``.

From the reset-edge bench before, and from ``make reset-edge-bad`` on
``rtl/`` with ``tests/cases/ahb_sync_clear.patch``, which give the same six
lines::

  ERROR (126998): one-edge fabric reset, 1 ps after hresetn fell: HREADYOUT 0, HRESP 0, slave in WAIT_CORE
  ERROR (3104000): one-edge fabric reset missed by the slave's flops: HREADYOUT stayed low for all 50 idle cycles after it
  ERROR (11106000): HREADYOUT low for 4000 hclk cycles of a read of 000, slave in WAIT_CORE

To see that each test answers its own fault, we also built the RTL after
with the old special-function files only, and with the old slave, control
and table control only. In ``+test=sfu`` the first failed on the custom
words alone (7 errors) and the second on the cut readbacks alone (7
errors), and the second also failed every cut behind BIST in
``+test=reset`` (28 errors).

Run times
=========

Each of the eleven sign-off runs, in seconds of wall time on this machine,
with the bench before (the bench of 6f05394) and after, both on 6f05394's
RTL, the better of two passes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Before
     - After
   * - ``workload``
     - 0.29
     - 0.27
   * - ``random`` seeds 1, 2, 3
     - 0.27, 0.24, 0.36
     - 0.23, 0.20, 0.37
   * - ``sfu``
     - 0.26
     - 0.52
   * - ``bist``, ``bist_fault``, ``bist_traffic``
     - 0.40, 1.49, 0.23
     - 0.42, 1.51, 0.22
   * - ``bus``
     - 0.49
     - 1.18
   * - ``reset``
     - 1.08
     - 1.62
   * - ``rules``
     - 0.11
     - 0.11
   * - all eleven
     - 5.2
     - 6.7

On 60f2e79 the eleven took 7.7 s in one pass and ``ahb_error`` 0.8 s. The
reset-edge bench takes under a second in the simulator.

Further runs
============

* At ``LANES = 2`` (``tests/run_lanes2.sh`` in a copy of the tree at
  dbd149f) all eleven runs and ``ahb_error`` passed. The uncut readback took
  40 ns there, 46 of the 48 resets met it in flight, and 96 lanes were
  checked against the custom words.
* ``sfu``, ``reset`` and ``bus`` passed with the flops started from random
  values (``--x-initial unique``, seeds 1 to 3).
* The reset-edge bench also passes in Verilator.
* On db3aae1 the reset-edge bench never got past its first core-side write
  in four states: the slave's request had no reset and was cleared only by
  its own echo, so it stayed unknown, and the four-state reset check of
  ``tests/checks.mk`` (its bench run by hand) timed out the same way.
  6f05394 holds the echo high through a core reset, and on 60f2e79 both
  pass.

What was not checked
====================

The bench did not run on a netlist, in the sign-off command, for coverage or
for mutants. ``make reset-edge`` and ``make reset-edge-bad`` were run at
0047fc9 with the build folder set outside the tree, and both passed. BIST
leaves the tables undefined, so
after a cut commit the bench checks only that entries 10 and 77 do not hold
the cut commit's word. The cut points of the slow-clock readbacks come from
one uncut readback, and 4 of the 48 fell after the readback had ended. The
held flops are a stand-in for a setup violation, which no simulation here
models.
