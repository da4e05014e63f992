r07: the drain run, the ranking check and the two surviving mutants
===================================================================

The turnover run could not show the drain rule's terms needed (r06), and the
sign-off's mutant run left two survivors. This record covers the bench run and
the two checks added for them, run from the commits that add them on top of
219decc. The RTL did not change.

Drain run
---------

The new run ``drain`` has two parts. Three short blocks (24, 40 and 120 bytes)
each follow a drain and are followed at once by a block of 400 bytes. The short
block has been closed, but no walk has started, when the next block is offered.
Then a block of n = 9,216 bytes at depth 64 plants the walks of its last
positions. The walks of n - 12 to n - 9 visit 64 candidates each whose hash check fails, all
in chain bank 0, so they outlast the head sweep. The walks of n - 8 to n - 5 then
visit 56 more such candidates, four hits in rows of window banks 0 and 1 and a
4-byte match in row 0. Their hits lie in chain banks 0 to 3, so the walkers read
them at once while the four lanes queue for two window banks. The next block's
row 0 differs in every byte from the old one.

``make drain-check`` runs the drain run on the RTL and on copies of insert in which
only the next block's first data beat waits on the rule less some terms (packets
keep the full rule). It printed::

    drain run on the RTL: pass
    drain rule without record: caught, [cycle 352] output beat 18 (block 0) differs
    drain rule without backend: caught, [cycle 35505] output beat 10592 (block 6) differs
    drain rule without record,walker: caught, [cycle 352] output beat 18 (block 0) differs
    drain rule without record,backend: caught, [cycle 352] output beat 18 (block 0) differs
    drain rule without walker,backend: caught, [cycle 35505] output beat 10592 (block 6) differs

A scratch build with a probe in insert (not kept) gave the timing behind these
lines. The head sweep after the planted block ended at 35,258 ns, and every
walker was idle at about 35,492 ns. In the RTL the lanes read row 0 for the four
row-0 matches at 35,495, 35,499 and 35,501 ns (two reads were merged). Without the
list term the next block opened at 35,494 ns and wrote row 0 at 35,496 ns, so the
last two reads took its bytes and position 9,208 lost its match. The margin of
this case is therefore about five cycles, and a change of the lanes' or walkers'
timing can close it; ``make drain-check`` would then report the copy as missed.
Without the walker and list terms the next block opened at 35,266 ns, five
cycles after the block's last start, and wrote row 0 at 35,268 ns, about 230
cycles before the row-0 reads.

The copy without the walker term alone passes the run (``DRAIN_TRIALS=walker``:
missed, exit 2). The plan, section Block turnover, derives why no input can show
that term needed. The same probe counted the cycles in which every list was free,
the output buffer empty, ``settle`` done and a walker busy, and found none in any
of the ten runs.

====================================  ===============  ===============
run time                              simulator        Verilator (cpu)
====================================  ===============  ===============
drain run                             1.0 s            0.59 s
all ten runs (``make sim``)           11 s             17 s
``make drain-check`` (six runs)       4.7 s            not run
``make rank-check`` (twelve runs)     19 s             not run
====================================  ===============  ===============

Window bank ranking
-------------------

The ranking of lanes that ask one window bank for different rows changes no list,
so no bench run can catch ``order[4]`` inverted at the ports. ``tb/rank_check.sv``
binds into the RTL of ``fife_mf``. It keeps its own start order of the walks, from
the start records that each walker takes and the walk starts, and it flags every
grant of a bank that passes over a lane ranked above the winner. It is not among
the bench files of the design description, so the sign-off's netlist and mutant
runs never read it. ``make rank-check`` printed, on the RTL:

==================  ================  ============
run                 contested reads   out of order
==================  ================  ============
workload            50,760            0
stalls, seed 1      1,506             0
stalls, seed 2      1,928             0
turnover            340               0
drain               394               0
config              2,489             0
reset               2,097             0
edges               1,762             0
golden              332               0
random, seed 3      787               0
==================  ================  ============

On a copy of the age matrix with order bit 4 inverted for every reader, its own
hold included (as the sign-off's mutant inverts the register's output), every
bench run passed, and the checker found 4 reads out of order in the turnover run
and 10 in the drain run, which is what the check requires. The other runs found
1,928 (workload) down to 0 (golden). Bits 0 to 3 and 5, tried the same way by
hand on the turnover and drain runs, gave 1 to 11 reads out of order each.
Inverting the bit without the hold, which the sign-off does not do, hung the
design in the workload and golden runs.

The interface specification, section Requests that meet, says that a draining
lane goes first and otherwise the lane of the newer walk. It does not say which
walk "newer" refers to when both lanes are draining, nor how walks that start in
the same cycle are ordered. The checker follows the RTL: the walk that each
walker started last, by start cycle and then by the order of the records.

Pending-entry mutant
--------------------

The mutant ``u_insert.read_pos[2]`` stuck at 0 in ``~read_pos[2]`` makes insert
write ``pending_entry`` for the upper half of each chain pair as well. The pair
write reads the slot in that same cycle, before the new value lands, and the
flush reads only slots whose last write was a lower half. The next read of the
slot therefore always follows a lower-half write, because positions reach the
head read one by one from 0, and we judge the mutant equivalent.

``make mutant-equiv`` synthesizes insert with this change alone and asks the
equivalence checker to prove it against insert, both from reset, at two threads.
It ended without an answer (exit 2): no relation between the registers was found.
A trial with the registers that no reset sets powering up alike in both designs,
and a budget of 1,500 s, ended the same way after about 850 s. The proof rests on
the positions reaching the head read one by one, an invariant of the hash pipeline
that the checker did not find, so the mutant stays unproved.

Sign-off mutants
----------------

``signoff run signoff/fife_mf.toml --only lock,design,bench,mutants,coverage -j 2``
on the tree with the drain run passed lock, design, bench (14 of 14 items, ten
runs), coverage (100% of 591 lines and 279 branches) and mutants, with 29 of 30
and 19 of 20 caught. The survivors are those of r06, order bit 4 inverted and
the pending-entry mutant, since the checker of the ranking is not among the
sign-off's benches and the equivalence is unproved.

Not run
-------

The drain run passed on the synthesized netlist of this tree in the simulator,
from an unknown start with the kit's cell models (7.4 s, 39,241 cycles as on the
RTL). It was not run on a routed netlist, nor in the sign-off's gatesim check,
which repeats every run from random starts. ``make drain-check`` and ``make
rank-check`` were not run on stepping B. There the drain run passed on the patched
sources, and the ranking checker found no grant out of order in that run. The
drain run's margin for the list term was not measured with the match output's
extra register stage or the new clock gates, which other work adds.
