.. ============================================================================
.. outline.rst
.. Core height from placed utilization
.. ============================================================================

=============================
Run record: core outline
=============================

The core width follows from the south pad row (2,869 um). The height was
first set to the plan's 1,040 um. Global placement then reported 57.1% and
detailed placement 55.5% (cells, taps and macros over the core), above the
56% ceiling that the floorplan check applies to the plan's 52%. At 1,100 um
the placed design reads 52.5%, and every check of the CI flow passes. The die
is then 3,570 x about 1,803 um. The outline is not frozen yet: it is fixed at
RTL freeze from the placed netlist of that time.

=========  ===========  ===================  ====================
Core (um)  Die (um)     Global place (%)     Detailed place (%)
=========  ===========  ===================  ====================
1,040      1,742.6      57.1                 55.5
1,100      about 1,803  --                   52.5
=========  ===========  ===================  ====================
