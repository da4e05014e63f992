r11: area recovery, with hold repaired at its causes
=====================================================

Release 1.1 signed off both revisions, but its routed base held 7,979
hold-repair buffers, 14% of its 57,568 placed cells, for +2.3 ps of hold at the
fast corner. This run takes them out at their causes. The RTL, the testbench
and the limits are unchanged, and stepping B's two changes were cut again on the
new base by their scripts.

Repair cells by class
---------------------

The hold check (``make hold-check``, ``checks/hold_classes.tcl``) follows every
repair cell of the routed base to the pins that its buffered path joins and
times the worst hold path through it at the fast corner. Skew is the capture
clock minus the launch clock at FF, one figure per path. A path is "across"
when its two clock pins share neither a leaf net nor a clock gate. Every flop
of the kit drives QN alone, so every register-to-register path passes a gate
and falls under "combinational".

================================  =====  =====  ======  ======  ===========  ==============
class                             cells  paths  same    across  other ends   skew min /
                                                leaf                         median / max
================================  =====  =====  ======  ======  ===========  ==============
release 1.1 (r10)
scan link                         4,984  3,847  0       3,809   6            -18.4 / 1.0 / 20.2
scan link shared                  724    333    0       329     0            -8.1 / 2.3 / 20.0
SRAM                              579    257    0       254     0            4.1 / 6.5 / 16.4
port                              478    146    0       0       146          \-
combinational                     1,214  974    0       871     97           -4.8 / 5.0 / 20.4
total                             7,979  5,557
this run (both recording runs)
scan link                         135    132    4       120     7            -8.2 / 2.3 / 16.5
scan link shared                  1      1      1       0       0            -0.1
SRAM                              286    285    0       285     0            4.3 / 12.4 / 24.8
port                              223    148    0       0       148          \-
combinational                     655    639    0       467     145          -28.2 / 6.1 / 24.9
total                             1,300  1,205
================================  =====  =====  ======  ======  ===========  ==============

The remaining columns (behind one gate, no timed path) hold the rest of each
row. In release 1.1 nearly every buffered scan link joined two flops on
different leaves, yet their nominal skew was small (median 1.0 ps): two such
links read about 11 ps of clock pessimism removed against some 200 ps of clock
path that the flops did not share, so the 5% derate on the unshared path, not
nominal skew, left them short of hold.

Causes and fixes
----------------

**Scan links.** The chains were stitched by location after global placement,
before the tree existed. The clock tree stage now draws every chain again once
the tree is built (``flow/scan_order.tcl``). The flops are dealt to the eight
chains by the x of their leaves, so that only a leaf on the edge between two
shares is split, each chain runs through a leaf before it moves on, and
neighbouring leaves change places where that puts the later-clocked flop
first. Of the 11,897 links, 11,238 now join flops on one leaf, 352 cross to a
leaf clocked earlier and 307 to one clocked later (at most 13.4 ps at FF). The
chains keep their ports, their lengths (1,489 and seven of 1,488) and every
spare scan flop, and carry 22 to 53 link cells each, against 386 to 1,041 in
release 1.1.

**Repair cells.** Hold repair took BUFx2 alone, because the don't-use pattern
``*xp*`` also bars the kit's delay cells, and it padded every end near its
margin, not only those that missed it. It now may use HB1xp67 to HB4xp67
(about 13, 20, 27 and 35 ps at FF, HB1xp67 in 80% of a BUFx2's area) and pads
only the ends that miss its margin. With the chains alone changed, hold repair
on global routes still added 3,019 cells for 119 ends that missed its margin;
padding only those ends, it added 289 for 246. A second slew repair follows hold repair, since a delay cell
was left driving two SRAM pins with a 435 ps edge.

**Margins.** Setup repair after the tree aimed at 0 ps, and with far fewer
repair cells the routed slack of trial layouts scattered from +82 to +98 ps in
the router's extraction, under release 1.1's +126.6 ps at sign-off. It now aims
at 120 ps. Hold repair on global routes keeps its 5 ps. The route stage then
reads every end under 8 ps on the extracted wires and the route_eco stage puts
one delay cell in front of it (84 ends), because sign-off read up to 4.3 ps less
hold than the router's extraction at an SRAM input (-0.3 ps at sign-off with the
threshold at 4 ps).

