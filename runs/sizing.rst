.. ============================================================================
.. sizing.rst
.. Cell count against the tap count
.. ============================================================================

===========================
Run record: sizing by taps
===========================

The requirement estimates about 31,000 standard cells and accepts 3 to 5 taps
per branch. The netlist was synthesized at each tap count from commit
``e9b421c`` plus the reset-bypass change of ``270601c``, with the flow's
synthesis script at the slow corner. Logic cells count as the size check
counts them, buffers and ties aside.

=====  ===========  =======  =========  ========
Taps   Logic cells  Buffers  Registers  Memories
=====  ===========  =======  =========  ========
3      33,994       1,012    8,287      9
4      35,698       1,100    8,433      10
5      37,303       1,246    8,629      11
=====  ===========  =======  =========  ========

A tap costs about 1,650 logic cells, close to the plan's 1,400. Three taps
come nearest the estimate but leave nine memories, while the requirement's
memory list has four delay-line memories and ten SRAMs in all. The design
therefore stays at four taps, 15% above the estimate. The excess is in
registers rather than in the filter: the detector holds 2,658, the FFT 2,117,
the descriptor path 895 and the bridge 641, against a planning figure that
assumed fewer. No logic was added or removed to move the count. The locked
size limit (62,000 planned cells, 1.5 times allowed) passes at every tap
count.
