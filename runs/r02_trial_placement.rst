r02: trial placement on the L
=============================

The synthesized netlist of r01 was placed on the first L outline of the plan (a
330 x 300 um box with a 165 x 200 um northeast notch), with scan flops swapped in,
spare clusters, eight chains stitched by location, and repair at the slow corner.
The run was made from a clean checkout of 71dc417 by ``.ci/run``, which passed all
seven of its steps in 7.5 minutes.

Results
-------

=============================================  ===================================
item                                           figure
=============================================  ===================================
worst setup slack, slow corner, ideal clocks   +88.6 ps, TNS 0
placed cells (taps apart)                      49,799
design area with macros                        37,217 um2
utilization below the chain strips             34.0% (6,314 of 18,564 um2)
utilization of the whole L                     28.6% (8,411 of 29,440 um2)
SLVT share                                     7.8% (3,875 cells)
spare clusters                                 84, 3.16% of cell area
farthest row point from a cluster              17.7 um
scan chains                                    8, of 1,465 and 1,466 flops
early sign-off (lock, taps, sdc, constraints)  pass in both modes
equivalence, placed netlist against RTL        proved (two steps, through synthesis)
=============================================  ===================================

Worst slack by unit, from the run's ``slack_by_unit.rpt``:

==========================  ==========
unit                        slack (ps)
==========================  ==========
walkers                     +88.6
comparator lanes            +97.4
candidate queues            +113.4
insert                      +114.7
chain banks (addr_in)       +122.2
window banks (addr_in)      +180.5
==========================  ==========

Chain loop
----------

The review's R10 asked for the chain loop's placed timing at the slow corner. Its
worst path runs from one chain bank's read data to another bank's address through
nine cells, with 154 ps of slack:

.. code-block:: text

   239.8  239.8 ^ gen_chain[2].u_sram_chain.u_macro/rd_out[35] (fakeram7_2048x39)
    56.4  296.2 ^ rebuffer7508/Y (BUFx2_ASAP7_75t_SL)
    28.7  324.8 v rebuffer7509/Y (INVx1_ASAP7_75t_SL)
    62.2  387.0 v _45368_/Y (OA33x2_ASAP7_75t_SL)
    84.6  471.6 v _45537_/Y (OA332x1_ASAP7_75t_L)
    39.9  511.5 v _45538_/Y (OA211x2_ASAP7_75t_SL)
    42.8  554.2 v _45542_/Y (AND5x2_ASAP7_75t_SL)
    88.1  642.4 v _45558_/Y (AO32x1_ASAP7_75t_R)
    56.3  698.7 v _45559_/Y (AO221x1_ASAP7_75t_R)
    60.3  759.0 v _45569_/Y (OR3x1_ASAP7_75t_SL)
     7.0  766.0 v gen_chain[1].u_sram_chain.u_macro/addr_in[1] (fakeram7_2048x39)
                 920.0 data required (1000 less 30 uncertainty and 50 setup)
                 154.0 slack (MET)

The read data leaves bit 35, where the wrapper puts prior[1:0], so the bank decode
starts at the top of the pin group as planned. The clock is still ideal here, and
the 15 ps of spread between the chain macros that the plan budgets comes on top.

Floorplan decisions
-------------------

The floorplan scripts were developed on trial placements of an earlier netlist of
the same RTL, whose logs were not kept. What they showed, and what we changed:

- With the chain strips upright, the loop ran from rd_out at the strips' south end
  to addr_in at their north end and back, and had 78 ps of slack. The strips are now
  flipped (R180 and MX), so addr_in faces the walkers at the south end, and each
  bank's arbiter registers are held beside it in a placement region. The loop slack
  rose to between 121 and 154 ps.
- The eight window banks are split four and four, in two columns on each side of
  the lanes. Any other split puts a third column on one side, whose read buses then
  cross two banks.
- A trial global route overflowed mostly on M6 over the inner bank columns. The M6
  straps went from a 5.4 um to a 10.8 um pitch, which halved that overflow. The
  flow has no global route yet, so the overflow of this run is not measured.
- A south leg 30 um shorter raised overflow and lost about 100 ps after a trial
  route, so the first outline is kept until RTL freeze.

Open after this run
-------------------

- Utilization below the chain strips is 34%, against the 46% that the plan sizes
  the L for. The cell area is about 16% under the plan's estimate, and the outline
  is derived again at RTL freeze.
- No clock tree, hold repair, global or detailed route, and no drop analysis with
  the real feed points.
