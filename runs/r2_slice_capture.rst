=========================================
R2: capture mode at the slice's placement
=========================================

The first placed slice met the functional clock with +33.1 ps, but the
capture mode, timed afterwards with ``test_mode`` held high, missed by
183.5 ps (TNS -28,159 ps). The worst path started at the single
``bist_mode`` register at the slice's pins::

    bist_mode_pin/QN                          67.5    67.5
    rebuffer1991 .. rebuffer1347 (8 stages)  677.2   744.7   fanout 8 to 24 each
    _28404_ XOR2x2, _28405_ XNOR2x2          151.3   889.5
    rf[2].u_wrap.rd_data[5]/D  AO332x1        68.4   957.9
    required                                        774.7   slack -183.2

That register selects the BIST leg of every register-macro input
multiplexer, about 1,300 loads, and in capture mode the selected inputs also
feed the XOR fold into the read-data registers. Placement had repaired only
the functional mode, in which the fold is not on any path, so the buffer tree
was built for the macro pins alone and the folds came out as slow
full-adder cells.

Two changes followed. In the RTL the BIST select registers (``bist_mode``,
``bist_wdata``, ``bist_wmask``) are copied once for each pair of macros that
share write data and once for the table, five copies at the same cycle
timing. One copy per wrapper was tried first and cost 1,088 cells because
synthesis could no longer share the write-data multiplexers between banks.
In the flow, placement repairs setup a second time with ``test_mode`` at 1.

.. list-table::
   :header-rows: 1

   * - Slice, slow corner, placed
     - Before
     - After
   * - capture WNS (ps)
     - -183.5
     - +42.7
   * - func and bist WNS (ps)
     - +33.1
     - +42.9
   * - cells at synthesis
     - 22,642
     - 22,772
   * - placed area (um2)
     - 7,094
     - 7,215

Without the second repair the capture slack moved between -25 and -209 ps
from one netlist to the next, so the capture margin rests on that step.
Hold was not examined at placement.
