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

The four arbiters lie in two pairs, banks 2 and 3 beside the age matrix and banks 0
and 1 about 75 um west of it. Each order bit's QN drives two spare buffers: one at
the centre of the near pair, and one beside the register that drives the long wire
to the far pair. That is 12 BUFx2 in all. The path from the age matrix through an
arbiter into the chain loop still misses setup by 35 ps at SS (r06); a first
version with one buffer a bit, at the centre of all four arbiters, missed by 80 ps.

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
AO22x1 and INVx1, BUFx2 buffers, tie cells and one SDFHx1. The far rule is mapped by
hand onto these types. Whether the mapped gates equal the patched RTL is left to the
equivalence and RTL checks of the stepping-B sign-off, which compare the changed
layout's netlist with the patched RTL and its synthesis.

=========  ================  ==========
Cell       Oldest grant      Far rule
=========  ================  ==========
SDFHx1                       1
NOR4xp25                     5
NAND3x1                      1
NAND2x1                      1
NOR2x1                       1
AOI22x1                      1
AO22x1                       2
INVx1                        1
BUFx2      12                4
total      12                17
=========  ================  ==========

The far rule's cells are:

- the load mux, ``AO22(cfg_load, intake QN, ~cfg_load, flop QN)``, with one inverter
  for ``~cfg_load``, and ``NOR2(rst, mux)`` into the flop's D pin; the flop's QN is
  low while the rule is on
- four BUFx2 in a row that carry the flop's QN to the match output
- three NOR4 and a NAND3 for ``|d[11:0]``, and ``near = AOI22(d[12], |d[11:0], d[13], d[13])``,
  which is high for a distance of 4,096 or less
- ``rule_short = NOR4(repeated QN, l[0], l[1], l[3])``, high with the rule on and length
  bits 0, 1 and 3 low
- ``NAND2(first_listed, l[2])`` and ``far_listed = NOR4(near, l[4], l[5], that NAND2)``,
  high for a listed first entry with length bit 2 set, bits 4 and 5 low and a
  distance beyond 4,096
- ``AO22(skip_first, skip_first, rule_short, far_listed)``, which ORs the term into
  ``skip_first`` and takes over its two loads

The flop and its load mux are taken from the spare cluster beside the insert's
``intake_data[32]`` register, and tap the copies of ``cfg_load`` and ``rst`` (nets
that buffers drive from them) with a pin nearest that cluster. Only the flop's QN,
which changes with a packet alone, runs the 330 um to the match output, repeated by
four spare BUFx2, the first beside the flop and the others a quarter of the way
apart; the other gates are taken beside the gate that drives ``skip_first``. With
all the cells beside the match output, the taps from the insert broke the slew
limit at 12 pins, and with the flop beside the insert but its QN unrepeated, at 6.

The change uses 17 cells, under the 30 that each change may take.

Timing of the far rule
----------------------

The term is ORed into ``skip_first`` after the output's list mux, and the beat's
start, slots and list end follow from ``skip_first`` in the same cycle. At SS,
``first_distance`` leaves that mux 0.90 ns into the cycle, later than
``skip_first`` must be ready, so no mapping onto spare gates can meet the clock:
the changed layout misses by 558 ps at SS and 78 ps at TT (r06). The patched RTL met
the clock in synthesis only because synthesis could restructure the whole output.
A base that is to take this change in metal needs the decision earlier, for
example a kept far flag per list, written with the list's first entry.
The base RTL now registers the selected list in a one-entry stage ahead of the
skip, so the kept nets come from that stage's flops beside the output. The figures
above are those of r06, and the change has not yet been made and timed on a layout
of the new base.

Layout
------

``oldest_grant.tcl`` and ``far_candidate.tcl`` make the two changes on a copy of the
routed base, and ``base_xor.py`` holds the result to the base through M1 and V0.
Each script stops before any edit when a net that it taps is missing, so that a
change is made whole or not at all. The base flow holds the 24 ``grant_priority``
nets and the 22 match-output nets from repair, and the net check runs on the final
netlist as well as on the synthesized one. The runs in ``runs/`` give the cells that
each layout used.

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
