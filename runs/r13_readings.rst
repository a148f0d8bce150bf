=====================================================================
R13: three readings on release 1.3's build
=====================================================================

Release 1.3 (commit fb64517) is signed off at both levels, but its release
run left three figures that moved against release 1.2 and were not looked
into: the slice's sign-off setup, the slice's static drop and the top's own
routed timing of ``u_sched.dst_q[12]``. This run reads each of them on the
two release builds and finds its cause. Nothing was built and no flow,
constraint or configuration file changed.

Figures name their build. 1.2 is the release build of c680b28 and 1.3 the
release build of fb64517, each made by ``make signoff`` on a clean clone.
The slice's figures come from OpenROAD sessions on sign-off's own database,
parasitics and Liberty of each build (``runs/r13_readings/signoff_path.tcl``
and ``hold_cell_sizes.tcl``), which give sign-off's slack to the 0.1 ps. The
top's come from sessions of the router on the flow's final database
(``top_reference.tcl``), which give the flow's own report to the 0.1 ps. All
times are at SS unless a figure says FF.

The slice's setup on ``wb_data[253]``
=====================================

Sign-off's worst setup in the slice fell from +27.1 ps (1.2, ``wb_dst[5]``)
to +11.3 ps (1.3, ``wb_data[253]`` to ``u_wb.data_pin[253]``). At 1.2 the
same path had +41.6 ps, so it lost 30.3 ps. Term by term:

.. list-table::
   :header-rows: 1

   * - Term, ps
     - 1.2
     - 1.3
     - Change in slack
   * - Reference register's clock (launch, late)
     - 245.3 (``bist_clr_pin``)
     - 247.2 (``rf[6].u_wrap.rd_data[55]``)
     - -1.8
   * - Input delay
     - 580.0
     - 580.0
     - 0
   * - Port wire
     - 10.7
     - 10.5
     - +0.2
   * - Input buffer ``input2437`` (BUFx2) and its wire
     - 35.8
     - 36.0
     - -0.2
   * - Hold cell and wire to D
     - 83.4 (``hold5909``, HB3xp67)
     - 114.1 (``hold5700``, HB4xp67)
     - -30.7
   * - Pin register's clock (capture, early)
     - 211.9
     - 216.0
     - +4.1
   * - Setup time
     - 23.0
     - 24.9
     - -1.9
   * - Slack
     - +41.6
     - +11.3
     - -30.3

The whole loss is the hold cell, which is one size larger at 1.3 (its
slower edge also costs the 1.9 ps of setup time). The clock terms moved
2.3 ps in the path's favour. The hold cell is there for hold at FF, and
at FF the path now keeps 28.8 ps of hold slack, against 19.9 ps at 1.2 and
a limit of 0 ps:

.. code-block:: text

   1.3, FF, hold, sign-off's database (signoff_path.tcl)
        1    1.3    6.8   14.4  136.4 v input2437/Y (BUFx2_ASAP7_75t_R)
        1    1.3   19.8   45.6  182.2 v hold5700/Y (HB4xp67_ASAP7_75t_R)
                   17.0    1.0  144.9 ^ u_wb.data_pin[253]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                                 28.8   slack (MET)

It is not one port. On the 256 writeback data inputs the hold cells at
1.2 were HB3xp67 on 178 ports and HB4xp67 on 60, and at 1.3 HB4xp67 on 172
and HB3xp67 on 70. The median setup slack of those pin registers fell
from 52.8 to 32.2 ps, and 101 of them are now under 30 ps (1.2: 7), while
their median hold slack at FF rose from 22.4 to 25.8 ps.

Both hold cells were put in by the slice's tree stage (they are in
``6_1_cts.def``), and hold cells keep their size after that stage, since
the routed recovery only takes cells out. The placement is the same in
both releases (``5_place.def`` is byte-equal). The new spare stage then
legalized the 480 spare cells among the function's cells and moved 705
function cells (166 of them registers) by up to 2.2 um, mean 0.35 um,
though not the cells of this path. The tree stage built a different tree on that placement:

