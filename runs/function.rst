.. ============================================================================
.. function.rst
.. Sign-off function and crossing checks on the RTL
.. ============================================================================

===================================
Run record: function and crossings
===================================

The first sign-off bench run failed ``test=resets``: after a ring reset that
came after a read had completed, ``MEM_RDATA`` read 0. Review R10 keeps held
readback registers out of reset, while the register map had given them a
reset value. The map was corrected and the bridge no longer resets them; the
run then passed with every other run (commit ``90a0df8``).

=====================  ======================  ==================================
Check                  Result                  Figure
=====================  ======================  ==================================
bench                  PASS, 11 runs           retune latency 98.6 cycles,
                                               throughput 50.00 MS/s
coverage               PASS                    90% bar on lines and branches
mutants                FAIL                    22 of 30 caught (bar 26);
                                               control bar passed
crossings              PASS                    on the synthesized netlist
=====================  ======================  ==================================

The crossings check first reported ``core_rst_n`` reaching 1,245 registers
directly. Synthesis had merged the test bypass of each reset synchronizer
into its output, so the raw pin stayed on a structural path to every
register of the domain. The bypass multiplexers are now kit cells that
synthesis keeps, and every reset reaches only its synchronizer chains
(commit ``270601c``). The mutant survivors are listed in the pending file
with their places; they are answered by better tests, not by design changes.
