.. ============================================================================
.. port_shapes.rst
.. Net names and port shapes made at source
.. ============================================================================

=================================================
Run record: net names and port shapes at source
=================================================

1 Finding
=========

Until commit ``19c15d6`` the final stage rewrote the router's DEF. It renamed
1,181 nets that shared a name with an instance and moved every signal port
shape from TopMetal2 to Metal5, while the GDS kept the router's TopMetal2 pin
shapes. Every one of the 1,181 clashes was a clock-gate leaf net: the flow
named both the leaf buffer of a gate copy and the net it drives
``<copy>_leaf``. The port shapes came from the bond pad placement, which
puts each port on the bond pad's top layer, above Metal5, the top routing
layer that sign-off allows for ports.

2 Fix
=====

The clock-gate script names the leaf net ``<copy>_leaf_clk``. The pad ring
script, right after the bond pads are placed, gives each of the 49 signal
ports its bond pad's Metal5 shape at the same place and keeps the 16 supply
port shapes on TopMetal2. The final stage copies the router's DEF unchanged,
and the DEF rewrite script is removed.

3 Result
========

The table gives the checks of the routed layout of run 8 (commit ``66edbb8``,
whose flow scripts for these two points equal those of ``19c15d6``).

===============================================  ========================
Check                                            Run 8
===============================================  ========================
Nets named like an instance, routed DEF          0 (was 1,181)
Signal ports on Metal5 in the DEF / in the GDS   49 / 49 pins and labels
Supply ports on TopMetal2 in the GDS             16 pins and labels
Sign-off ``routing`` (top layer Metal5 for       pass, 6 of 6 items
ports, opens, shorts, LEF rules)
Sign-off ``lvs``                                 pass, 29 of 29 items
Sign-off ``drc`` (main rules and density)        pass, 3 of 3 items
Sign-off ``antenna``, ``macros``, ``grid``,      pass
``placement``
===============================================  ========================

No written file is edited after routing. The GDS is streamed by the flow
from the same database as the DEF, and the seal ring and fill are added to
the GDS alone, which sign-off allows.
