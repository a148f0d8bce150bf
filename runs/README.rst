====
Runs
====

One row per run that decided something, newest last. WNS and TNS are setup
slack at the slow corner in the worst mode, in ps. Hold, overflow and DRC are
left blank where the stage does not measure them yet. Area is standard-cell
area (taps and buffers included) plus macros, in um2, at the stage reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - R1
     - 09a9e7b
     - opc_slice
     - synthesis
     - 0 (estimate)
     - 0
     -
     -
     -
     - 6,402
     - `First synthesis and the choice of LANES <r1_first_synthesis.rst>`_
   * - R2
     - 0a22c65
     - opc_slice
     - placement
     - -183.5 (capture)
     - -28,159
     -
     -
     -
     - 7,094
     - `Capture mode at the slice's placement <r2_slice_capture.rst>`_
   * - R3
     - 5ff473e
     - opc_slice
     - placement
     - +42.7 (capture)
     - 0
     -
     -
     -
     - 7,215
     - `First placement of both levels <r3_first_placement.rst>`_
   * - R3
     - 5ff473e
     - opc_top
     - placement
     - +17.6 (func)
     - 0
     -
     -
     -
     - 106,075
     - `First placement of both levels <r3_first_placement.rst>`_
   * - R4
     - 1190aa4
     - opc_slice
     - GDS, whole sign-off
     - +9.8 (capture)
     - 0
     - +7.2
     - 0
     - 0
     - 62.09% utilization
     - `The routed slice and its first whole sign-off runs <r4_routed_slice.rst>`_
   * - R5
     - dda2dda
     - opc_top
     - GDS, whole sign-off started
     - -258.7 (func)
     - -92,700
     - +4.2
     - 428
     - 0
     -
     - `The routed top and its power-grid trial <r5_routed_top.rst>`_
   * - R6
     - bbe7214
     - opc_slice
     - GDS, whole sign-off PASS
     - +15.0 (sign-off)
     - 0
     - +8.5
     - 0
     - 0
     - 62.09% utilization
     - `Slew after the last hold repair, and a whole run <r6_slice.rst>`_
   * - R7
     - b8bb392
     - opc_top
     - GDS, whole sign-off
     - +0.6 (sign-off)
     - 0
     - +5.8
     - 381
     - 0
     - 75.2% utilization with the slices
     - `The top with two long-axis stages, to sign-off <r7_top.rst>`_
   * - R8 (first clean run)
     - c424957
     - opc_top
     - GDS, whole sign-off stopped
     - +25.8 (flow, SS)
     - 0
     - +4.9 (flow, FF)
     -
     - 0
     - gatesim failed in the rules run
     - `Distribution tree, balanced clocks, test trees and fabric reset <r8_top.rst>`_
   * - R8
     - 8a334c3
     - opc_slice
     - GDS, whole sign-off PASS
     - +15.0 (sign-off)
     - 0
     - +8.5
     - 0
     - 0
     - 62.09% utilization
     - `Distribution tree, balanced clocks, test trees and fabric reset <r8_top.rst>`_
   * - R8
     - 8a334c3
     - opc_top
     - GDS, whole sign-off (20 checks passed, rest running)
     - +11.6 (sign-off)
     - 0
     - +8.4
     - 218
     - 0
     - 146,169 um2 die
     - `Distribution tree, balanced clocks, test trees and fabric reset <r8_top.rst>`_
   * - R9a (work build, not landed as a release)
     - 5556ee1
     - opc_top
     - GDS, flat check only
     - -6.5 (flat, SS; global route's first trial -151)
     - 
     - 
     - 58
     - 0
     - flat timing missed; fixed in R9b and R9c
     - `Flat timing, the top's stitching and the release run <r9_top.rst>`_
   * - R9
     - 2c43d59
     - opc_slice
     - GDS, whole sign-off PASS
     - +15.0 (sign-off)
     - 0
     - +8.5
     - 0
     - 0
     - 62.09% utilization
     - `Flat timing, the top's stitching and the release run <r9_top.rst>`_
   * - R9
     - 2c43d59
     - opc_top
     - GDS, whole sign-off PASS
     - +18.9 (sign-off)
     - 0
     - +7.5
     - 58
     - 0
     - 146,169 um2 die
     - `Flat timing, the top's stitching and the release run <r9_top.rst>`_
   * - R10 E1 to E7 (work builds, not landed as releases)
     - 41c3e98 (E7)
     - opc_top
     - GDS; sign-off slack and electrical, flat and port hold checks
     - +24.8 (sign-off, E7)
     - 0
     - +3.7
     -
     - 0
     - cell area 5,091 (E1) to 4,597 (E7) um2
     - `The top's hold buffers, and the router's own commands in tools/ <r10_top.rst>`_
   * - R10
     - 41c3e98
     - opc_slice
     - GDS, whole sign-off PASS
     - +15.0 (sign-off)
     - 0
     - +8.5
     - 0
     - 0
     - 62.09% utilization, layout byte-equal to R9
     - `The top's hold buffers, and the router's own commands in tools/ <r10_top.rst>`_
   * - R10
     - 41c3e98
     - opc_top
     - GDS, whole sign-off PASS
     - +24.8 (sign-off)
     - 0
     - +3.7
     - 1,057
     - 0
     - 146,169 um2 die, 4,597.1 um2 cells
     - `The top's hold buffers, and the router's own commands in tools/ <r10_top.rst>`_
   * - R11 F1 to F10 (work builds, not landed as releases)
     - cc7fcf7 (F10)
     - opc_slice
     - GDS; own routed timing, spare hold-buffer count
     - +24.4 (own, F10)
     - 0
     - +6.1 (own, F10)
     -
     - 0
     - cell area 4,392.1 (F2) to 4,376.2 (F10) um2
     - `The slice's hold buffers at their cause, and release 1.2 <r11_slice.rst>`_
   * - R11 T1 to T4 (work builds, not landed as releases)
     - c680b28 (T4)
     - opc_top
     - GDS; sign-off slack and electrical, flat, port hold and chain checks
     - +28.6 (sign-off, T4)
     - 0
     - +3.6 (sign-off, T4)
     - 284 (adjusted, all on free tracks)
     - 0
     - cell area 4,525.5 (T1) to 4,523.2 (T4) um2
     - `The slice's hold buffers at their cause, and release 1.2 <r11_slice.rst>`_
   * - R11 CI trial (failed)
     - c2c13a9
     - both
     - make ci on a clean clone: 43 passed, 1 failed
     -
     -
     -
     -
     -
     - chains-opc_top missed: top stitching 3.05% of the wire (limit 3%), which T3 fixed
     - `The slice's hold buffers at their cause, and release 1.2 <r11_slice.rst>`_
   * - R11
     - c680b28
     - opc_slice
     - GDS, whole sign-off PASS
     - +27.1 (sign-off)
     - 0
     - +4.4
     - 0
     - 0
     - 60.66% utilization, 4,376.2 um2 cells
     - `The slice's hold buffers at their cause, and release 1.2 <r11_slice.rst>`_
   * - R11
     - c680b28
     - opc_top
     - GDS, whole sign-off PASS
     - +28.6 (sign-off)
     - 0
     - +3.6
     - 284 (adjusted, all on free tracks)
     - 0
     - 146,169 um2 die, 4,523.2 um2 cells
     - `The slice's hold buffers at their cause, and release 1.2 <r11_slice.rst>`_
   * - R12 S1 to S3 (work builds, not landed as releases)
     - ec9ef43 (S3)
     - opc_slice
     - GDS; own routed timing, eco-spares, utilization and hold checks, sign-off's structure, LVS and equiv
     - +10.6 (own, S3)
     - 0
     - +6.1 (own, S3)
     -
     - 0
     - 38 to 40 spare modules; function's cells 4,387.0 um2 (S3)
     - `ECO spare cells in both levels, and release 1.3 <r12_spares.rst>`_
   * - R12 T1 to T5 (work builds, not landed as releases)
     - fb64517 (T5)
     - opc_top
     - GDS; sign-off slack and crossings, flat, port hold, chain and eco-spares checks
     - +24.3 (sign-off, T5)
     - 0
     - -0.4 (sign-off, T2) to +6.2 (sign-off, T5)
     -
     - 0
     - 22 spare modules; T1 missed hold at SS in its own timing (-4.9)
     - `ECO spare cells in both levels, and release 1.3 <r12_spares.rst>`_
   * - R12 first release run (stopped)
     - f6fd416
     - both
     - make signoff of a clean clone: slice SIGNOFF PASS, top crossings FAIL
     -
     -
     -
     -
     -
     - a synchronizer's first stage loaded by a lockup latch, which T5 fixed
     - `ECO spare cells in both levels, and release 1.3 <r12_spares.rst>`_
   * - R12
     - fb64517
     - opc_slice
     - GDS, whole sign-off PASS
     - +11.3 (sign-off)
     - 0
     - +3.1
     - 0
     - 0
     - 61.25% utilization, 4,448.2 um2 cells (61.2 of them spares)
     - `ECO spare cells in both levels, and release 1.3 <r12_spares.rst>`_
   * - R12
     - fb64517
     - opc_top
     - GDS, whole sign-off PASS
     - +24.3 (sign-off)
     - 0
     - +6.2
     - 131 (adjusted, all on free tracks)
     - 0
     - 146,169 um2 die, 4,544.3 um2 cells (48.1 of them spares)
     - `ECO spare cells in both levels, and release 1.3 <r12_spares.rst>`_
   * - R12 CI trial
     - 37bd4e3
     - both
     - .ci/run on a clean clone, empty HOME, 8 + 6 threads: 47 passed, 0 failed
     -
     -
     -
     -
     -
     - 30 minutes (release 1.2's trial: 27)
     - `ECO spare cells in both levels, and release 1.3 <r12_spares.rst>`_
   * - R13
     - fb64517 (release build read, nothing built)
     - both
     - readings on release 1.3's build: the slice's setup and drop, the top's own timing of one path
     - +11.3 slice, +24.3 top (sign-off)
     -
     -
     -
     -
     - causes found; two base faults listed for a later base release
     - `Three readings on release 1.3's build <r13_readings.rst>`_
   * - R14 bench
     - b673939
     - opc_top
     - revision 2 testbench, 12 runs on revision 2 RTL pass; fails on release 1.3's RTL
     -
     -
     -
     -
     -
     - ID and STATUS bit 5 messages on 1.3
     - `Revision 2 testbench <r14_bench.rst>`_
   * - R14 ECO (work build, copy of release 1.3's build)
     - 2fa618e
     - opc_top, revision 2
     - ECO to GDS and views; sign-off frozen, equiv, structure, crossings, placement, routing, timing, LVS, grid and size; own checks of the revision
     - +532.2 (new endpoint), +6.9 worst (own, as 1.3)
     -
     - +55.2 (new endpoint)
     -
     - 0
     - 13 spares, 33 nets rerouted on M1 to M5 and V1 to V4; M6 and up unchanged
     - `Revision 2 as a metal-only ECO, and release 1.4 <r14_eco.rst>`_
   * - R14 release run (stopped)
     - 2fa618e
     - both, revision 2
     - make signoff of a clean clone: base identity 33 of 33, slice SIGNOFF PASS, base top SIGNOFF PASS, revision 2 27 checks passed and none failed when stopped at 226 minutes
     - +24.3 (base top, sign-off)
     - 0
     - +6.2 (base top, sign-off)
     -
     - 0
     - revision 2's drc and the own checks not reached
     - `Revision 2 as a metal-only ECO, and release 1.4 <r14_eco.rst>`_
   * - R14 ECO trials (work build, not released)
     - d8b705e to c97ecc1
     - opc_top, revision 2
     - whole cones (19 spare cells, too many AO32); routing on the whole database (top layer M5: 4,019 nets rerouted, stopped; M6 and M7 out of the global router: four nets with M6 jogs); first equivalence run with no answer
     -
     -
     -
     -
     -
     - each led to the fix in the record (cones from old nets, scratch route, spare renamed for the checker)
     - `Revision 2 as a metal-only ECO, and release 1.4 <r14_eco.rst>`_
   * - R14 first release run (stopped)
     - ed983ee
     - both
     - make signoff of a clean clone, stopped 15 minutes in during the top's flow
     -
     -
     -
     -
     -
     - stopped to add the hand-off's release naming and the equivalence fix
     - `Revision 2 as a metal-only ECO, and release 1.4 <r14_eco.rst>`_
   * - R14 CI trial
     - 0741caa
     - both, revision 2
     - .ci/run on a clean clone, empty HOME, 8 + 6 threads: 53 passed, 0 failed
     -
     -
     -
     -
     -
     - 30 minutes by its own count (the revision's bench beside the flow)
     - `Revision 2 as a metal-only ECO, and release 1.4 <r14_eco.rst>`_
   * - R15 first layout (work build, not released)
     - db9bf96
     - both
     - GDS and views; own routed timing and long-axis report
     - +9.2 (slice, own), +5.7 (top, own)
     - 0
     - +3.7 (slice), +5.2 (top)
     -
     - 0
     - long-axis tree out +47.0 ps against 50; xprop hung (the request unknown); slice function cells 4,408.95 um2 against 4,400
     - `Release 1.4, one layout of both levels <r15_layout.rst>`_
   * - R15 bench
     - dbd149f
     - opc_top
     - testbench on the corrected RTL and on the RTL before the repairs
     -
     -
     -
     -
     -
     - every new test fails before its repair and passes after
     - `Testbench tests for the three corrections <r15_bench.rst>`_
   * - R15
     - 0047fc9
     - opc_slice
     - GDS, whole sign-off PASS
     - +30.3 (sign-off)
     - 0
     - +3.1
     - 0
     - 0
     - 61.31% utilization, 4,456.0 um2 cells (53.6 of them spares)
     - `Release 1.4, one layout of both levels <r15_layout.rst>`_
   * - R15 first release run
     - 0047fc9
     - opc_top
     - make signoff of a clean clone: slice SIGNOFF PASS (the row above), top FAIL on slack
     - +28.5 (sign-off)
     - 0
     - -0.3 (FF, eight input endpoints)
     -
     - 0
     - the routed hold repair read the constraints before the wires, which b4ce08f mends
     - `Release 1.4, one layout of both levels <r15_layout.rst>`_
   * - R15
     - b4ce08f
     - opc_top
     - GDS, whole sign-off PASS; own checks 18 passed, 1 open
     - +19.9 (sign-off)
     - 0
     - +1.9
     - 0
     - 0
     - 146,169 um2 die, 4,521.2 um2 cells (50.3 of them spares)
     - `Release 1.4, one layout of both levels <r15_layout.rst>`_
   * - R15 CI trial
     - 5379177
     - both
     - .ci/run on a clean clone, empty HOME, 4 + 3 threads beside the release run: 48 passed, 1 failed (floorplan-bad, mended in 9e88ab7)
     -
     -
     -
     -
     -
     - 44 minutes
     - `Release 1.4, one layout of both levels <r15_layout.rst>`_
   * - R15 CI trial, release
     - 9a9008a
     - both
     - .ci/run on a clean clone, empty HOME, 8 + 6 threads: 48 passed, 0 failed, 1 open (port-hold-buffers)
     -
     -
     -
     -
     -
     - 31 minutes
     - `Release 1.4, one layout of both levels <r15_layout.rst>`_
   * - R16
     - cefd808
     - opc_slice
     - make signoff of a clean clone: whole sign-off PASS; layout byte-equal to release 1.4's
     - +30.3 (sign-off)
     - 0
     - +3.1
     - 0
     - 0
     - 61.31% utilization, 4,456.0 um2 cells (53.6 of them spares)
     - `Release 1.5, the input hold-buffer check on sign-off's timing <r16_port_hold.rst>`_
   * - R16
     - cefd808
     - opc_top
     - same run: whole sign-off PASS; own checks 19 passed (port-hold-buffers reads the wires first)
     - +19.9 (sign-off)
     - 0
     - +1.9
     - 0
     - 0
     - 146,169 um2 die, 4,521.2 um2 cells (50.3 of them spares)
     - `Release 1.5, the input hold-buffer check on sign-off's timing <r16_port_hold.rst>`_
   * - R16 CI
     - f82b7a4
     - both
     - .ci/run on a clean clone, empty HOME, 8 + 6 threads: 49 passed, 0 failed, 0 open
     -
     -
     -
     -
     -
     - 33 minutes
     - `Release 1.5, the input hold-buffer check on sign-off's timing <r16_port_hold.rst>`_
