r01: trial synthesis and the lane count
=======================================

We synthesized the full RTL at the slow corner with RVT, LVT and SLVT cells, the
SRAMs as macros, registers kept by name, and every flop mapped to the one that the
scan step swaps for ``SDFHx1``. The run was made from a clean checkout of 71dc417
(``make synth``), and again with ``LANES`` set to 3 and to 5 in build folders of
their own.

=======  ===============  =========  ==================  ==========================
LANES    cells            registers  area with macros    synthesis timing estimate
=======  ===============  =========  ==================  ==========================
3        33,035           9,146      33,536 um2          met, 5 ps to spare
4        42,595           11,643     35,009 um2          met, 2 ps to spare
5        51,932           14,145     36,478 um2          met, 3 ps to spare
=======  ===============  =========  ==================  ==========================

The placement run r02 adds 17% to the LANES = 4 count, mostly spare cells and
repair buffers, which gives 49,799 placed cells (taps are counted apart). The same growth puts three
lanes near 38,700 and five near 60,800 placed cells. We keep ``LANES`` at 4, which
comes nearest the 50,000-cell estimate. A fifth lane would also add no throughput
at depth 32, because four single-port chain banks already limit the rate there.

Synthesis reports the clock as met with little to spare because it trades spare
time for area. Its endpoint report (ideal clocks, wire estimates, no repair) has
negative endpoints in four units. All of them close after placement repair (r02).

======================  ===========  ====================
unit                    worst slack  negative endpoints
======================  ===========  ====================
candidate queues        -81 ps       84 of 1,176
walkers                 -63 ps       80 of 1,704
insert                  -25 ps       199 of 1,420
match output            -11 ps       21 of 242
======================  ===========  ====================

The threshold mix after synthesis is 2.0% SLVT. Not checked here: the equivalence
of this netlist, which CI proves on every landing (``make equiv``).
