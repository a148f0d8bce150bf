==================================================================
R16: release 1.5, the input hold-buffer check on sign-off's timing
==================================================================

Release 1.4 (commit b4ce08f) passed sign-off at both levels, but the own
check ``port-hold-buffers`` missed on its top: two of the 3,939 hold
buffers behind the inputs read as ones that hold could do without, with
the 8 ps margin kept (``hold41184`` on ``iss_src0[0]``, 1.0 ps over the
margin without it; ``hold41145`` on ``scan_in[6]``, 0.1 ps over). So
release 1.4 is not signed off. This run found the check's timing at fault,
not the layout, mended the check (commit cefd808) and made release 1.5 from
the same layouts.

The check's reading order
=========================

The port budgets count from the register nearest the mean clock arrival,
which the constraints pick when they are read (``at_mean_arrival``). The
check read each mode's constraints before the top's extracted wires, so it
picked that register from clock arrivals without the wires, and took a
later one than sign-off, which reads the wires first. The routed hold
repair has read them after the wires since b4ce08f, and its exact pass
added these two buffers on that reading.

The path through ``hold41184`` ends at ``u_sched.pending_q[39]`` in the
top. Its hold slack through the buffer, and the buffer's own delay, in the
check's sessions on release 1.4's routed top (same layout and parasitics):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Buffer, corner
     - Constraints first (b4ce08f)
     - Wires first (cefd808)
     - Buffer delay
     - Slack without the buffer, wires first
   * - ``hold41184``, FF
     - 21.8 ps
     - 17.7 ps
     - 12.8 ps
     - 4.9 ps
   * - ``hold41184``, SS
     - 71.6 ps
     - 55.2 ps
     - 26.0 ps
     - 29.2 ps
   * - ``hold41145``, FF
     - 20.1 ps
     - 15.9 ps
     - 12.0 ps
     - 3.9 ps
   * - ``hold41145``, SS
     - 75.6 ps
     - 59.3 ps
     - 24.4 ps
     - 34.8 ps

With the wires first, both buffers are needed to keep the 8 ps margin at
FF, so the exact pass was right to add them, and no removal pass could take
them out without leaving hold under the flow's margins. At FF the reference
register arrives at 269.5 ps with the constraints first and at 265.4 ps with
the wires first (a ``report_checks`` of the path through ``hold41184`` in a
scratch session with the check's reads, not kept); sign-off's effective
constraints of the R15 release run name ``u_ctrl.u_bist.element[2]/CLK``,
which arrives at 264.2 ps. The check still times the top against the
slices' Liberty views rather than flat, so its reference can stand about a
picosecond from sign-off's.

The check now reads the wires before the constraints
(``tests/checks/port_hold_buffers.tcl``); its rule, its 8 ps margin and its
bad case (release 1.0's tables: 3 ports, 15 buffers) are unchanged. On
release 1.4's top it finds none of the 3,939 buffers removable.

The slice's check ``slice-hold-buffers`` also reads the constraints first.
Run with the wires first on release 1.4's slice (a scratch copy of its
script), it finds 0 of 831 buffers removable, as it does now; it was left
as it is.

Release run
===========

One ``make signoff THREADS=14 SIGNOFF_THREADS=14 SIGNOFF_OPTIONS=--record``
of a clean clone of cefd808, with an empty build folder and nothing beside
it, took 72 minutes: the builds of both levels, the slice's sign-off, the
top's sign-off and the own checks.

- Layouts: both levels' final DEFs, netlists, LEFs, Liberty views and SPEF
  are byte-equal to release 1.4's release build, and both GDS files are
  equal with the writer's time stamps set to zero (the comparison of
  ``flow/base_identity.py``). ``make handoff RELEASE=1.5`` gave 33 files
  from cefd808, clean, revision 2, ``ID`` ``32'h4F50_4302``; 31 have the
  checksums of release 1.4's manifest, and the two GDS files differ only in
  their time stamps.
- Slice: SIGNOFF PASS, 28 passed; setup +30.3 ps, hold +3.1 ps, 61.3 mW,
  4,456.0 um2 of cells.
- Top: SIGNOFF PASS, 29 passed; setup +19.9 ps, hold +1.9 ps, 510.1 mW,
  4,521.2 um2 of cells.
- Own checks: 19 passed, 0 open, 0 failed; ``port-hold-buffers`` finds 0
  of 2,174 input ports with a hold buffer that could go (3,939 buffers).

Both sign-off excerpts equal release 1.4's line for line but for their
titles, and the own checks' lines differ only in ``port-hold-buffers``.
The excerpts and the hand-off manifest are in
``runs/excerpts/release_1.5/``. ``signoff/pending`` is empty.

``.ci/run`` on a clean clone of f82b7a4 (cefd808 with this record and the
README) with an empty HOME, at 8 + 6 threads and nothing beside it: 49
passed, 0 failed, 0 open, 33 minutes.

What was not done
=================

- No flow stage changed. The routed sessions other than the hold repair
  (the input hold-buffer removals, the routed reports, the views and the
  handed-off mode constraints) still read the constraints before the
  wires, as the integration notes' Clock reference says.
- The check's bad case is the python verdict on release 1.0's tables; no
  bad layout was made to exercise the new reading order.
