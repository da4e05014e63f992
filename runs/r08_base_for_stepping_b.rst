r08: the base rebuilt to take stepping B, and signed off again
==============================================================

Stepping B could not close on the base of r06 (the far rule 558 ps short at SS,
the oldest grant 35 ps), and both causes lay in the base. The base was therefore
changed before release: the RTL of the match output and the clock gating, and the
flow's placement of the age matrix, spare mix, clock tree, match pins and a route
ECO stage. Each stepping-B change is now tried on the placed base by its own script
before the base is accepted. The layout of commit f8fcdd7 was built stage by
stage at eight threads (``make gds THREADS=8``), and the whole sign-off ran on it
with ``--record``.

Sign-off
--------

``signoff run signoff/fife_mf.toml -j 8 --record`` (42 minutes) printed,
among its lines::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  crossings    4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  routing      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS fife_mf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

===================================  ==========================================
figure                               value
===================================  ==========================================
setup, func, SS                      +126.6 ps (u_insert.hash1_sum to hash2_bucket)
hold, func, FF                       +1.8 ps
throughput, bench workload           126 MB/s (192 MB/s on mixed data)
cells                                41,216 synthesized, 57,568 placed
die                                  98,988 um2, the L in a 330 x 300 um box
power, TT, bench workload            86.5 mW
static drop                          2.05% VDD, 1.64% VSS
register skew (sign-off)             33.5 ps
mutants                              27 of 30 and 19 of 20 caught
coverage                             100% of 597 lines and 250 branches
DRC                                  clean on 198 of the die's 990 windows
router markers                       0
===================================  ==========================================

Clean checkout
--------------