**Skew.** The tree is release 1.1's, but its routed register skew came out at
46.3 ps at SS in every trial, over the clock check's 45 ps. Global routing takes
the trunks of the match output's skid gate and of two compare-lane gates round
the notch corner (``clknet_0__14283_``: 226 um of wire against 181 um in
release 1.1). The route stage now sizes, on global routes, the leaf buffer of
the latest or the earliest register, or one of the two tree buffers above it,
where that narrows the slow-corner spread (six buffers). Sized after detailed
routing instead, the resized buffers' trunk was routed anew and longer, and
skew went from 38.7 ps estimated to 48.1 ps extracted.

**Window bank 4.** In the first recording run bank 4's clock came out 0.2 ps
past the clock check's window at FF, with its own buffer already a BUFx16f. The
route stage now also sizes the tree buffer above an SRAM's own buffer, where
the registers below it stay inside the spread. A BUFx24 for bank 4's own buffer
brought nothing, and moving its clock pin to another tree net put it 22 ps
later.

**Stepping B.** Two changes met markers that release 1.1's scripts did not.
The oldest-grant change cut the base's M2 at a via's enclosure where it went on
to the net's next via, and left a line end beside another net's wire end; a
port now keeps the net's M2 up to 18 nm short of the next via. In the far rule's
change a NOR4's input and output, 108 nm apart on one M2 track, went to two
changed nets, and the router raised each through a VIA23 one M3 pitch towards
the other. Nets left at a marker are now routed again alone from ports on their
own VIA12s, and the last round, which took a clock leaf net beside the landing
along (``clknet_leaf_0__14323_``), left none. That base net has new wire from
M2 up in stepping B, with its VIA12s kept.

Trial layouts
-------------

Each trial ran the layout from the unchanged synthesized netlist at eight
threads. Repair cells are the route stage's hold buffers and delay cells, as
the hold check counts them, before the route_eco stage. Setup and hold are the
router's extraction after detailed routing. Skew is the clock check's on the
final layout where that stage was run, and otherwise the register spread that
the route stage reads after detailed routing.

=====  =================================================  =======  =========  ========  ============
trial  change over the trial before                       repair   setup SS   hold FF   skew SS
                                                          cells    (ps)       (ps)      (ps)
=====  =================================================  =======  =========  ========  ============
r10    release 1.1                                        7,979    +120.8     +4.3      37.4
A      chains on the tree, delay cells for hold           4,347    +89.8      +3.2      44.6 (route)
C      hold repair pads missing ends only                 1,113    +89.6      +2.1      48.7 (route)
D      C without hold repair after the tree               1,036    +82.1      +0.3      44.3 (route)
E      C with setup repair aiming at 120 ps               1,881    +168.3     +0.9      47.0
G      E aiming at 60 ps, hold margin 8 ps                1,255    +98.8      +1.2      52.4 (route)
H      E aiming at 90 ps, hold margin 8 ps                2,058    +146.4     -2.0      47.9 (route)
J      E with tree buffers at most 60 um apart            1,679    +140.7     +1.2      56.4
K      E with delay cells open to setup repair            1,216    +158.4     +3.9      46.3
L      K, leaf buffers sized after routing                1,216    +158.4     +3.9      44.0
M      L, the two buffers above a leaf sized too          1,216    +158.4     +3.9      48.1
N      M, sized on global routes before routing           1,216    +159.4     +4.1      40.4
Q      N, slew repair after hold repair, SRAM guard       1,216    +158.8     +3.6      41.7
=====  =================================================  =======  =========  ========  ============

Setup repair's own hold repair put 1,248 BUFx2 and BUFx4 into E, which the
delay cells replaced in K. Sign-off's slack and electrical checks on L read
setup +164.0 ps and hold +1.2 ps, and failed on the delay cell with the 435 ps
edge. On Q they read +165.1 and -0.3 ps, and with the hold ECO at 8 ps +165.1
and +3.8 ps.

First recording run
-------------------

