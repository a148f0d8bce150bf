======================================================
R4: the routed slice and its first whole sign-off runs
======================================================

The slice went from placement to GDS in the make flow (about a minute on 8
threads): clock tree, hold and setup repair at both corners, global and
detailed route, fill and the KLayout merge. The first routed run stopped at
326 router violations, all at the pins of one mirrored register macro whose
position fell off the M4 pin tracks' phase. Every macro is now placed on a
0.144 um step with a fixed phase for each orientation, the pair channels are
10.7 um, and an 8 um gap opens above the table. The router then finished
with none.

The first routed utilization was 61.3%, so the core was cut by six rows
(111.24 to 109.62 um tall), which gave 62.09%.

.. list-table::
   :header-rows: 1

   * - Corner, every mode
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS
     - +9.8 (capture), +11.3 (func, bist)
     - +26.5
   * - FF
     - +122.6
     - +7.2

These are the flow's own single-corner reports on extracted parasitics
(``make slice-route-timing``). The clock tree has 245 to 253 ps of latency
and 8 ps of skew; clock slew at the registers is 24 ps at the typical corner.
Power over the workload's FP64 window is 61.6 mW, against 38.1 mW over the
SFU window. Static drop is 0.188% in the whole sign-off run (0.223% in the flow's own analysis) against the slice's
0.4%.

The first whole sign-off run failed on missing input-port buffers, which
the flow now inserts. The second (about 15 minutes) passed 25 checks,
among them slack, clocks, sdc, constrained, routing, ir, drc, lvs, crossings,
bench, coverage, mutants, equiv and rtl, and failed three, now listed in
signoff/pending:

- electrical: one repair buffer (``hold9074/Y``) has a 349 ps slew at SS
  against 320 ps, because no slew repair follows the last hold repair;
- gatesim: every netlist run fails in the first four edges of the core
  reset, where slices' output registers still show their random start
  state before the pipelined reset reaches them;
- record: there is no recorded row yet.

The DRC deck ran on 36 of 144 windows, as the command does for a die of this
size. The macros have typical views only, so their paths and the drop are
estimates.
