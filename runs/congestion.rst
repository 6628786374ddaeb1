.. ============================================================================
.. congestion.rst
.. Trial global route of the placed trial netlist
.. ============================================================================

==============================
Run record: trial global route
==============================

A global route of the placed design at 1,100 um overflowed by 8,746 gcell
edges, all on the vertical layers Metal2 and Metal4, with about 10% of the
tracks used over the die. The router's own estimate put 3% of the die over
capacity. About 1,150 nets cross macro row M. The macros block Metal1 to
Metal4 and Metal5 runs east-west, so such a net can cross only through the
three row M gaps and the opening at its east end.

Three changes brought the overflow down from 45,000 edges to the figure
above: a chain-ordering fault in the scan stitching was corrected, units are
held to their side of row M during global placement, and the row M gaps were
widened from 40 to 61.5 um while the east opening kept 160 um. The remaining
overflow is the open item of the next run: which nets cross row M, and
whether unit regions or a macro move removes them.

Unchecked: detailed routing, which was not started with overflow left.
