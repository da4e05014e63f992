Stepping B
==========

Stepping B is a metal-only respin of fife_mf with two changes. Each one is made on
the routed base database with spare cells only, and each is written here as a patch
to the RTL and the testbench, so that the patched RTL is what the changed layout is
proved against.

Oldest-position grant
---------------------

In the base, each chain arbiter ranks the walkers by its own least-recently-granted
matrix, which it feeds back into its ``grant_order`` input. ``oldest_grant.patch``
feeds the age matrix's ``start_order`` to all four arbiters instead, so that on a
bank conflict the walker whose walk started first, and which therefore holds the
oldest position, wins. Both matrices use the same pair packing, and in both a set bit
for pair (i, j) puts walker i first (i started before j, or i goes before j), so no
inverter is needed. The per-bank order registers stay in place and are left unread.

The change needs each arbiter's priority as a kept net, ``grant_priority``, which
synthesis then drives by one inverter from the QN pin of the bank's own
``rotate_order`` register. The change moves the input of each of these 24 inverters
to the matching age matrix register. Without the kept net, every grant gate that
reads a ``rotate_order`` pin (up to 24 a bit and bank) would have to be moved.

The four arbiters lie in two pairs, one in each walker channel, and the base holds
the age matrix between them, south of the chain strips. The base also gives each
order register SDFHx4 and a buffer of its own for its crossbar loads, so that its QN
carries little more than the scan link. Each order bit's QN drives one spare BUFx6f
from the two clusters beside the age matrix, which drives that bit's inverters in
all four arbiters. That is 6 BUFx6f in all. On the r06 base, with the age matrix
beside one pair and 12 BUFx2, the routed change missed setup by 35 ps at SS.

Far rule
--------

With bit 32 of a configuration packet set, a list's first entry is also skipped when
its length is 4 and its distance exceeds 4,096 (``d[13] | (d[12] & |d[11:0])``).
Only the first entry can be 4 bytes long, so the skipped entries stay a prefix.
``far_candidate.patch`` adds the register ``cfg_far_rule`` to the top, loaded from
``cfg_reserved`` with ``cfg_load`` and cleared by reset, and an extra term that is
ORed into ``skip_first`` of the match output. Settings change only while the pipeline is
empty, so this one register serves every list. In the layout the register is a
spare scan flop. Its data input is built from the flop's own QN, ``cfg_load``,
``rst`` and the QN of the insert's ``intake_data[32]``. The new term is ORed into
``skip_first`` (a non-empty list whose first length is below the minimum match),
which the base keeps as a net of its own in the match output, as it keeps
``first_length``, ``first_distance`` and ``first_listed`` (the list is not empty).
The term itself must also require a non-empty list, because an empty list's entry
registers hold stale values, and it takes that from ``first_listed``.

The patch also teaches the testbench the rule. Its model reads the bit from each
packet, the golden run takes ``NAME.stepping_b.hex`` in place of ``NAME.out.hex``
where a case has one (``far``), and a new run, ``+test=far``, plants 4-byte matches
at distances of 4,095 to 16,000 and a list of six far entries, turns the rule on and
off between blocks, sets it while earlier lists are held back, and checks that reset
clears it. Every other run sends the bit as 0, as in the base.

Applying the patches
--------------------

``eco.mk`` copies ``rtl/`` and ``tb/`` to ``build/fife_mf_b/src/`` and applies
``oldest_grant.patch`` and then ``far_candidate.patch`` without fuzz, so that a change
of the base RTL under a hunk stops the build. The patches are made against the
committed base and must be made again when the lines around a hunk change.

=============================  =================================================
Target                         Result
=============================  =================================================
``make eco-src``               patched sources in ``build/fife_mf_b/src/``
``make eco-sim``               the base runs and ``+test=far`` on the patched
                               sources
``make eco-design``            the design description of stepping B, with the
                               patched sources and the far run
``make eco-synth``             the patched RTL synthesized with the base's script
``make eco-check-nets``        the check below on the synthesized and the final
                               base netlists
``make eco-layout``            both changes on a copy of the routed base
``make eco-layout-check``      base-layer XOR and routing layers of each change
``make eco-signoff``           the whole sign-off of stepping B
=============================  =================================================

The layout targets start from the base's final database and must be run at the
base's ``THREADS``: the base stages count the thread count among their inputs, so
another count rebuilds the base first.

Spare cells
-----------

A spare cluster holds three each of NAND2x1, NAND3x1, NOR2x1, NOR4xp25, AOI22x1,
AO22x1 and INVx1, BUFx2 buffers, tie cells and one SDFHx1, and the clusters in the
walker channels and beside the age matrix also three BUFx6f. The far rule is mapped by
hand onto these types. Whether the mapped gates equal the patched RTL is left to the
equivalence and RTL checks of the stepping-B sign-off, which compare the changed
layout's netlist with the patched RTL and its synthesis.

=========  ================  ==========
Cell       Oldest grant      Far rule
=========  ================  ==========
BUFx6f     6
SDFHx1                       1
NOR4xp25                     4
NAND3x1                      2
NAND2x1                      1
NOR2x1                       2
AO22x1                       3
INVx1                        3
BUFx2                        10
total      6                 26
=========  ================  ==========

The counts are those of r10's layouts. The far rule's cells are:

- the load mux, ``AO22(cfg_load, intake QN, ~cfg_load, flop QN)``, with one inverter
  for ``~cfg_load``, and ``NOR2(rst, mux)`` into the flop's D pin; the flop's QN is
  low while the rule is on
