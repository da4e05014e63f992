r03: clock tree, routing, GDS and the whole sign-off
====================================================

The placed design of r02 was taken through the clock tree, hold repair, routing,
fill and the GDS merge, and the sign-off command ran on it in full, in both modes
and at every corner. The stages were built at eight threads; the whole sign-off
that this record reports ran on the layout of commit a9a04e1.

What the runs showed, and what we changed
-----------------------------------------

- **Tree skew.** With a 30 ps bound the tree builder left 70 ps of skew between
  branches and said a bound near 56 ps leaves it room. At 60 ps the tree came out
  with 33 ps.
- **SRAM clock pins.** Hung straight on the nearest leaf, a macro's 25 fF pin
  slowed that leaf. Bank 7 landed 87 ps after the registers, the four chain
  macros spread over 28.9 ps against the plan's 15 ps, and some macros ended on
  gated nets. Each macro now gets its own BUFx8, fed from the net of the ungated
  tree that brings its pin nearest the registers' mean arrival at both corners.
  The chain macros now spread over 3.2 ps (slow) and 2.9 ps (fast), and every
  macro is within 9 ps of the register mean.
- **M6 overflow.** A trial global route with the stock layer derating overflowed
  1,497 tracks, 1,246 of them on M6 where the outer window banks' buses cross the
  inner bank column. Over a macro only M6 runs horizontally and there is no pin to
  reach, so M6 and M7 are now derated by 0.05 (M2 to M5 keep 0.25), which left no
  overflow.
- **Macro pin access.** Detailed routing stopped with DRT-0073 on 2,982 macro pins
  that sat between M4 tracks. The macro stage now lifts a macro by less than one M4
  pitch onto the tracks (see the plan's floorplan section), and the floorplan
  check holds that rule.
- **Ports and the clock mux.** A quick sign-off (slack, electrical and clocks)
  found 91 ports wired straight into logic and a slew of 0.464 ns at the clock
  mux against 0.32 ns, because the tree builder had moved the mux's gate 150 um
  from its inverter. The ports are now buffered, and the inverter is placed beside
  the gate after the tree and locked.
- **Net names.** The first whole run failed at reading the final netlist, because a
  net and an instance shared a name (the macro clock buffers and the spare tie
  nets). That blocked gate simulation, both equivalence checks, structure,
  crossings, power, drop and parasitics. The buffers were renamed and the finish
  stage now suffixes any net that shares an instance's name.
- **Fill.** Filler placement failed for want of LVT fillers, so all three threshold
  flavours are now offered.

====================================  ============  =========  =========  ========  =======
run                                   setup (ps)    TNS (ps)   hold (ps)  overflow  DRC
====================================  ============  =========  =========  ========  =======
tree, 30 ps skew bound                +47           0          not run    none run  none run
tree with a buffer per SRAM           +40           0          +3.5       none run  none run
trial global route, stock derating    -38           not run    -16        1,497     none run
route, M6/M7 derated, macros lifted   +91           0          +5.3       0         0
whole sign-off 1                      +94           0          +3.6       0         0 judged
whole sign-off 2 and 3                +91           0          +3.6       0         0 judged
====================================  ============  =========  =========  ========  =======

The slack in the first three rows is the flow's own, with estimated parasitics.

Sign-off
--------

The second whole run ended with every check passing but ``record``, which needs a
run with ``--record`` and its file committed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 865 s
   PASS  clocks       10 of 10 items passed, 1595 s
   PASS  ir           2 of 2 items passed, 1874 s
   PASS  gatesim      18 of 18 items passed, 1948 s
   PASS  routing      5 of 5 items passed, 1965 s
   PASS  drc          3 of 3 items passed, 3050 s
   SIGNOFF OPEN fife_mf (not signed off): 28 passed; open: record;
     not applicable: frozen, antenna, rebuilt, levels, faults

A third whole run on the same layout, at a9a04e1 with ``--record``, passed the same
28 checks and wrote the 18 main figures to ``runs/signoff.csv``. It then failed
``record`` only because the pending row for it had become stale:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row fife_mf:record: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fife_mf (not signed off): 28 passed; failed: record

With the file committed and the row removed, ``record`` passed against it on the
bench figures (``--only lock,design,bench,record``). A whole run that prints
SIGNOFF PASS is still to be made.

===================================  ============================================
figure                               value
===================================  ============================================
setup slack, func, SS                +91.3 ps
hold slack, func and shift, FF       +3.6 ps
setup slack, shift, SS               +6,979 ps
register clock skew, latency         59.3 ps, 421 ps
port skew                            40.5 ps
power, workload                      88.3 mW (72.7 mW of it in the SRAMs)
static IR drop                       1.93% (13.5 mV)
standard-cell area, die              8,949 um2, 98,988 um2
placed cells, logic cells            57,523, 42,495
wire length, vias                    820 mm, 665,398
router and DRC markers               0 and 0
===================================  ============================================

Power and drop rest on the SRAMs' typical-only views and the specification's
estimates of their power, so both are estimates. The own checks passed on this
layout: the floorplan and spare checks, the clock check (register skew 56.1 ps
slow and 47.1 ps fast, insertion 313 and 194 ps), and the reset and scan-shift
simulations of the final netlist.

Not checked, or weak
--------------------

- The DRC deck ran on 198 of the die's 990 windows, and 94,223 markers fall in the
  16 rules that stock blocks also break, which it does not judge. The kit has no
  antenna rules.
- The SRAMs have no layout in the kit, so the GDS holds them as empty cells and the
  decks treat them as black boxes.
- Hold took about 6,450 buffers, most of them on scan SI paths, where the plan
  expected a few hundred, and the hold slack left is only 3.6 ps.
- Register skew is 56 to 59 ps. Clock gates are reached up to 174 ps before the
  last register.
- The router reports 520 markers on M5 at the 130 output pins, whose edges touch the
  notch's routing obstruction. Sign-off's own router check finds none there.
- About 703,000 filler cells make the DEF and GDS 137 MB each and the DRC run
  51 minutes long.
