r11: area recovery, with hold repaired at its causes
=====================================================

Release 1.1 signed off both revisions, but its routed base held 7,979
hold-repair buffers, 14% of its 57,568 placed cells, for +2.3 ps of hold at the
fast corner. This run takes them out at their causes. The RTL, the testbench
and the limits are unchanged, and stepping B's two changes were cut again on the
new base by their scripts. A fourth attempt at the register skew, which the
first three had left at 41.7 ps, swaps the threshold flavour of 13 clock
buffers on the routed database and brings it to 33.4 ps at SS (third recording
run, from 641b6bf).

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
release 1.2 (third recording)
scan link                         136    133    4       121     7            -9.7 / 1.8 / 16.5
scan link shared                  1      1      1       0       0            -0.1
SRAM                              282    281    0       281     0            4.3 / 12.3 / 22.5
port                              223    148    0       0       148          \-
combinational                     643    627    0       455     145          -28.2 / 5.6 / 18.0
total                             1,285  1,190
================================  =====  =====  ======  ======  ===========  ==============

The remaining columns (behind one gate, no timed path) hold the rest of each
row. The first two recording runs held 1,300 cells (135, 1, 286, 223 and 655 by
class); the clock flavours below moved some hold ends, and the route_eco stage
then padded 69 ends where it had padded 84. In release 1.1 nearly every buffered scan link joined two flops on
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

