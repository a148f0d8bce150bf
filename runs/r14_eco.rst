=====================================================================
R14: revision 2 of the top as a metal-only ECO, and release 1.4
=====================================================================

Release 1.3 (commit fb64517) gave software no way to see, after the
response, that an AHB-Lite transfer had ended in ERROR. Revision 2 adds
``STATUS.ahb_error``, a sticky bit that every ERROR response sets and a
write of 1 clears, and reads ``ID`` as ``32'h4F50_4302`` (the interface
document's register table and its section ERROR record). This run makes
that change on release 1.3's routed top in metal alone, with the top's ECO
spare cells, and signs it off as release 1.4.

Release 1.3's RTL, testbench, constraints and flow stages are not touched.
The RTL change and the testbench change are patches in
``eco/ahb_error/``, which make applies to copies in ``build/eco/src``. The
ECO is a sequence of scripts (``flow/eco.mk``, ``flow/eco/``) that starts
from the top's routed database as make rebuilds it from 1.3, and the
revision has its own design description (``designs/eco/opc_top.json``)
and sign-off configuration (``signoff/eco/opc_top.toml``).

Figures name their build. The work build is a copy of release 1.3's
release build with the ECO run on it; the release build of 1.4 is named in
its own section.

The patch
=========

The RTL patch adds one register to ``opc_ahb`` and widens the ``STATUS``
word by it::

   assign error_clear = answer_fabric && addr_index[0] && addr_write && ahb_hwdata[5];

   always_ff @(posedge hclk) begin
     if (!fabric_rst_n) ahb_error <= 1'b0;
     else if (state == ERROR_FIRST) ahb_error <= 1'b1;
     else if (error_clear) ahb_error <= 1'b0;
   end

Every ERROR response passes through ``ERROR_FIRST``, so the set covers
every cause, and ``answer_fabric`` holds only for a word access to a fabric
register that ends OKAY, so a clearing write is never an erroring one. The
set has priority. The ID's two low bits change with the new value.

Synthesis of the patched RTL, by the base top's script and settings, gave
11,333 cells and 4,318 registers (the revision's ``files.synth``).

Changed registers and their cones
=================================

``flow/eco/cones.py`` simulates the patched netlist and release 1.3's
routed netlist side by side, 4,096 random patterns on the registers' and
ports' values that the two share, and compares every endpoint (register,
clock-gate and slice inputs, output ports, the scan outputs left out). Five
differ:

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Endpoint
     - Kind
     - Cause
   * - ``u_ctrl.u_ahb.ahb_error$_DFFE_PP_/D`` and ``/CLK``
     - new
     - the new register
   * - ``u_ctrl.u_ahb.ahb_hrdata[0]$_DFFE_PP_/D``
     - changed
     - ``ID`` bit 0 from 1 to 0
   * - ``u_ctrl.u_ahb.ahb_hrdata[1]$_DFFE_PP_/D``
     - changed
     - ``ID`` bit 1 from 0 to 1
   * - ``u_ctrl.u_ahb.ahb_hrdata[5]$_DFFE_PP_/D``
     - changed
     - ``STATUS`` bit 5

A cone is traced back through the patched netlist until it meets a net
whose function a net of the routed base already carries. Traced that way,
the first attempt needed 12 gates of the patched netlist, which the spare
types alone mapped to 19 cells with eight AO32, more than the three modules
near the AHB-Lite slave hold. Each changed endpoint is now first tried as
its old net patched by at most three literals, ``(old AND NOT p) OR a``
with ``p`` and ``a`` products of base nets, their complements or the new
register. All three read-data bits fit:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Endpoint
     - Old net
     - Patch
   * - ``ahb_hrdata[0]``
     - ``_10275_``
     - cleared when ``_10274_ & _10276_ & net25946`` (an ``ID`` read)
   * - ``ahb_hrdata[1]``
     - ``_10279_``
     - set when ``_10274_ & _10276_ & net25946``
   * - ``ahb_hrdata[5]``
     - ``_10290_``
     - set when ``_10272_`` (a ``STATUS`` read) and ``ahb_error``