- BUFx2 repeaters that bring ``cfg_load``, ``rst`` and the insert's
  ``intake_data[32]`` QN from their nearest copies to the flop, the first beside
  the tapped pin and the others about every 70 um
- three NOR4 and a NAND3 for ``|d[11:0]``, and ``far = AO22(d[13], d[13], d[12], |d[11:0])``.
  A NOR4 taken more than 10 um from the place drives its wire through a BUFx2
  beside it: in r10 one of the three came from a cluster 12.6 um away, and its
  wire alone reached 355 ps of slew at the slow corner
- ``rule_short = NOR4(flop QN, l[0], l[1], l[3])``, ``NAND2(first_listed, l[2])``
  and an inverter, ``NOR2(l[4], l[5])``, and a NAND3 and an inverter that join the
  three into ``four``, high with the rule on and a listed first entry of length 4
- ``AO22(skip_first, skip_first, four, far)``, which ORs the term into ``skip_first``
  and takes over its one load, the base's buffer in front of the beat selects

The flop and its mux are taken beside the match output, and the term's gates beside
the gate that drives ``skip_first``. The distance bits, which arrive last, pass one
NOR4 (and at most its buffer), the NAND3 and two AO22.

Timing of the far rule
----------------------

On the r06 base the term followed the output's list mux, whose distance bits left
it 0.90 ns into the cycle at SS, and the changed layout missed by 558 ps. The base
now registers the selected list in a stage whose flops drive ``first_length``,
``first_distance`` and ``first_listed``, cuts each beat for both values of
``skip_first`` so that ``skip_first`` only selects, loads the stage only when it is
empty so that no clock gate's enable waits for the skip, and gives ``skip_first`` a
single buffered load. In the trial on the placed base (r08 to r10) the far rule
keeps 68.7 ps of setup slack at SS, from the stage's ``entries`` through the term
to the output buffer's data. Stepping B's whole sign-off on the routed r10 base
printed SIGNOFF PASS, with +97.5 ps of setup at SS and +2.3 ps of hold at FF.

Layout
------

``oldest_grant.tcl`` and ``far_candidate.tcl`` make the two changes on a copy of the
routed base, and ``base_xor.py`` holds the result to the base through M1 and V0. The
same scripts, with ``ECO_TRIAL`` set, make each change on a copy of the placed base
after its clock tree and time it on placement estimates (``make eco-trial``, which
fails under 30 ps of setup slack at SS). Both share ``common.tcl``.
Each script stops before any edit when a net that it taps is missing, so that a
change is made whole or not at all. The base flow holds the 24 ``grant_priority``
nets, the 22 match-output nets and ``cfg_load`` from repair, and the net check runs on the final
netlist as well as on the synthesized one. The runs in ``runs/`` give the cells that
each layout used.

Landings and routing
--------------------

The base lands every free pin of a spare (see the plan, section Spares and
stepping B): each has a VIA12 and an M2 patch, on the cluster's tie net for an
input and on a net of its own for an output. A change keeps every VIA12 of the
base, and with it M1 and V0, in three steps that ``common.tcl`` takes after the
netlist edits:

- Before its first edit, each net that an edit touches is read for the VIA12s
  on its pins (``wires.tcl``), with the net's M2 beside each via: a spare's
  landing patch, or for a router via the M2 on its track within two M3 pitches,
  up to 18 nm short of the enclosure of the net's next via on that track. On the
  r11 base the M2 was first cut at the enclosure wherever it went on to another
  via, and the line end that this left beside ``age_order7052``'s wire end
  stopped the oldest-grant change with two markers that no further route mended.
- Every changed net loses its wire. Each of its pins that holds a base via
  leaves the net for the route, and a port on the via's M2 stands in for it, so
  the router reaches the pin from M2 up and never lands on M1. A spare's own
  output net that has lost its pin is removed.
- Only the changed nets are routed. Every other wire is made fixed for the route,
  since the router moves a routed wire to make way even on a dont_touch net. The
  pins then go back, and the vias are drawn where they were and joined to the new
  wire at path points (``flow/landing_wires.tcl``), which the router's own wire
  check needs. A second route mends any line end that the joined vias leave.
  Where markers stay, the nets at them are routed again alone, each from ports
  on its own VIA12s with every other wire fixed: first one changed net of each
  marker, then the other, and last every net at a marker, base nets too. The
  change stops on any router marker that is left.

On the r11 base the far rule's NOR4 (``spare_031_0_4``) had its input B and its
output, 108 nm apart on one M2 track, on two changed nets, and the router raised
each through a VIA23 one M3 pitch towards the other, 8 nm apart. Routed alone,
the output's net turned east into a clock leaf net's line end
(``clknet_leaf_0__14323_``), and the last round, which routed both again, left
no marker. So in that layout one base net besides the changed ones has new
wire, from M2 up, with its VIA12s kept.

A tie net that loses a pin is routed again in full, between its remaining
landings. In the base the router runs a tie net along an M2 track through several
landings, so a landing does not end a branch of its own, and a cut of one branch
would not free it. Routing the tie net again from its landings needs no such
branch.

==============================================  ======  ======
M1 changes in stepping B's frozen check         r09     r10
==============================================  ======  ======
new landings on spare outputs                   30      0
tie vias under a tie net's run, and landings    33      0
moved apart on adjacent pins of one spare
VIA12s of untouched nets moved (``_00406_``,    2       0
``_15213_``)
total                                           65      0
==============================================  ======  ======
