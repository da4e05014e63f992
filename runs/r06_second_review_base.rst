r06: the second review's fixes, the new base and stepping B on it
===================================================================

The second review of the plan (see the design review's second table) changed the
RTL after the freeze of r04: both edges of ``rst_n`` are now retimed before they
reach the internal reset and the port gates, the stop length is raised to the
minimum match, and the match output keeps ``first_listed`` as a net for stepping
B. No stepping had been released, so the base was built again from synthesis
rather than changed by ECO. The layout of commit d922d15 was built stage by stage
at eight threads (``make gds THREADS=8``, about eight minutes), and the whole
sign-off ran on it. Nothing that the base layout reads changed between d922d15 and
the commits that record this run. Stepping B was then made on that base and
signed off in a second whole run.

Base
----

The whole sign-off (``signoff run signoff/fife_mf.toml -j 8 --record``, 66
minutes) printed **SIGNOFF PASS**: 28 checks passed, and frozen, antenna,
rebuilt, levels, faults and record had nothing to judge (record because the run
wrote its figures, which ``runs/signoff.csv`` now holds). The summary, as printed::

    PASS  design       14 of 14 items passed
    PASS  bench        13 of 13 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  crossings    4 of 4 items passed
    PASS  slack        36 of 36 items passed
    PASS  electrical   13 of 13 items passed
    PASS  routing      5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS fife_mf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================================  ==========================================
figure                               value
===================================  ==========================================
setup, SS, func                      +116.0 ps (``u_insert.look_data`` to
                                     ``u_insert.hash1_sum``)
hold, FF, func                       +3.7 ps (walker 1 lookahead to lane 1)
hold, SS and TT                      +23.7 ps and +13.2 ps
throughput at depth 32               126 MB/s (197 MB/s on mixed data)
synthesized cells                    42,826
placed cells, final                  57,544
cell area                            8,964 um2
wire                                 837,014 um
power, TT, bench workload            88.5 mW (72.7 mW of it the SRAMs' estimates)
static drop                          1.92% VDD, 1.67% VSS
mutants                              29 of 30 and 19 of 20 caught
coverage                             100% of 591 lines and 279 branches
DRC                                  clean on 198 of the die's 990 windows
===================================  ==========================================

The drop rests on the SRAMs' typical-only views and the specification's estimates
of their power. The DRC deck ran on the windows that the command sampled, and
95,382 markers in 15 rules that stock blocks break too were not judged (the
command's note). The two mutants that survived are the age matrix's ``order[4]``
inverted, which only reorders grants, and ``u_insert.read_pos[2]`` stuck at 0 in
the pending-entry logic, which we judge equivalent but have not proved.

The router left 520 markers at the M5 pins of the match output beside the notch
(DRT-9950: between ports and the notch's edge, which it counts as an obstruction);
the sign-off's routing and DRC checks pass on the same layout. Hold repair at the
clock tree added 2,877 buffers for 965 endpoints.

Own checks, on the final layout and netlist:

==========================  ======================================================  ======
check                       result                                                  status
==========================  ======================================================  ======
floorplan (placed DEF)      L of six vertices, 14 macros on the grid, below the     pass
                            chain strips 34.2% (limit 46%), whole L 28.7%
spares and SLVT (placed)    84 clusters, 3.15% of cell area, farthest row point     pass
                            17.7 um from a cluster; SLVT 3.6% of 50,006 cells
routing layers              58,159 routed nets, no signal wire on M1 or above M7,   pass
                            207,152 VIA12 landings all on their own pins
reset, four-state           outputs known from cycle 6 after release, RTL and       pass
                            final netlist
scan shift                  8 chains of 1,465 or 1,466 flops, final netlist, 0      pass
                            bits wrong
clock                       register skew 56.6 ps slow and 30.2 ps fast (limit      **fail**
                            60); at the fast corner window bank 7's macro clock
                            arrives at 186.2 ps, 0.8 ps before the earliest
                            register (187.0 ps)
==========================  ======================================================  ======

The clock check's rule that every macro is clocked within the registers' own
spread is the plan's, and the miss stays listed. The timing sign-off passes at every
corner with that arrival, and a fix would need a new base tree.

Stepping B
----------

Both changes ran on a copy of the final base (``make eco-layout
eco-layout-check``, each change alone and then both). The oldest grant now moves
all 24 priority inverters, since the base flow holds their nets from repair, and
the far rule taps the kept ``first_listed`` net.

.. list-table::
   :header-rows: 1

   * - item
     - oldest grant
     - far rule
     - both
   * - spare cells used
     - 12 BUFx2
     - 13: 1 SDFHx1, 5 NOR4xp25, 2 AO22x1, and 1 each of INVx1, NOR2x1, NAND2x1,
       NAND3x1 and AOI22x1
     - 25
   * - nets rewired
     - 45
     - 40
     - 45 and 40 in turn
   * - base-layer XOR (M1, V0, cells)
     - empty
     - empty
     - empty
   * - routing layers
     - pass
     - pass
     - pass

A first version of the grant change buffered each order bit once, at the centre
of all four arbiters; a partial sign-off (parasitics, slack and electrical) of
stepping B put its worst path at -80 ps at SS. Each order bit now drives one
buffer at the near pair of arbiters and one beside the register for the 75 um
wire to banks 0 and 1, which took that path to -35 ps.

The stepping-B sign-off proves the changed layout equal to the patched RTL and to
its synthesis, and its ``frozen`` check holds placement, ports, pins, outline and
clock tree to the base. It does not close:

- **Far rule timing.** The term is ORed into ``skip_first`` after the output's
  list mux. ``first_distance`` arrives 0.90 ns into the cycle at SS, after the
  time by which ``skip_first`` must be ready for the beat to be built, so no
  mapping onto spare gates can meet the cycle. The worst path misses by 544 ps at
  SS and 71 ps at TT. The patched RTL met the clock in synthesis only because
  synthesis was free to restructure the output. Closing it needs a base change
  that the plan did not make, such as a kept far flag per list written with the
  list's first entry.
- **Oldest grant timing.** The age matrix was placed beside banks 2 and 3, 75 um
  from the arbiters of banks 0 and 1. With spare BUFx2 as the strongest driver,
  that wire still costs 35 ps more than the chain loop has at SS.
- **Slew.** The far rule's NOR4xp25 spares drive wires between two clusters, and
  12 pins exceed the 320 ps slew limit at SS.
- **Frozen M1.** The frozen check reports VIA12 landings that moved along a cell's
  own M1 pin as changes of M1. The specification lets routing from V1 up change,
  and the XOR of the two GDS files through M1 and V0 is empty, so this item is
  listed as a tool row and the base-layer XOR stands in.


The whole stepping-B sign-off (``signoff run signoff/fife_mf_b.toml -j 8
--record``, 53 minutes, on the layout that ``make eco-layout`` built at da7e4a8)
ended **SIGNOFF OPEN**: every check that failed is on the pending list. As printed::

    PASS  bench        14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    OPEN  frozen       7 of 8 items passed
            fail layer/M1: 74 changes: _04163_ (VIA12 new at 154.629 213.993), ...
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 12 pins over; worst spare_030_2_6/A2 0.6766 ns (at most 0.32), ...
    OPEN  slack        34 of 36 items passed
            fail setup/func/SS: -0.54435 ns (at least 0), u_backend.u_match_output.current[3]$_DFFE_PP_/QN
                to u_backend.u_match_output.main_data[42]$_DFF_P_/D; 219 of 26071 endpoints miss
            fail setup/func/TT: -0.071384 ns (at least 0), ...; 158 of 26071 endpoints miss
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF OPEN fife_mf_b (not signed off): 26 passed; open: frozen, slack, electrical

The bench ran the far run too, the frozen check held placement, ports, pins,
outline, clock tree and V0 to the base, and hold is the base's (+3.7 ps at FF).
Setup at SS misses at 219 endpoints. A timing run of our own on the sign-off's
SS parasitics (the router's timer, without the sign-off's OCV derate) listed 220:
170 beat registers of the match output, 16 free and closed flags of the match
list and 9 of the output's own state (the far rule), and 25 chain-loop endpoints
in walkers and chain macros (the oldest grant, by up to 35 ps). Its
figures are in ``runs/signoff.csv`` under ``fife_mf_b``.

Limits of the turnover test
---------------------------

Six versions of ``rtl/insert.v`` with terms dropped from the drain rule (the
start-record term, ``walkers_idle``, ``backend_idle``, and each pair of them) all
passed the ``turnover`` run, and so did a trial fourth part of that run which
held the output across the boundary of the planted block, so that the walks of
16,360 and 16,380 started only after the release. A version printing the internal
state showed why: the head sweep of 256 cycles begins before each block's last
start and keeps ``s_axis_tready`` low, and at all 12 block ends of the run the
walkers and the backend were idle 12 to 75 cycles after that start, long before
the sweep ended. The drain rule's walker and
backend terms are therefore shown needed only for a walk that outlasts the sweep,
which takes up to 64 candidates with bank conflicts throughout; the bench makes no
such walk. The trial part was not kept, since it showed no more than the first.
These versions were run by hand and are not among the sign-off's mutants.

Stepping B, second layout
-------------------------

The slew misses came from the far rule's two taps in the insert,
``intake_data[32]`` and ``cfg_load``, which ran to spares beside the match
output. The flop and its load mux now come from the cluster beside the insert's
register and tap the nearest buffered copies of ``cfg_load`` and ``rst``, and four
spare BUFx2 repeat the flop's QN over the 330 um to the output (17 cells in all).
A partial run (parasitics, slack and electrical) with the flop moved but its QN
unrepeated still found 6 pins over, on that QN; with the repeaters none.

The whole stepping-B sign-off on that layout (commit 4740361, ``--record``, 56
minutes) ended **SIGNOFF OPEN** with 27 checks passed and only frozen and slack
open, both on their pending rows::

    OPEN  frozen       7 of 8 items passed
            fail layer/M1: 84 changes: _04952_ (VIA12 gone from 84.969 127.395), ...
    PASS  electrical   13 of 13 items passed
    OPEN  slack        34 of 36 items passed
            fail setup/func/SS: -0.558 ns (at least 0), u_backend.u_match_output.current[3]$_DFFE_PP_/QN
                to u_backend.u_match_output.main_data[42]$_DFF_P_/D; 221 of 26071 endpoints miss
            fail setup/func/TT: -0.077954 ns (at least 0), ...; 164 of 26071 endpoints miss
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN fife_mf_b (not signed off): 27 passed; open: frozen, slack; not applicable: antenna, rebuilt, levels, faults, record

Its figures replace the first run's under ``fife_mf_b`` in ``runs/signoff.csv``.
The far rule's path is 14 ps worse than in the first layout, which the repeated
rule wire does not explain, since the worst path does not pass it; we have not
looked further, as the miss is structural either way.

Clean checkout
--------------

A clean clone of 440b569 (same layout inputs as d922d15) ran ``.ci/run`` with an
empty ``HOME``: 9 steps passed and none failed, in 666 s, while the stepping-B
sign-off ran beside it. In the same clone ``make gds`` then built a final DEF
with the same MD5 sum as the layout above, and ``make signoff`` (54 minutes)
printed SIGNOFF PASS with 29 checks passed, ``record`` among them, so the recorded
figures were met. Its own checks passed but for the clock check, which failed on
window bank 7 as above, so the target itself exited with an error.