The new register's next state comes from its cone in the patched netlist,
five gates whose inputs are nets of the base (``_07529_``, the fabric
reset, ``_11601_``, the error state, and the clear's terms with
``net5883``, ``ahb_hwdata[5]`` behind its input buffer). These four cones
are written as one module of Boolean assignments (``cone.v``).

Mapping and binding
===================

Synthesis mapped ``cone.v`` with run-time Liberty copies that hold only
the spare types (``flow/eco/spare_lib.py``). Synthesis refuses a library
without a buffer, so ``BUFx2`` is in the copies, and the binding refuses
it in the result. It gave 12 cells: four AO32, four inverters, two NAND2 and a NOR2
and an AO21. One AO32 had a repeated input and became an AO22 of the same
function, which leaves the third AO32 module free.

``flow/eco/bind.py`` places each cell at the middle of its inputs' drivers
and its loads and takes the nearest free spare of its type. Each cone input
takes the routed net of its function whose driver is nearest, so the clear
reads ``ahb_hwdata[5]`` behind its input buffer (``net5883``) and not the
port net.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 40

   * - Cell
     - Spare
     - Place (um)
     - Connections
   * - ``_09_``
     - ``eco_spare_m00_inv_1``
     - 12.85, 81.27
     - A=_10275_ Y=eco_n09
   * - ``_10_``
     - ``eco_spare_m00_nand2_0``
     - 12.42, 80.73
     - A=net5883 B=_10194_ Y=eco_n10
   * - ``_11_``
     - ``eco_spare_m01_nand2_0``
     - 37.04, 100.71
     - A=_10271_ B=_11863_ Y=eco_n11
   * - ``_12_``
     - ``eco_spare_m00_nor2_0``
     - 12.15, 81.00
     - A=eco_n10 B=eco_n11 Y=eco_n12
   * - ``_13_``
     - ``eco_spare_m19_ao32_0``
     - 18.58, 135.54
     - A1=eco_n12 A2=_10196_ A3=_10266_ B1=B2=ahb_error's QN Y=eco_n13
   * - ``_14_``
     - ``eco_spare_m01_inv_2``
     - 37.85, 100.98
     - A=eco_n13 Y=eco_n14
   * - ``_15_``
     - ``eco_spare_m01_ao32_0``
     - 37.64, 100.44
     - A1=net25946 A2=_10274_ A3=_10276_ B1=B2=eco_n09 Y=eco_n15
   * - ``_16_``
     - ``eco_spare_m00_inv_0``
     - 12.91, 80.73
     - A=eco_n15 Y=ahb_hrdata[0]'s D
   * - ``_17_``
     - ``eco_spare_m00_ao32_0``
     - 12.42, 81.27
     - A1=net25946 A2=_10274_ A3=_10276_ B1=B2=_10279_ Y=ahb_hrdata[1]'s D
   * - ``_18_``
     - ``eco_spare_m00_inv_2``
     - 12.96, 81.00
     - A=ahb_error's QN Y=eco_n18
   * - ``_19_``
     - ``eco_spare_m00_ao21_0``
     - 12.47, 81.00
     - A1=_10272_ A2=eco_n18 B=_10290_ Y=ahb_hrdata[5]'s D
   * - ``_20_``
     - ``eco_spare_m00_ao22_0``
     - 11.50, 80.73
     - A1=B1=_07529_ A2=_11601_ B2=eco_n14 Y=ahb_error's D
   * - ``ahb_error``
     - ``eco_spare_m00_sdfh_0``
     - 11.61, 81.54
     - CLK=clknet_leaf_2_hclk, SE and SI on the module's low tie

The 13 spares come from modules m00 (nine), m01 (three) and m19 (one), all
at the west end. ``eco_spares.tsv`` in the ECO's folder lists them with
every pin, and the own check ``eco-spares`` compares the routed top with it.

