Layout pictures
===============

Both pictures are drawn by ``make pictures`` from the highest-numbered stage DEF of each level.

- ``opc_slice.png``: the routed slice (``6_final.def``).
- ``opc_top.png``: the placed top with its eight slices as abstracts (``5_place.def``).
