r10: release 1.1, stepping B signed off on a base with landed spares
=====================================================================

This run lands every free spare pin in the base, makes stepping B keep every
VIA12 of that base and every wire of a net it does not touch, signs off both
revisions with one ``make signoff``, and gives the bench the checks that r09 left
weak.

Causes and fixes
----------------

**Landings in the base.** In r09 the frozen check of stepping B counted 65 VIA12
changes on M1 pins. Thirty were new landings on spare outputs, which had no via
in the base. Thirty-three were tie vias under a tie net's M2 run, which the other
tie pins still needed, and landings that the router moved apart where adjacent
inputs of one spare took different nets. Two were vias of untouched nets that the
router moved while it cleared its first violations. The route stage now draws a
VIA12 and a 42 nm M2 patch on every free pin of a spare gate before detailed
routing (``flow/landings.tcl``): 5,598 inputs on their tie nets and 2,322 outputs
on a net each. A search staggers the landings so that any two within 100 nm
along the row stand two M2 tracks apart, and keeps each patch clear of other
cells' M2 pins. For the route the tied inputs leave their nets and ports on their
patches stand in for them, so the router reaches each landing from M2 up; the
inputs then go back and the vias are joined to the router's wire at path points.
The landings are fixed wire, because the router took one output landing away
beside a scan flop in a first try.

Each tied input was to reach its tie by a branch of its own that ends at its
landing, and that is not met: the router runs a tie net along an M2 track through
several landings, as before. Stepping B no longer needs such a branch (next
paragraph), since it routes a tie net that loses a pin anew from its landings.

**Stepping B.** The change scripts no longer keep and cut the base wires. Every
changed net is routed anew from M2 up: each of its pins that holds a base VIA12
leaves the net for the route and a port on the via's M2 stands in for it, every
other wire is fixed for the route, and the vias are drawn where they were and
joined to the new wire. A first try that only set the other nets dont_touch
moved one via of an untouched net (``net2718``), and a try that kept only the
via's enclosure as the port left end-of-line markers beside ``first_distance[9]``,
whose base M2 reached past the via; the port now keeps the net's M2 beside the
via. All three layouts keep every VIA12 of the base, and the nets whose wire
differs from the base's are exactly the ones that the change rewires (44 and 84).

**Bench.** The ``rank`` run checks the window-bank ranking from the reads at the
chain and window macros, the idle check judges every idle interval, and the
chain-word check checks the bank of every word. ``make survivor-check`` runs seven
bad copies, each caught by its own check.

Figures
-------

============================================  ==============  ==============
figure                                        r09             r10
============================================  ==============  ==============
M1 changes in stepping B's frozen check       65              0
of these, new landings on spare outputs       30              0
tie vias under a run, moved adjacent pins     33              0
vias of untouched nets moved                  2               0
setup at SS, base                             +126.6 ps       +126.6 ps
setup at SS, stepping B                       +93.2 ps        +97.5 ps
hold at FF, base and stepping B               +1.8 ps         +2.3 ps
hold buffers                                  7,979           7,979
register skew, SS and FF                      34.4, 29.4 ps   37.4, 31.3 ps
static IR drop, VDD and VSS                   2.05%, 1.64%    2.06%, 1.64%
spare share of cell area                      3.28%           3.28%
mutants caught                                29/30, 20/20    30/30, 20/20
far-rule spare cells                          25              26
============================================  ==============  ==============

Register skew rose by 3 ps at SS. The clock tree is the same, but the clock nets
were routed anew with the landings in place, and the extracted arrivals moved:
window bank 4's SRAM is clocked at 372.1 ps at SS, 0.4 ps inside the clock
check's window (372.5 ps), so the route stage did not size its tree buffer as it
did in r09. Both stay within the check's limits.

Recording runs
--------------

