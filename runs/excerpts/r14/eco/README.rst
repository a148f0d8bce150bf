ECO tables of run R14
=====================

Copies of the ECO's working files from the release run of release 1.4
(commit 2fa618e), byte-equal to the work build's. ``mapped.v`` lost only its
first line, the synthesis tool's stamp.

- ``changed.tsv``, ``cuts.tsv``, ``rectified.tsv``, ``cone.v``: ``flow/eco/cones.py``
- ``mapped.v``: synthesis of ``cone.v`` onto the spare types (``map_cone``)
- ``binding.tsv``, ``eco_spares.tsv``, ``clock_leaves.tsv``: ``flow/eco/bind.py``
- ``dead_gates.tsv``: ``flow/eco/rewire.tcl``
- ``held.log``: ``flow/eco/hold_wires.py``
- ``rerouted.tsv``: ``flow/eco/wire_diff.py``
- ``paths.tsv``: ``flow/eco/paths.tcl`` and ``flow/eco/path_table.py``
- ``spares_left.tsv``: ``flow/eco/spares_left.py``, run on the release
  build's ECO after the run
