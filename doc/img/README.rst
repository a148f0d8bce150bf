Layout pictures
===============

Both pictures are drawn by ``make pictures`` from the highest-numbered stage DEF of each level.

- ``opc_slice.png``: the routed slice (``6_final.def``).
- ``opc_top.png``: the routed top with its eight slices as abstracts (``6_final.def``).
