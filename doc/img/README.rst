Layout pictures
===============

The pictures are drawn by ``make pictures`` from the highest-numbered stage DEF of each level. The
committed ones come from the release build of release 1.3 (run R12, commit fb64517). Each ECO spare
module is boxed in magenta by ``flow/picture_spares.py``.

- ``opc_slice.png``: the routed slice (``6_final.def``) with its wiring.
- ``opc_top.png``: the routed top (``6_final.def``) at 4 pixels a um, with its eight slices as abstracts and
  its logic cells alone (no wiring, fill or tap cells), so that the north strip's cells and the west end's
  control block show.
- ``opc_top_west.png``: a close view of the same top's west end (x from 0 to 160 um): the control block in
  its fence beside the bus and JTAG pins, the west end of the north strip and slice 0.
- ``opc_top_eco.png``: revision 2's routed top at its west end (x from 0 to 60 um, y from 50 to 149.31 um,
  20 pixels a um), logic cells alone, drawn by ``make eco-picture`` from the ECO's ``6_final.def`` of the
  work build of run R14 (byte-equal to the release run's): the 33 rerouted nets' wires in yellow and the
  13 used spares boxed in cyan by ``flow/eco/picture_eco.py``. Slice 0's abstract fills the right side.
