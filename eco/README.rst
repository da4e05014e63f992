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
BUFx2                        9
total      6                 25
=========  ================  ==========

The counts are those of the trial on the placed base (r08). The far rule's cells
are:

- the load mux, ``AO22(cfg_load, intake QN, ~cfg_load, flop QN)``, with one inverter
  for ``~cfg_load``, and ``NOR2(rst, mux)`` into the flop's D pin; the flop's QN is
  low while the rule is on
- BUFx2 repeaters that bring ``cfg_load``, ``rst`` and the insert's
  ``intake_data[32]`` QN from their nearest copies to the flop, the first beside
  the tapped pin and the others about every 70 um
- three NOR4 and a NAND3 for ``|d[11:0]``, and ``far = AO22(d[13], d[13], d[12], |d[11:0])``
- ``rule_short = NOR4(flop QN, l[0], l[1], l[3])``, ``NAND2(first_listed, l[2])``
  and an inverter, ``NOR2(l[4], l[5])``, and a NAND3 and an inverter that join the
  three into ``four``, high with the rule on and a listed first entry of length 4
- ``AO22(skip_first, skip_first, four, far)``, which ORs the term into ``skip_first``
  and takes over its one load, the base's buffer in front of the beat selects

The flop and its mux are taken beside the match output, and the term's gates beside
the gate that drives ``skip_first``. The distance bits, which arrive last, pass one
NOR4, the NAND3 and two AO22.

Timing of the far rule
----------------------

On the r06 base the term followed the output's list mux, whose distance bits left
it 0.90 ns into the cycle at SS, and the changed layout missed by 558 ps. The base
now registers the selected list in a stage whose flops drive ``first_length``,
``first_distance`` and ``first_listed``, cuts each beat for both values of
``skip_first`` so that ``skip_first`` only selects, loads the stage only when it is
empty so that no clock gate's enable waits for the skip, and gives ``skip_first`` a
single buffered load. In the trial on the placed base (r08) the far rule keeps
68.7 ps of setup slack at SS, from the stage's ``entries`` through the term to the
output buffer's data. Stepping B's whole sign-off on the routed r09 base passed
slack at every corner, with +93.2 ps of setup at SS and +1.8 ps of hold at FF, and
ended SIGNOFF OPEN only on its frozen item (r09).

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

Keeping the base wires
----------------------

The incremental global route strips the detailed wire of every net whose pins
change, and the router would then land new VIA12s on pins whose base landing
could have stayed. ``common.tcl`` therefore reads the wire of each net before
its first edit and writes it back after the global route, and ``wires.tcl``
decodes and encodes the wires. The router writes every segment, via and patch
as a path of its own, so a wire can be cut path by path. The rules are:

- A net that only gains pins gets its whole base wire back, and the router
  adds the new branch to it. No wire of such a net moved in stepping B.
- A net that loses pins (a spare cluster's tie net, a ``rotate_order`` net,
  ``skip_first``) loses the via on each pin that left and then every shape
  that this leaves dangling, back to where the branch met the rest of the
  wire. A patch hangs on the point it was drawn from. The cut is refused
  when it would split the net, and the net is then routed anew.
- The removed via on a pin that changes nets goes over to the new net when it
  touches nothing that the old net keeps. The piece grows along its own
  branch only where it touches no other branch, so no two nets can short.
- A wire with junctions or a non-default rule is not cut but routed anew.
  The router writes neither on these nets.

Some landings cannot be kept. A tie via in the middle of the tie net's M2 run
stays covered by that run, which the other tie pins still need, so the new net
lands beside it. Where four adjacent pins of one spare (a NOR4, say) take four
different nets, their vias, 54 nm apart, are too close for the end-of-line rule
of M2, and the router moves some of them. The router also moved two VIA12s of
untouched nets next to the change (``_00406_`` and ``_15213_``) while clearing
its first violations.

=========================================  ======  ======
Stepping B on the r08 base                 Before  After
=========================================  ======  ======
M1 changes in the frozen check             91      65
of these, new nets from spare outputs      30      30
nets rerouted, as the check counts them    105     103
router violations, far rule's first pass   5       11
router violations at the end               0       0
=========================================  ======  ======

Detailed routing takes about 3 s for each change, and a change script about
15 s. The before counts are from the layout made by the earlier scripts, which
destroyed every touched wire, and the after counts from ``make eco-layout``
with these. On the r09 base, whose routing differs from r08's only on one clock
buffer and two slew fixes, the frozen check counts 65 again. The 30 output nets of the spares have no base via to keep, so 30
is the floor of the count with this mapping.

Nets the base must keep
-----------------------

Registers keep their names through synthesis, but the combinational nets below exist
in the netlist only under a ``keep`` attribute. ``check_nets.py`` reads a flat
gate-level netlist and fails unless every one of them is present, has one driver,
and, for ``skip_first``, has loads. For each priority net it also requires the
inverter described above.

========================================================  ========  ========
Name                                                      Kind      Change
========================================================  ========  ========
``u_age_matrix.order[0..5]``                              register  grant
``gen_chain[0..3].u_chain_arbiter.rotate_order[0..5]``    register  grant
``gen_chain[0..3].u_chain_arbiter.grant_priority[0..5]``  net       grant
``u_insert.intake_data[32]``                              register  far rule
``cfg_load``, ``rst``                                     net       far rule
``u_backend.u_match_output.first_length[0..5]``           net       far rule
``u_backend.u_match_output.first_distance[0..13]``        net       far rule
``u_backend.u_match_output.first_listed``                 net       far rule
``u_backend.u_match_output.skip_first``                   net, cut  far rule
========================================================  ========  ========

The separator may be ``.`` or ``/``, and escaped names are read as written.