A fresh clone of 0ebb824 with an empty build folder (``env -i`` with only the
tools' paths) ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which built
both revisions, ran the sign-off of each and then the own checks (108 minutes). The final DEFs had the same MD5 sums as those that the closure runs had
judged (base 5f60dd28..., stepping B 078d21d7...). ``make ci`` passed 12 of 12
steps in another fresh clone of that commit, in 325 seconds. For the base the
command printed, among its lines::

    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fife_mf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

with setup +126.6 ps at SS, hold +2.3 ps at FF, 30 of 30 and 20 of 20 mutants
caught, and a static drop of 2.06% on VDD and 1.64% on VSS. Every own check of the
base passed: floorplan, spares (3.28%) and SLVT (3.6%), landings (7,920), the
clock check (skew 37.4 ps at SS and 31.3 ps at FF), routing layers, the
stepping-B trial (+100.3 and +68.7 ps), the hand-off read-back, the four-state
reset and scan shift.

Stepping B failed there on one item::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 1 pins over; worst spare_031_1_2/A 0.3448 ns (at most 0.32)
    SIGNOFF FAIL fife_mf_b (not signed off): 28 passed; failed: electrical

Its frozen check passed (8 of 8). The NOR4 that drives that pin was taken from a
cluster 12.6 um from the match output, and with every other wire fixed its wire
to the NAND3 went up to M5 with more capacitance (4.5 fF against 3.6 fF in r09,
whose slew was 303 ps). A NOR4xp25 taken more than 10 um from its place now
drives its wire through a spare BUFx2 (4e7b1f3), and the pin's slew is 42 ps.
Stepping B was recorded again from a fresh clone of 4e7b1f3 with an empty build
folder, with ``make eco-signoff SIGNOFF_FLAGS=--record`` and then its own checks
one by one, since the base and its figures had not changed (the same final DEF).

For stepping B the command printed::

    PASS  frozen       8 of 8 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fife_mf_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with setup +97.5 ps at SS, hold +2.3 ps at FF, 130 nets rerouted as the frozen
check counts them, and no cell added, removed, resized or moved. Its own checks
then ran one by one and all passed: the trial (+100.3 and +68.7 ps), the net
check, the base-layer XOR and routing layers of each change's layout, the frozen
check of each change's own layout (8 of 8 each), and the hand-off read-back. The
layout with both changes had the MD5 sum 8f502af5....

Release runs
------------

A fresh clone of 514c1a0 with an empty build folder ran ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release``, which built both revisions (8 minutes) and
ran the sign-off of each and then every own check of both. For the base it
printed::

    PASS  faults       11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fife_mf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and for stepping B::

    PASS  frozen       8 of 8 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fife_mf_b: 31 passed; not applicable: antenna, rebuilt, levels

After it the own checks ran in the same clone, and every one of both revisions
passed, the landing check's legality part among them (84 markers, all bare tie
nets' opens). ``make signoff`` exited 0 after 126 minutes, and the final DEFs had
the MD5 sums of the recording runs (5f60dd28... and 8f502af5...).

For about 25 minutes of the base's release run a second sign-off of the base ran
on the machine, in the working checkout: a dry run of ``make signoff`` (``make
-n``) executes a recipe that calls make, and that recipe also starts the sign-off
command. It was stopped, and it shared no files with the release clone.

Checks seen to fail
-------------------

- ``make landing-check`` on the r09 base's final DEF failed on four kinds of
  fault (no output landings, no patches, pins with two vias, landings less than
  two tracks apart), and passed on the new base with 7,920 landings.
- The landing check's second part, added after the recording run's commit and
  run first at release, moved every tied landing of the new base onto a net of
  its own and found no marker but the 84 bare tie nets' opens. With one NOR4
  input's landing moved onto its neighbour's track, 54 nm away, it failed on
  end-of-line and spacing markers between the two.
- ``make eco-frozen`` with the r09 stepping-B layout against the new base failed
  (frozen: 11,280 M1 changes, and the base layers and clock tree of bank 4's
  buffer), and passed on both changes' own layouts (8 of 8 each).

Not checked or not met
----------------------

- A tie net's landings do not each end a branch of their own (above).
- Window bank 4's SRAM clock is 0.4 ps inside the clock check's window at SS.
