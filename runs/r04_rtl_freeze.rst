r04: RTL freeze and the outline
===============================

The RTL is frozen as it stands since commit b4e340e, which the layout of r03
(a9a04e1) was built from. The runs up to r03 call for no further RTL change:
setup holds 91 ps at the slow corner after routing, the chain loop 154 ps after
placement, every bench run passes with the
throughput goal met (126 MB/s), and the mutant and coverage bars pass. From here on
a logic change is an ECO on the routed base, as stepping B is.

The outline is derived in the plan's floorplan section from the cells of r03 (8,426
um2 of cells and taps in the L). We keep the first L: a 329.994 x 299.970 um box
of 98,988 um2 with a 164.970 x 200.070 um notch, a third of the box. The region
below the chain strips stands at 34.9% rather than 46%, because the crossbar's
buses congest M6 there (r03), and a trial with a south leg 30 um shorter overflowed
and lost about 100 ps after routing (r02).

=====================================  ===========
figure                                 value
=====================================  ===========
die box area                           98,988 um2
utilization below the chain strips     34.9%
utilization of the whole L             28.6%
core utilization, sign-off's figure    44.3%
=====================================  ===========

The last figure counts the macros with the cells, as the sign-off command does.