.. code-block:: text

   1.2, 6_1_cts.log
   [INFO CTS-0018]     Created 319 clock buffers.
   [INFO CTS-0901]  Latency 244.9 - 252.3 ps, skew 7.4 ps, largest slew at a register 34.6 ps, wire 6693 um
           0 |       0 |       0 |            0 |    +0.0% | -30.710 | -7671.076 | u_wb.data_pin\[156\]$_DFF_P_/D

   1.3, 6_1_cts.log
   [INFO CTS-0018]     Created 320 clock buffers.
   [INFO CTS-0901]  Latency 237.7 - 248.1 ps, skew 10.4 ps, largest slew at a register 34.3 ps, wire 6617 um
           0 |       0 |       0 |            0 |    +0.0% | -33.759 | -8805.424 | u_wb.data_pin\[156\]$_DFF_P_/D

The last line of each is where the first hold repair (capture setting)
starts.

The pin register of ``wb_data[253]`` moved from leaf 275 to leaf 172, and
at the tree stage's end the writeback pin registers stood a median 23.6 ps
after the port reference at FF, against 18.9 ps at 1.2. That added need of
3 to 5 ps tipped the repair from HB3xp67 to HB4xp67 on about a hundred
ports. By the stage's own timing with the cell's delay taken out,
HB3xp67 would have met the 6 ps margin on each of them (the largest need
was 28.9 ps, and HB3xp67 gives about 33 ps at FF).
So the cause is the rebuilt tree and the repair's cell choice, not the
spare cells' own sites or a change in the port constraints.

To see what the surplus costs, each hold cell within four cells of a slice
input was taken one size smaller where every end behind it kept 6 ps of
hold at FF (functional setting), and setup was read at SS with the same
changes:

.. list-table::
   :header-rows: 1

   * - Build
     - Input hold cells
     - One size smaller
     - Worst hold at FF
     - Worst setup at SS
   * - 1.2
     - 499
     - 123
     - +4.4 ps, unchanged
     - +27.1 to +28.1 ps
   * - 1.3
     - 475
     - 240 (199 to HB3xp67)
     - +3.1 ps, unchanged
     - +11.3 to +27.8 ps

This is not a fault of the result, which meets every limit, but it is a
weakness of the base flow worth about 16 ps of the slice's input setup.
A later base release can let the routed recovery try the next smaller
hold cell before it tries taking a cell out, with the same margin at the
fast corner alone and in every setting. The capture and shift settings
were not read in the what-if above.

The slice's static drop
=======================

Sign-off's worst drop rose from 0.182% to 0.235% of 0.7 V, on VDD in both
releases:

.. code-block:: text

   1.3, signoff/opc_slice/ir/VDD.log and VDD.voltage.csv
   Worstcase IR drop: 1.65e-03 V
   Percentage drop  : 0.24 %
   _29056_,VDD,M1,66.9600,79.1100,0.698353
   clkbuf_3_3_0_clk,VDD,M1,67.0680,79.1100,0.698353

The spot is at (66.96, 79.11) um, in the logic channel between register
macros ``rf[1]`` and ``rf[3]``, 2 um above the macros' south edge where
the channel opens onto the crossbar. The current there is drawn by
``clkbuf_3_3_0_clk``, a BUFx12f of the third level of the slice's clock
tree, at 16.0 uW in sign-off's FP64 window. It stands at the west end of
its row segment (66.47 to 75.06 um), and the rail's nearest via stack to
the straps above is 2 um east of it (x = 68.5 um), so its current runs
along 2 um of M1 and M2 rail. A 10 um square around the spot draws
nearly the same power in both releases. What changed is that one large
driver now sits at the end of a rail segment:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Worst VDD drop, place
     - 1.276 mV (0.182%), (46.41, 110.43)
     - 1.647 mV (0.235%), (66.96, 79.11)
   * - Cell at the worst spot
     - ``clkbuf_0_clk`` (BUFx12f, 11.1 uW), east end of a north row beside ``rf[6]``
     - ``clkbuf_3_3_0_clk`` (BUFx12f, 16.0 uW), west end of a channel row beside ``rf[1]``
   * - Drop at (66.96, 79.11)
     - 0.197 mV
     - 1.647 mV
   * - Power within 5 um of (66.96, 79.11)
     - 0.224 mW
     - 0.232 mW
   * - Worst VSS drop
     - 1.10 mV
     - 1.40 mV, under the same buffer