In a clean clone (a fresh clone, pulled to 3c7fe55, with ``env -i`` and only the
tools' paths), ``make gds THREADS=8`` built a final DEF with the same MD5 sum as
the layout above (7260fc70...), and ``make signoff`` printed::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS fife_mf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its own checks followed: floorplan, spares and SLVT, routing layers, the
stepping-B trial (+100.3 and +68.7 ps), the hand-off read-back, reset and scan
shift passed, and the clock check failed on window bank 4 as below, so the run
ended with exit 2. An earlier ``make signoff`` in that clone had done nothing but
synthesis: the target shares its name with ``signoff/``, which the checkout had
made newer than the GDS, and it was not declared phony.

Stepping B
----------

Both changes were made by their scripts on the routed base (``make eco-layout``),
the oldest grant with 6 BUFx6f and the far rule with 25 cells, and ``make
eco-layout-check`` found the base-layer XOR empty for each change alone and for
both, with every signal wire off M1 but for landings on its own pins. Stepping B's
whole sign-off (``signoff run signoff/fife_mf_b.toml -j 8 --record``, 44 minutes)
printed::

    PASS  bench        (the base runs and the far run)
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  frozen       7 of 8 items passed
            fail layer/M1: 91 changes: _04341_ (VIA12 new at 46.251 18.477), ...
    SIGNOFF OPEN fife_mf_b (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

Setup slack is +97.2 ps at SS and hold +1.8 ps at FF. The frozen item stays a
``tool:`` row in ``signoff/pending``: each of the 91 is a VIA12 whose landing moved
along a pin of its own net, and the GDS XOR through M1 and V0 is empty. No base
VIA12 was kept in place where a spare input moved from its tie to a new net; the
router placed new landings.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - class
     - r06
     - r08
   * - far rule, setup at SS
     - -558 ps, routed
     - +68.7 ps in the trial, +97.2 ps routed (sign-off, with the grant)
   * - oldest grant, setup at SS
     - -35 ps routed (-126 ps in the trial on that base)
     - +100.3 ps in the trial
   * - spare cells the two changes take
     - 12 and 17
     - 6 and 25
   * - register skew at SS / FF (clock check)
     - 56.6 / 30.2 ps
     - 34.4 / 29.4 ps
   * - SRAMs inside the registers' spread, with a tenth of it to spare
     - bank 7 0.8 ps before the earliest register at FF
     - bank 4 2.2 ps past the margin at SS, 1.2 ps inside the spread
   * - hold at FF (sign-off)
     - +3.7 ps
     - +1.8 ps
   * - hold buffers in the routed base
     - 6,269
     - 7,979
   * - router markers
     - 520 (DRT-9950 at the match pins)
     - 0
   * - flops behind clock gates
     - 8,896 of 11,643, 138 gates (219decc)
     - 10,742 of 11,823, 182 gates
   * - drain rule terms shown needed by the bench
     - none
     - the record and list terms (r07); the walker term derived unreachable
   * - surviving mutants
     - 2
     - 2 in the sign-off; ``order[4]`` caught by the ranking check (r07)

Causes and fixes
----------------

**Far rule.** The term followed the output's 8-way list mux. The output now copies
the closed list into a one-entry stage and cuts the beat from it, but the first
trial still missed by 270 ps: ``skip_first`` decided the list end, which decided
the stage's load and so the enable of its clock gate, whose clock comes about
180 ps ahead of the stage's own. The stage now loads only when empty, a cycle
after the last beat of the list before (lists leave at one every two cycles at
most, twice the rate at which insert starts positions), and each beat is cut for
both values of ``skip_first``, kept as nets so that synthesis leaves it a late
select. ``skip_first`` then drove 85 selects, so the flow puts a held buffer
behind it. The mapping was changed so that the distance bits pass one NOR4, a
NAND3 and two AO22 and the length test avoids the weak NOR4, and its repeaters
start beside each tapped pin: on the routed base the first mapping met setup but
broke the slew limit at four pins.

**Oldest grant.** A placement region found by the registers' names holds the age
matrix midway between the walker channels, south of the chain strips. Its order
registers get their own buffer for the crossbar's loads and take SDFHx4 after the
tree, and the clusters beside them hold three BUFx6f, of which the change uses
six.

**Clock.** BUFx4 left the tree (its leaves drove the clock gates with 80 ps edges,
and those branches came out 30 ps later than estimated). Hanging each SRAM on a
buffer of its own, picked on placement estimates, put two banks 25 ps off after
routing and slowed the leaves they tapped; the SRAMs now stay on the tree, which
balances them. A route-stage move of an SRAM to another tree net, guessed from the
nearest load, made bank 4 later (374.8 to 396.7 ps) when tried, so it acts only on
an SRAM outside the spread. Rebuilds of the same netlist gave 34 to 48 ps of
register skew; a smaller sink cluster, a tree built without timing, clock wires
held to M5 and M6 and evening out the tree (at the tree and on the routed tree)
gave no better. The plan aims at 40 ps and the check holds 45.

**Markers.** The router treats the notch as one wide obstruction, against which M5
wants 72 nm. With the match pins' ends on the edge it left 520 markers, and with a
48 nm setback 260; at 96 nm it leaves none. The hand-off abstract leaves a channel
from each of these pins to the edge, and its read-back route reaches them.

**Hold and slew after routing.** The first whole run of this base found two
buffers over the slew limit on extracted wires, and a quick run before it found
the reset input 19 ps short of hold in shift mode (the flow SDC gave rst_n no
minimum, so repair never saw it) and an age matrix scan link 1.4 ps short (its net
was held from repair). The flow SDC now gives rst_n the shift mode's minimum, only
the age matrix's buffers are held, and a route ECO stage resizes any buffer or
inverter that misses the slew limit after extraction.

What failed or was not checked
------------------------------

- The clock check fails on window bank 4's SRAM: 375.1 ps at SS, 1.2 ps inside the
  latest register but 2.2 ps past the check's margin of a tenth of the spread. It
  stands in ``signoff/pending``. Every other own check passes on this layout:
  floorplan, spares and SLVT (3.28% spare area, 17.7 um farthest, 3.6% SLVT),
  routing layers, the four-state reset, scan shift (eight chains of 1,488 and
  1,489), the stepping-B trial and net check, and the hand-off read-back.
- Fast-corner hold has 1.8 ps to spare (3.7 ps in r06), and the routed base holds
  7,979 hold buffers (6,269 in r06).
- Four mutants survive (``order[4]``, ``read_check[2]`` and two chip enables held
  at 1); none has a better test yet.
- The DRC deck ran on the 198 windows that the command sampled, and 99,335
  markers in rules that stock blocks break too were not judged (the command's
  note). The SRAMs are black boxes with typical-only views, so their paths, power
  and drop are estimates.
- Stepping B is not signed off: its whole run ended SIGNOFF OPEN on the frozen
  item above. Its hand-off views were not rebuilt or read back on this base.
- A first whole run on this layout stopped at every RTL reader: a variable of the
  beat cut was named ``packed``, a SystemVerilog keyword that synthesis and the
  simulator accepted. The rename left the synthesized netlist unchanged byte for
  byte, and the run above is the second.