A fresh clone of 9851f7e with an empty build folder (``env -i`` with only the
tools' paths) ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which built
both revisions, ran the sign-off of each and then the own checks (113 minutes).
The base's final DEF had the MD5 sum of trial R (e0cfce6c...). For the base the
command printed, among its lines::

    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fife_mf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and for stepping B::

    PASS  frozen       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS fife_mf_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with 131 nets rerouted and no cell added, removed, resized or moved. Every own
check of both revisions passed but the clock check:

- floorplan (33.9% below the chain strips, 28.4% over the L, chains balanced
  within one flop), spares (3.28%, farthest 17.7 um) and SLVT (3.6%),
- landings (7,920, and the legality run with no marker but the 84 bare tie
  nets' opens), routing layers, the hold check (1,300 cells, table above),
- the stepping-B trial (+155.9 ps through the oldest grant, +97.3 ps through the
  far rule, hold +10.4 and +35.1 ps), the hand-off read-back of both revisions,
  the four-state reset and scan shift through all eight chains,
- stepping B's net check, the base-layer XOR and routing layers of each change,
  and the frozen check of each change's own layout (8 of 8 each).

The clock check failed on one line::

    FAIL u_backend.gen_bank[4].u_sram_window.u_macro/clk 235.5 ps, +16.8 ps from the register mean, window 206.9 to 235.3 ps

and ``make signoff`` exited 2. The route stage had read bank 4 at 234.9 ps on
its extraction; the route_eco stage's resized SRAM buffers and 84 new delay
cells moved it 0.6 ps later. The fix above (e5c9767) put bank 4 at 232.2 ps in
a trial from the same netlist, with the clock check passing.

======================================  ==============  ==============
figure (base unless named)              r10             r11
======================================  ==============  ==============
hold-repair cells                       7,979           1,300
placed cells                            57,568          50,662
cell area                               9,032 um2       8,484 um2
power at the bench workload, TT         86.50 mW        86.49 mW
of it SRAMs (Liberty and estimate)      72.70 mW        72.71 mW
clock, sequential, combinational        3.89, 5.25,     3.91, 5.30,
                                        4.66 mW         4.57 mW
of it the hold-repair cells             0.16 mW         0.04 mW
setup at SS, base and stepping B        +126.6, +97.5   +165.1, +126.6
                                        ps              ps
hold at FF, base and stepping B         +2.3, +2.3 ps   +3.8, +3.8 ps
register skew, SS and FF                37.4, 31.3 ps   41.7, 35.5 ps
static IR drop, VDD and VSS             2.0557%,        2.0587%,
                                        1.6374%         1.6371%
routed wire length                      858,939 um      878,215 um
vias                                    686,483         662,579
scan chains (flops)                     1,489 and 7 of  1,489 and 7 of
                                        1,488           1,488
link cells on the chains                386 to 1,041    22 to 53
spare cells of stepping B               6 and 26        6 and 26
======================================  ==============  ==============

Power is not above release 1.1's, and the repair cells' own share fell from
0.16 to 0.04 mW. The wire grew by 2.2%, mostly on M6 (208,130 to 212,572 um),
as setup repair took paths to +165 ps, while 24,000 fewer vias remain. The
static drop on VDD is 0.003 points above release 1.1's, at the same clock buffer
(``clkbuf_5_4_0__14285_``), and equal to it at the two decimals of the target.

Second recording run
--------------------

A fresh clone of e5c9767 with an empty build folder ran the same command (99
minutes). The route stage sized bank 4's own buffer and then the one above it
(``clkbuf_6_19__f__14285_``, BUFx12 to BUFx16f), and bank 4's clock came out at
368.0 ps at SS and 232.2 ps at FF, 3.1 ps inside its window. The base's final
DEF had the MD5 sum e79e1380..., and the layout with both changes 4d9dc4b6....
Both revisions printed SIGNOFF PASS (29 checks passed each), with the figures of
the table above at the precision given: the power of the base moved from
86.4938 to 86.4936 mW and its wire by under 1 um. Every own check of both revisions
passed, the clock check at 41.7 ps at SS and 35.5 ps at FF and the hold check at
1,300 cells, and ``make signoff`` exited 0. Stepping B printed setup +126.6 ps,
hold +3.8 ps and 131 nets rerouted, with its frozen check at 8 of 8. The
figures are recorded in ``runs/signoff.csv``.

Checks seen to fail
-------------------

- ``make hold-check`` on release 1.1's base failed on the count (7,979 against
  2,000), and on a copy with one repair cell's output taken off its net (two
  cells unclassified).
- The scan check with the chains held to equal length (``--balance 0``) failed
  on a final netlist with the new chains (chains of 1,488 to 1,489 flops).
- The abstract check failed on release 1.1's LEF, which blocks Pad.
- The clock check failed on the first recording run's base (above).

Not met or not checked
----------------------

- Register skew is 41.7 ps at SS, over release 1.1's 37.4 ps and the aim of
  40 ps, after the three attempts above. It is no figure of the sign-off command,
  so it is listed in the README and here rather than in ``signoff/pending``.
- The release run from a fresh clone of the commit that records these figures
  has not been made, so release 1.2 is not declared.
- The hold check has no planted fault in the sign-off configuration.
- Stepping B's far-rule change routes one base net anew (above).