Both releases have their worst spot under a large clock buffer at the end
of a row segment beside a macro. At 1.2 the spot in the channel held only
leaf buffers and read-data registers. At 1.3 the tree's upper levels came
out with another topology (the same reading as for the setup above), and
a level-3 buffer now lands at the channel's mouth (the buffer of that
name stood at (69.98, 63.18) at 1.2, in another tree). The nearest spare
module (``m30``) is 5 um south-east of it and takes no site of its own
there.

This is not a fault. The drop is under the slice's share of 0.4%, and it
depends on where the tree builder puts one buffer, so it will move with
any rebuilt tree. Nothing is proposed for the base.

The top's own timing of ``u_sched.dst_q[12]``
==============================================

The path runs from the issue input ``iss_valid`` to the scheduler's
``u_sched.dst_q[12]`` and touches no slice. The reports differ mainly in
the clock terms:

.. list-table::
   :header-rows: 1

   * - Term, ps
     - Flow's route timing
     - Same, parasitics first
     - Flat timing
     - Sign-off
   * - Reference register's clock (late)
     - 533.5 (``u_bcast.ret_root_fail_q[60]``)
     - 517.2 (``u_wb_stage_3.w0_data[98]``)
     - 520.8
     - 525.8 (``u_wb_stage_5.w0_data[160]``)
   * - Input delay
     - 375.0
     - 375.0
     - 375.0
     - 375.0
   * - Data path, ``iss_valid`` to D
     - 330.6
     - 330.7
     - 330.6
     - 328.2
   * - Capture clock (early)
     - 456.4
     - 456.4
     - 456.4
     - 464.5
   * - Uncertainty, setup time
     - 25.0, 18.4
     - 25.0, 18.4
     - 25.0, 18.4
     - 25.0, 19.2
   * - Slack
     - +6.9
     - +23.2
     - +19.6
     - +24.3

The flow's own figure is low because of the register that its input
delays count from. The port constraints call ``at_mean_arrival``, a
procedure of the sign-off command's SDC library, which takes the register nearest the mean clock
arrival at the moment the constraints are read. ``flow/top/route_timing.tcl``
reads them right after the database and extracts the parasitics later, so
the register is chosen on clock arrivals without wires, which read about
190 ps early (a mean of 287 ps against 476 ps in a session with the clock
and derates alone). With the parasitics loaded,
``u_bcast.ret_root_fail_q[60]`` arrives 13.9 ps after the mean of the top's
registers (485.4 ps, midway between early and late), while
``u_wb_stage_3.w0_data[98]`` arrives on it. Sign-off reads the parasitics
before the constraints. Reading them in that order in the flow's own
session gives +23.2 ps, and the remaining 1.1 ps to sign-off is the two
extractions and timers, which put the whole tree about 8 ps later. Flat
timing counts from the mean of all 47,717 registers (487.9 ps), in which
the slices' registers weigh most, so its 19.6 ps is the check's own reference and
not an error.

The other suspects were read and are not the cause:

- The slice views of 1.3 were written one corner a session, as the
  advice on closing in sign-off's help now asks (``view_ss.log``, ``view_tt.log`` and
  ``view_ff.log`` each read the twelve Liberty files of their own corner
  alone), from ``views.sdc``, which ``flow/slice.mk`` writes without the
  ``set_driving_cell`` lines. The fast view holds fast delays
  (``rst_done`` clock to output 182 ps in ``opc_slice_ff.lib`` against
  332 ps in ``opc_slice_ss.lib``).
- The view's clock pin reference latency (214.7 ps at SS) enters only
  through the top's tree, and the capture clock is the same 456.4 ps in
  the flow's session and in flat timing, which reads the slices' netlists
  and parasitics instead of their views.
