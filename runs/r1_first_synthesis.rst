===========================================
R1: first synthesis and the choice of LANES
===========================================

The first synthesis of each level ran on the complete RTL at ``LANES = 4``,
at the slow corner with RVT and LVT cells, the functional constraints and
registers kept by name. The macros are black boxes from the kit's Liberty.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Macros
     - Cell area (um2)
   * - ``opc_slice``
     - 22,642
     - 5,421
     - 17
     - 9
     - 3,513
   * - ``opc_top`` (own cells)
     - 9,857
     - 3,528
     - 0
     - 8 slices
     - 1,508

Eight slices and the top's own logic come to 8 x 22,642 + 9,857 = 190,993
cells, against the 345,000 that the requirements expect at the planned size.
``LANES`` is accepted from 2 to 4. At 2 the slice loses half its macros,
collectors, crossbar and output registers, and the total would fall near
110,000, further from 345,000. So ``LANES`` stays at 4, the value nearest the
target. Both levels are far under the sign-off capacity of about 110,000
cells a level, and under 1.5 times the planned cells (120,000 and 75,000).

The count is lower than the estimate mainly because the register file lives
in macros and the special-function unit came to about 6,000 cells. We added no
logic to reach the estimate.

The slice's outline follows from this run. Cell area 3,513 um2 with a 30%
allowance for scan, the clock tree and repair, plus 2,950 um2 of macros, at
62% gives a core of 111.1 x 111.2 um, set by the macro row of four 27.7 um
pairs. The outline is to be corrected after the first routed run, when
utilization can be measured on the routed slice.