What is left: each type's free spares and the distance from every top
register to the nearest free spare of that type (``spares_left.tsv``, from
``flow/eco/spares_left.py``; Manhattan, um). The three west-end modules
hold no AO32 now, and m00 nothing but three flip-flops, so the next fix
there that needs an AO32 reaches 117 um.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 24 24

   * - Type
     - Total
     - Used
     - Free
     - Worst, 1.3 / ECO
     - p99, 1.3 / ECO
   * - ``SDFHx1``
     - 88
     - 1
     - 87
     - 38.8 / 38.8
     - 33.8 / 33.8
   * - ``INVx1``
     - 66
     - 4
     - 62
     - 40.4 / 53.8
     - 34.7 / 42.7
   * - ``NAND2x1``
     - 22
     - 2
     - 20
     - 40.8 / 79.1
     - 35.0 / 66.6
   * - ``NOR2x1``
     - 22
     - 1
     - 21
     - 40.7 / 52.2
     - 34.9 / 41.1
   * - ``AO21x1``
     - 22
     - 1
     - 21
     - 40.6 / 53.2
     - 34.6 / 42.1
   * - ``AO22x1``
     - 22
     - 1
     - 21
     - 39.7 / 52.7
     - 35.2 / 41.6
   * - ``AO32x1``
     - 22
     - 3
     - 19
     - 40.6 / 117.1
     - 34.9 / 105.9

Clock hook-up
=============

The spare flip-flop's clock pin moves from its low tie to the leaf net of
``hclk`` with the nearest register: ``clknet_leaf_2_hclk``, whose 20
registers are ``ahb_hrdata`` bits and whose nearest register stands 1.2 um
from the spare. The leaf's wire is routed again with the new sink. The
table under Timing gives the slack of all 21 registers on it before and
after.

Dead gates
==========

The three read-data patches keep their old nets as inputs, and the new
register adds logic only, so no gate lost its last load: the stage that
cuts dead gates from their loads and ties their inputs to the nearest
module's low tie found none (``dead_gates.tsv`` is empty).

Routing and the layers changed
==============================

The patch changes the pins of 33 nets: 13 new ones, 15 base nets that
gain a spare's input (the three old data nets among them, which also lose
their register), the clock leaf, and four of the modules' tie nets that
lose pins. Their wires are taken off and routed again, and nothing else
is.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layers changed (masks)
     - M1, M2, M3, M4, M5 and the vias V1 to V4
   * - Layers unchanged
     - M6 to M9, V5 to V9, Pad, and every base layer (``[frozen]`` checks
       them)
   * - Nets rerouted
     - 33 (``rerouted.tsv`` lists each with its layers)

``flow/eco/route_held.tcl`` routes the 33 nets alone in a scratch session:
``flow/eco/hold_wires.py`` writes a DEF in which every other net with
wiring in a window 20 um around the changed nets' pins (16,542 nets) is a
special net whose wires the router keeps, and the top routing layer is M5.
``flow/eco/wire_tcl.py`` then lays the 33 wires into the patched database
with a wire encoder, and the final stage's rule check runs on the whole
top (no violation).

Timing
======

``flow/eco/paths.tcl`` times the changed endpoints and the clock leaf's
registers in functional mode on extracted wires, a session a corner, on the
ECO's top and on the base:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint (functional mode)
     - Setup SS, 1.3
     - Setup SS, ECO
     - Hold FF, 1.3
     - Hold FF, ECO
   * - ``ahb_hrdata[0]``
     - +595.3
     - +318.4
     - +49.8
     - +121.6
   * - ``ahb_hrdata[1]``
     - +569.8
     - +472.9
     - +49.5
     - +71.1
   * - ``ahb_hrdata[5]``
     - +631.4
     - +555.2
     - +47.5
     - +80.5
   * - ``ahb_error`` (spare flip-flop)
     - 
     - +532.2
     - 
     - +55.2
   * - the other 19 registers on ``clknet_leaf_2_hclk``, worst
     - +525.1
     - +525.1
     - +37.5
     - +36.6

Every path of the change runs on ``hclk`` (2 ns), so the long wire to the
AO32 in module m19 (55 um away) costs nothing that matters. The top's own
routed timing of every mode at both corners reads the same worst slacks as
release 1.3's (func at SS +6.9 ps, at FF hold +5.0 ps), but for shift mode
at SS (+191.9 against +192.8 ps).

What failed on the way
======================