- The route timing session loads one corner (``read_top_libs $corner``,
  no ``define_corners``).

This is a fault of the base flow, and it reaches the hand-off. The
written constraints of the top's functional mode
(``build/opc_top/opc_top_func.sdc``, copied to ``build/handoff/``) give all
19,539 core-clock port delays against ``u_bcast.ret_root_fail_q[60]``,
where sign-off's session chooses ``u_wb_stage_5.w0_data[160]`` at SS. In
the flow's own timing, inputs then read about 16 ps worse than they are,
and the two outputs read here 11 to 21 ps better (``opd_c[151]`` +144.0 against +123.0 ps,
``wb_ready`` +158.9 against +147.4 ps). Worst hold was 30.9 ps in both
orders. Every routed session of both levels reads its constraints before
its parasitics (the top's ECO, repair and final stages, the slice's
routed recovery and repair, both levels' route timing and views), so the
repairs there worked against such a reference too. Release 1.2 had the
same order: its top read +24.4 ps in the flow's report against +28.6 ps
at sign-off, with ``u_sched.dsp_coll[0]`` in its written constraints and
``u_sched.mask_q[41]`` in sign-off's. A later base release should read or
extract the parasitics before the constraints in every session that has
routes, and write the hand-off constraints again. The comment in
``route_timing.tcl`` gives the ports' loads as the reason for the present
order, but on the two output paths read here (``opd_c[151]``,
``wb_ready``) both orders gave the same loads and delays to the 0.01 fF
and 0.01 ps.

Sessions
========

Each script reads the release build named by ``BUILD`` and the constraints
of the checkout named by ``ROOT`` (the constraints are the same at c680b28
and fb64517). ``signoff_path.tcl`` and ``hold_cell_sizes.tcl`` run in
OpenROAD, ``top_reference.tcl`` in the router, since the flow's databases
are the router's own (as ``$(call layout,...)`` runs the flow's stages).

.. list-table::
   :header-rows: 1

   * - Script in ``runs/r13_readings/``
     - Made
   * - ``signoff_path.tcl`` (``CORNER``, ``PORT``, ``REGISTER``)
     - the term table of ``wb_data[253]`` at SS and its hold at FF, both builds
   * - ``hold_cell_sizes.tcl`` (``CORNER=FF`` writes ``LIST``, then ``CORNER=SS`` reads it)
     - the what-if of one size smaller hold cells
   * - ``top_reference.tcl`` (``ORDER=constraints_first`` or ``parasitics_first``, ``SPEF``)
     - the flow's +6.9 ps and the +23.2 ps with the parasitics first, the two
       references' arrivals and the output slacks
   * - ``ir_spot.py`` (``--signoff``, ``--x``, ``--y``)
     - the cells and power around the drop's spot, and the rail's drop along its row

The hold cell counts by port, the cells that the spare stage moved and the
tree stage's hold at FF on the writeback inputs came from short reading
scripts on the builds' DEFs and ``6_1_cts.odb`` that are not kept. Flat
timing and sign-off figures are read from the release builds' logs
(``checks/flat_timing/func_ss.log``, ``signoff/*/timing/func/*/``).

Not checked
===========

- No flow was changed and nothing was rebuilt, so neither proposed fix
  (smaller hold cells in the routed recovery, parasitics before
  constraints) has been run through a build or sign-off.
- The tree was not rebuilt without the spare stage's moves, so it is not
  shown which of the moved registers or the taken sites changed the tree.
- The tree stage's hold repair's choice between HB3xp67 and HB4xp67 was
  read from its results, not from the repair itself.
- The hold cell what-if read the functional setting only, not capture or
  shift, and its setup used sign-off's parasitics without extracting the
  changed cells again.
- The reference of the slice's own written constraints
  (``u_dispatch.command_slot[16]``, against ``rf[6].u_wrap.rd_data[55]``
  at sign-off) and its effect on the slice's own reports and views were
  not measured, nor the effect of the stale reference on the top's ECO
  stages.
