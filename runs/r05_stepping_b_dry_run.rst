r05: stepping B, dry run on the routed base
===========================================

Both stepping-B changes ran as scripts on copies of the routed base of r03
(commit bdc6e9d, ``make eco-layout``), each alone and then both in sequence. No
cell was added or moved. Each script destroys the wires of the nets it touches and
routes them again on M2 to M7.

==============================  =======================  ====================================  ========
item                            oldest-position grant    far candidate                         both
==============================  =======================  ====================================  ========
spare cells used                6 (4 BUFx2, 2 INVx1)     16 (1 SDFHx1, 5 NOR4, 3 INV, 2 AO22,  22
                                                         2 NOR2, 2 NAND3, 1 AOI22)
clusters drawn on               3                        2                                     5
nets rewired                    34                       44                                    78
router markers at the end       520 (the base's own)     520 (the base's own)                  520
cells and layers through M1/V0  unchanged                unchanged                             unchanged
==============================  =======================  ====================================  ========

The 520 router markers are those of the base, on M5 at the output pins beside the
notch (r03); the router's report is the same line for line. The base-layer check
compares cell placements, fillers included, and all 22 layer and datatype pairs
through M1 and V0 of the two GDS files, and found no difference. It failed on a GDS
with one cell moved and an M1 rectangle added, and on a DEF with one inverter moved
by a site.

What is still wrong
-------------------

- **Oldest grant is incomplete.** The routed base keeps 19 of the 24
  ``grant_priority`` nets. Timing and fanout repair during placement renamed the
  other five (bank 0 bits 2 and 3, bank 1 bit 5, bank 2 bit 5, bank 3 bit 1), so
  their inverters were left on the round-robin order. The synthesized netlist has
  all 24, which is all that the net check looked at. The base flow must protect
  these nets before placement, and the net check must run on the final netlist.
- **The far rule's empty-list term** is taken from the inputs of the gate that
  drives ``skip_first``, because the base keeps no net for the list count. That
  tap rests on the gate's function as synthesized, not on a kept name, and is not
  yet proved.
- Not run on the changed layouts: equivalence against the patched RTL, timing,
  sign-off (with its ``[frozen]`` base-layer and placement checks) and a
  connectivity check of the rerouted nets.