- The first ``make`` of the ECO's synthesis resynthesized the base slice:
  the slice's synthesis stamp includes the Makefile, which the new include
  line changed. The slice's netlist and views came out byte-equal; the
  release run builds everything from scratch.
- Whole cones: 19 spare cells with eight AO32 (above).
- The mapping refused a library without a buffer (its message is in
  ``tools/README.rst``).
- The equivalence check of the ECO's netlist first ended with no answer:
  the checker pairs registers by name and found the spare flip-flop
  unpaired. Its netlist copy now gives the spare the register's name
  (``tools/eq_spare_names.py``), and it proves the revision equivalent.
- A first release run, of commit ed983ee, was stopped 15 minutes in, during
  the top's flow, to add the hand-off's ``RELEASE.tsv`` (release, revision,
  ID and commit) and that equivalence fix to the release commit.
- Routing the whole database with its top layer at M5 had the router
  route every net with wires above M5 anew (4,019 nets); the run was
  stopped.
- Routing the whole database on its own layers, with M6 and M7 taken out
  of the global router's capacity, rerouted only the 33 nets, but the
  detailed router put short M6 jogs on four of them (M6 and V5 changed).
  The scratch route replaced it.

Checks of the revision on the work build
=========================================

The work build's ECO top is byte-equal to the release run's (its DEF,
``patch.tcl``, ``wires.tcl`` and tables compared), so these stand for it:

- sign-off ``--only`` runs of a trial configuration like
  ``signoff/eco/opc_top.toml``: frozen (15 items: base layers, ports, pins,
  pin order, outline, and V5 to V9, M6 to M9 and Pad unchanged; cells
  added, removed, resized and moved 0; nets rerouted 33), equiv (6 items),
  structure, crossings, placement, routing, parasitics, slack (120 items),
  electrical, corners, LVS, grid and size passed;
- the own checks of the revision (``make own-checks-eco``): 7 passed.
  Flat timing with the eight slices meets setup by +16.8 ps at SS
  (capture; func +17.0) and hold by +6.1 ps at FF in every mode, against
  +17.1 and +6.1 ps on release 1.3. The 2,510 port registers lie within
  19.8 ps (SS) and 12.4 ps (FF) of the common mean, stitching is 2.94%,
  no input port has a hold buffer it could lose, and the spare check
  finds the 13 used spares wired as the ECO's table gives and the rest
  tied, fixed and dont_touch;
- ``make eco-eq``: the revision's routed netlist is equivalent to the
  patched RTL. Without the register name given to the spare flip-flop in
  the checker's copy, the checker found it unpaired and gave no answer.

The release run
===============

One ``make signoff THREADS=14 SIGNOFF_THREADS=8 SIGNOFF_OPTIONS=--record``
of a clean clone of 2fa618e started at 12:03 and was stopped after 226
minutes, when the working session had to land. It had built both levels
and the ECO (its ECO top byte-equal to the work build's), and:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Result
   * - Base identity against release 1.3's manifest
     - 33 of 33 files equal, the two GDS apart from their writer's time
       stamps
   * - Slice sign-off
     - SIGNOFF PASS, 28 checks passed (38 minutes)
   * - Base top sign-off (beside the revision's)
     - SIGNOFF PASS, 30 checks passed (record included), setup +24.3 ps,
       hold +6.2 ps, 509.2 mW, drop 1.19%: release 1.3's figures
   * - Revision 2's sign-off
     - 27 checks passed, none failed; drc (223 of its windows done),
       levels, goals, faults and record not reported when stopped
   * - Own checks of both tops
     - not started

Beside it ran only a seconds-long bad-case check, and in its last 15
minutes the revision's picture and long-axis sessions on the work build.
The run is not a release: release 1.4 needs a whole ``make signoff`` that
ends, with nothing beside it. At the two tops' pace here (4 threads each),
the revision's sign-off needs about 35 more minutes and the own checks
about 30, so a run of about 4 h 45 min from its start; it should be started
first in a session.

Long-axis paths (``make long-axis`` on the work build) are as at release
1.3 on both tops: +102.0 ps out to the slices, +106.4 ps back and the grant
path +100.5 ps at SS.
