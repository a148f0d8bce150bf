==================================
R3: first placement of both levels
==================================

Both levels were built from one checkout by ``make THREADS=8 slice top
top-timing`` (about 25 s in all), the top on the placed slice's abstract and
slow-corner Liberty. Timing is at the slow corner with ideal clocks, scan
flops, clock gates, 5% derates and the limits' uncertainty, with parasitics
estimated from placement. The requirement at this stage is a worst slack no
worse than -42 ps (5% of 833 ps).

.. list-table::
   :header-rows: 1

   * - Mode
     - Slice WNS (ps)
     - Top WNS (ps)
   * - func
     - +42.9
     - +17.6
   * - shift
     - +2,621.6
     - +90.4
   * - capture
     - +42.7
     - +17.6
   * - bist
     - +42.9
     - +17.6
   * - tap
     -
     - +17.6

Every mode has zero TNS. Neither level uses SLVT cells (slice 3,563 LVT of
28,122 placed cells, top 6,195 LVT of 29,873). The slice is 113.2 x 113.4 um
with 58.6% placed utilization, the top 979.0 x 144.7 um.

The top's first placement on the slice's earlier views missed by 35.6 ps on
``u_slice_*/opd_a[55]`` to the south ports. The slice's view gave that arc
434 ps with a 165 ps slew, because the output register's net also fed its
hold multiplexer and the view carried a second, slow arc. Every slice output
port now has a ``BUFx4_ASAP7_75t_R`` that repair may not shrink, and the
worst arc in the view fell to 216 ps with a 29 ps slew. The top then met
with +17.6 ps, its worst paths now in the scheduler's issue-to-grant logic
and the table read-data return.

The top's scan ports sit on the north edge beside the chains they serve,
not at the west end as planned. With them at the west end the functional
mode missed by about 500 ps on ``scan_in`` paths to chains 900 um away, and
stitching came to about 8% of the wirelength.

Not run at this stage: hold, the clock tree, routing, IR drop.
