=====================================================
R6: slew after the last hold repair, and a whole run
=====================================================

The second broadcast and return stages at the top changed ``opc_pkg``, which
both levels read, so we rebuilt the slice first. Its synthesized netlist came
out byte for byte the same as before (22,772 cells, 5,441 of them registers),
since none of the changed constants is used inside the slice.

Cause
=====

The whole run of R4 failed electrical on a single pin at the slow corner, in
every mode::

    hold9074/Y                              0.320000    0.349061   -0.029061 (VIOLATED)

``hold9074`` is a ``BUFx2`` that hold repair put at the head of a net that
drives several write-mask pins of the register macro ``rf[7]``. Hold repair
picks its buffers for delay and does not look at the load behind them. The
flow's last slew repair ran at the start of the global-route stage, ahead of
three rounds of hold repair, and nothing caught the weak driver afterwards.
The global-route report already showed it (351.9 ps on the routing
estimate).

Fix
===

The global-route stage now runs ``repair_design`` with a 10% slew margin
(``slew_margin`` in the slice's settings) after its last hold repair, and
then repairs hold once more. On the first try this resized the buffer and
added one, and the following hold pass added one buffer. The sign-off
electrical, slack and clocks groups then showed every pin under its limit,
but the worst was now a scan-enable pin only 4 ps inside it::

    slew/func/SS  0 pins over; worst u_wb.data_pin[136]$_DFF_P_/SE 0.3157 ns (at most 0.32)

The repair had run with ``scan_en`` and ``test_mode`` under case analysis, and
a net held constant shows no edge, so the flow saw 46 ps on that pin where
sign-off sees 316 ps. Its driver is an ``INVx1`` in the scan-enable tree with
eleven loads. We now free both test pins for this one repair pass and set
them again before the hold pass. The same pin then reads 85 ps, and the
worst slew of the slice is 234 ps.

Results
=======

Slack is from the flow's own timing of every mode on extracted parasitics.
Slew and the sign-off figures are from sign-off runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R4 layout
     - First fix
     - Final
   * - Worst slew at SS (ns, limit 0.32)
     - 0.349
     - 0.316
     - 0.234
   * - Setup WNS at SS, flow (ps)
     - +9.8
     - +13.5
     - +12.9
   * - Hold WNS at FF, flow (ps)
     - +7.2
     - +7.3
     - +7.2
   * - Setup slack, sign-off (ns)
     - 0.0145
     - 0.0142
     - 0.0150
   * - Hold slack, sign-off (ns)
     - 0.0085
     - 0.0081
     - 0.0085
   * - Utilization, routed
     - 62.09%
     - 62.09%
     - 62.09%
   * - Router violations
     - 0
     - 0
     - 0

Hold keeps more than the 4 to 6 ps that flat timing at the top reads worse
inside a block. The final repair resized two cells and added two buffers
(``load_slew9877``, now the slowest edge, and one hold buffer), and the
utilization is unchanged.

The whole run (``signoff run signoff/opc_slice.toml -j 8 --record``, about
17 minutes, on commit 3eec4c4) passed every check, gatesim included, since
the testbench now judges each output only once the core reset has reached
it. Its verdict was FAIL all the same, because the pending rows for the slew,
gatesim and the missing record no longer had anything under them, and
sign-off refuses a row under which nothing fails. Its figures are in
``runs/signoff.csv``. With those rows removed, the next whole run on the same
layout (commit 99324f9, without ``--record``) gave SIGNOFF PASS, and its
figures match the recorded ones. A short excerpt of it is in
``runs/excerpts/opc_slice_signoff.txt``.

What was not checked
====================

The DRC deck ran on 36 of the die's 144 windows, as in R4, and the macros
have no layout, so DRC and LVS take them as their LEF pins. Equivalence
compares the netlists with ``scan_en`` low and leaves out the scan outputs.
The macros have typical views only, so their paths, their share of the
power and the drop are estimates.