**Skew, fourth attempt.** The three attempts above change sizes, so they move
pins and wires, and on global routes they judge an estimate: the route stage
read 48.6 ps on global routes where the clock check read 41.7 ps after routing.
A buffer's LVT, RVT and SLVT flavours share one footprint and one set of pin
shapes, so a flavour swap on the routed database leaves every wire where it is,
and its effect can be read exactly on the extracted wires. The route stage now
does that after detailed routing (641b6bf): in up to 16 rounds the leaf buffer
of the latest or the earliest register, or one of the three clock buffers above
it past a clock gate, takes the flavour that narrows the slow-corner spread
most, while the fast-corner spread grows no wider, the chain SRAMs keep their
spread, and every SRAM stays 1.5 ps inside the clock check's window. Where a
swap would take an SRAM nearer the edge, its own buffer or the one above may
change with it. The route_eco stage makes the swaps with every wire kept, and
the hold ECO is read after them. In nine rounds 13 buffers went from LVT to
SLVT: five leaves of the compare lanes' gated branches, the root buffers of one
of those branches (``clkbuf_0__14290_``) and of the match output's skid gate
(``clkbuf_0__14283_``), the leaves of lane 2's result registers and of walker
0's lookahead registers, and four buffers that kept window banks 2 to 5 inside
their window (their own buffers, and the one above bank 4's). The route stage
read 33.4 ps at SS and 32.4 ps at FF, and the clock check read the same on the
final layout. No buffer became RVT: the earliest registers lie in a flat tail
(338.4 to 341.0 ps for the first 1%), so slowing one leaf there narrows
nothing.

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
V      Q with clock buffer flavours after routing         1,216    +158.8     +3.6      33.4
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

======================================  ==============  ==============  ==============
figure (base unless named)              r10             r11, second     r11, third
                                        (release 1.1)   recording run   recording run
======================================  ==============  ==============  ==============
hold-repair cells                       7,979           1,300           1,285
placed cells                            57,568          50,662          50,647
cell area                               9,032 um2       8,484 um2       8,483 um2
power at the bench workload, TT         86.496 mW       86.494 mW       86.503 mW
of it SRAMs (Liberty and estimate)      72.70 mW        72.71 mW        72.71 mW
clock, sequential, combinational        3.89, 5.25,     3.91, 5.30,     3.92, 5.30,
                                        4.66 mW         4.57 mW         4.57 mW
of it the hold-repair cells             0.16 mW         0.04 mW         0.035 mW
setup at SS, base and stepping B        +126.6, +97.5   +165.1, +126.6  +165.1, +127.2
                                        ps              ps              ps
hold at FF, base and stepping B         +2.3, +2.3 ps   +3.8, +3.8 ps   +3.8, +3.8 ps
register skew, SS and FF                37.4, 31.3 ps   41.7, 35.5 ps   33.4, 32.4 ps
static IR drop, VDD and VSS             2.0557%,        2.0587%,        2.0590%,
                                        1.6374%         1.6371%         1.6371%
routed wire length                      858,939 um      878,215 um      878,194 um
vias                                    686,483         662,579         662,519
scan chains (flops)                     1,489 and 7 of  1,489 and 7 of  the same
                                        1,488           1,488
link cells on the chains                386 to 1,041    22 to 53        not counted
spare cells of stepping B               6 and 26        6 and 26        6 and 26
======================================  ==============  ==============  ==============

Power is not above release 1.1's in the second recording run, and the repair
cells' own share fell from 0.16 to 0.04 mW. In the third it is 0.007 mW above
release 1.1's unrounded figure and equal at the target's 86.5 mW: the power
check, run here on the layouts of the second and third recording runs, gives
the 13 SLVT clock buffers 9.3 uW more than as LVT (8.6 uW internal, 0.8 uW
leakage), which is the whole difference, and 6.7 uW of it to the four that keep
window banks 2 to 5 inside their window, on free-running branches. The wire
grew by 2.2%, mostly on M6 (208,130 to 212,572 um), as setup repair took paths
to +165 ps, while 24,000 fewer vias remain. The static drop on VDD is 0.003
points above release 1.1's, at the same clock buffer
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
figures were recorded in ``runs/signoff.csv``.

Third recording run
-------------------

A fresh clone of 641b6bf, which adds the clock buffer flavours, with an empty
build folder (``env -i`` with only the tools' paths) ran the same command. Its
route stage swapped the same 13 buffers as the trial (V above) and the base's
final DEF had the trial's MD5 sum, 626e0429...; the layout with both changes
had 0c273912.... Both revisions printed SIGNOFF PASS, with 28 checks passed
each. The lock check found no locked copy beside that clone and reported N/A;
``signoff run --only lock`` in the checkout at 641b6bf passed for both
configurations (3 and 2 items), and the release run compares it again. For the base the command printed, among its
lines::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: ... cell_area_um2=8483.5 wire_length_um=8.7819e+05 power_mw=86.503 period_ns=1 setup_slack_ns=0.16509 hold_slack_ns=0.003835 ...
    SIGNOFF PASS fife_mf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and for stepping B setup +127.2 ps, hold +3.8 ps, 131 nets rerouted and its
frozen check at 8 of 8. The figures of the table above come from this run and
are recorded in ``runs/signoff.csv``. In the trial's build, whose final DEFs of
the base and of the layout with both changes have the same MD5 sums, every own
check of both revisions passed (the clock check at 33.4 ps at SS and 32.4 ps at
FF, the hold check at 1,285 cells, the stepping-B trial at +155.9 and +97.3 ps).
The recording run's own checks ran after its figures were committed, and
every one of both revisions passed with the same figures; ``make signoff``
exited 0 after 165 minutes, on a machine shared with the trial's checks and a
continuous-integration run.

Release run
-----------

A fresh clone of e4da4d9, the commit that records the third recording run's
figures, with ``build/`` linked to an empty
folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` (``env -i`` with
only the tools' paths). It rebuilt the same final DEF (626e0429...), and the
base printed::

    PASS  lock         3 of 3 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fife_mf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Stepping B printed SIGNOFF PASS with 31 checks passed, among them the lock,
the frozen check at 8 of 8, 2 of 2 planted faults and 20 of 20 recorded
figures. The two sign-offs took 140 minutes. Every own check of the base then
passed, with the figures of the third recording run, and so did stepping B's
net check; its base-layer XOR, routing layers, frozen checks and hand-off
read-back were still running when this was written. In the third recording run
every own check of both revisions passed on the same final DEFs. Release 1.2
is e4da4d9.

Checks seen to fail
-------------------

- ``make hold-check`` on release 1.1's base failed on the count (7,979 against
  2,000), and on a copy with one repair cell's output taken off its net (two
  cells unclassified).
- The scan check with the chains held to equal length (``--balance 0``) failed
  on a final netlist with the new chains (chains of 1,488 to 1,489 flops).
- The abstract check failed on release 1.1's LEF, which blocks Pad.
- The clock check failed on the first recording run's base (above).
- The route_eco stage stopped (exit 1) on a flavour swap whose master has
  another footprint: ``vt clkbuf_leaf_7__14290_ BUFx16f_ASAP7_75t_SL`` for a
  BUFx12, on the trial's routed database.

Not met or not checked
----------------------

- Power is 86.503 mW, 0.007 mW above release 1.1's 86.496 mW and equal to it
  at the target's 86.5 mW; the SLVT clock buffers account for the difference
  (above). A choice of flavours that weighs power was not tried.
- The third recording run's lock check had nothing to compare (above).
- The hold check has no planted fault in the sign-off configuration.
- Stepping B's far-rule change routes one base net anew (above).
