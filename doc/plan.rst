fife-mf design plan
===================

fife-mf is the hash-chain match finder of one engine of the storage compression
accelerator. Each of the 16 engines places it once, beside its optimal parser. It
takes blocks of up to 16 KB on a 128-bit stream, keeps the whole block in a window
of eight SRAM banks, links every position into hash chains and walks the chains of
several positions at once, four in the planned configuration. For every position it returns a list of (length, distance)
matches, one position after another. The block is one flat level, ``fife_mf``, on
ASAP7 at 1.0 GHz, with about 50,000 cells and 14 SRAM macros. We keep it flat
because the chain loop and the window crossbar cross every unit boundary, and
because the metal-only respin is easiest on one database.

This plan is the block's specification. The ports, formats, handshakes and reset as
seen from outside are given in the interface specification, and the reference
model (``model/fife_mf.py``) implements the match rules below exactly.

Configuration
-------------

A configuration packet sets four fields, and a fifth bit is kept for stepping B.

.. include:: interface.rst
   :start-after: .. begin-config-fields
   :end-before: .. end-config-fields

The depth bounds the candidates that one walk visits, counting those that the hash
check turns away. The minimum match is applied once, at the output, and never
changes what a walk does. The stop length ends a walk early once it has found a
long enough match, and 33 turns that off because no match is longer than 32. The
window bounds the distance. The stop length's floor is 5 so that a 4-byte result,
which stepping B's far rule may skip at the output, can never end a walk. For the
same reason a stop length below the minimum match is raised to it when the packet
is applied. With minimum match 6 and stop length 5, a walk whose nearest candidate
matches 5 bytes would otherwise end there, the output would skip that result, and a
20-byte match further down the chain would never be listed.

A packet between blocks is held until every list of the earlier blocks has left and
the pipeline is empty, and is then applied. One copy of each setting therefore
serves every unit, and no list is shaped by settings of two blocks. A packet inside
a block is ignored.

Match rules
-----------

Positions are counted from 0 at each block start, and n is the block's length.
Byte i of the block is b[i].

**Hash.** Every position p with p + 4 <= n is hashed:

- x = b[p] | b[p+1] << 8 | b[p+2] << 16 | b[p+3] << 24,
- h = x * 2654435761 mod 2^32,
- bucket = h[31:20] (12 bits), check = h[19:15] (5 bits).

**Insert.** Positions are inserted in order. The head table holds, for each bucket,
the latest position of this block inserted into it, and it is cleared before each
block. Inserting p reads the bucket's head. The old head, if valid, is p's first
candidate c1. The chain entry of p is {check(p), prior(p)}, where prior(p) is the
old head, or p itself when the bucket had none. Then p becomes the bucket's head.
Positions with p + 4 > n get no hash, no entry and an empty list.

**Walk.** The walk for p starts at c = c1 with a visit count of 0, and repeats:

1. If there is no candidate, or c >= p, the walk ends. (Only c1 can fail this way.
   After a complete head sweep it never does, and the rule stays as a guard.)
2. If p - c >= 2^w, where w is the window field, the walk ends. This candidate is
   neither compared nor counted.
3. The visit count goes up by one. If check(c) equals check(p), the length is the
   number of leading equal bytes of b[c..] and b[p..], capped at 32 and at n - p,
   and the result (length, p - c) is offered to the list. If it enters the list and
   its length is at least the stop length, the walk ends.
4. If the visit count equals the depth, the walk ends.
5. If prior(c) >= c, c has no prior and the walk ends. Otherwise c = prior(c).

**List.** A result enters a list only if its length is at least 4 and greater than
every length already listed. Because candidates come nearest first, each listed
length sits at its nearest distance. When a ninth entry enters, the shortest is
dropped. A list holds at most eight entries, in strictly increasing length.

**Output.** Entries shorter than the minimum match are skipped. Lengths increase
along a list, so the skipped entries are always a prefix. In stepping B, with the
far rule set, an entry of length 4 and distance above 4,096 is skipped too. Only the
first entry can have length 4, which keeps the skipped entries a prefix. Every
position gives at least one beat, in position order.

**Example.** Take the 44-byte block
``abcdefgh.abcde#abcdefg!abcd%abcdef&abcdefgh+``. The gram ``abcd`` sits at
positions 0, 9, 15, 23, 28 and 35. The walk for 35 visits 28 (length 6, entered), 23
(4, not longer), 15 (7, entered), 9 (5, not longer) and 0 (8, entered), so position
35 lists (6, 7), (7, 20), (8, 35). With a stop length of 7 the walk ends at 15 and
the list is (6, 7), (7, 20). With depth 1 it is (6, 7) alone. The model's test cases
work through this block and several others by hand.

Match beat
----------

.. include:: interface.rst
   :start-after: .. begin-match-beat
   :end-before: .. end-match-beat

A list of five to eight entries takes two beats, the four shortest first. The
interface specification gives the packing rules in full.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - unit (module)
     - copies
     - job
   * - insert (``insert``)
     - 1
     - intake with its spare entry, packet handling, window row assembly, the
       two-stage hash multiplier, head read-modify-write, chain pair writes, start
       records in position order, head sweep
   * - walker (``walker``)
     - 4
     - walks of every fourth position in turn, one chain read per cycle, two walk
       states chosen by a walk tag
   * - chain arbiter (``chain_arbiter``)
     - 4
     - one matrix arbiter per chain bank, beside the bank
   * - age matrix (``age_matrix``)
     - 1
     - order of the walks in progress by start, beside the chain arbiters
   * - window crossbar (``window_xbar``)
     - 1
     - bank requests from the lanes, merging of equal rows, row select into the
       lanes' row registers
   * - byte aligner (``byte_aligner``)
     - 4
     - shifts the two rows down by c mod 32 bytes
   * - candidate queue (``candidate_queue``)
     - 4
     - six entries in front of each lane, plus four for the tokens still in flight
       when it flags full
   * - comparator lane (``compare_lane``)
     - 4
     - 32 bytes against the walk's lookahead, leading-equal count with its caps
   * - match list (``match_list``)
     - 1
     - two list buffers per walker, one per walk tag, with the list rule and the stop
   * - match output (``match_output``)
     - 1
     - closed lists in position order into a one-entry list stage, minimum-match
       prefix skipped on the stage, beat packing, two-entry output buffer

The number of walkers, lanes and queues is the parameter ``LANES``, planned at 4.
Insert offers one start record at a time: p, c1, check(p), min(32, n - p) and the
lookahead bytes p to p + 31. The walkers take the positions in turn, so walks start
in position order. The turn simply continues from one block into the next, and a
block's position 0 goes to the walker after the one that took the previous block's
last position. Insert must give a start record at least every four
cycles, against the one every eight cycles that the walkers use at depth 32.

Each candidate goes through these stages:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - stage
     - work
   * - chain read
     - the bank's arbiter grants the walker, the macro reads word c >> 3
   * - entry select
     - beside the bank, the half c[2] is chosen and prior[1:0] decoded, and the next
       address goes to its bank's arbiter in the same cycle (the chain loop)
   * - check and window limit
     - on the registered entry, check(c) against check(p), p - c against the window,
       the visit count, then a token to the queue
   * - window arbitration
     - the lane asks for rows c >> 5 and (c >> 5) + 1, which lie in adjacent banks,
       and may be granted them in different cycles
   * - macro read and row select
     - the granted rows go into the lane's two 256-bit row registers
   * - align
     - the 512 bits are shifted down by c mod 32 bytes
   * - compare
     - leading equal bytes against the lookahead of the candidate's walk
   * - list update
     - the list rule, and a stop back to the walker when the stop length is reached

Reading chain[c] returns both c's check and the next candidate, and one read serves
each step. The check and window compares work one cycle after the read, and a walk
that they end costs at most one wasted read. A walker starts its next walk on the
cycle after its last chain read, while the previous walk's candidates are still in
the queue and lane. Each candidate therefore carries a one-bit walk tag, and the
walker, the lane and the list keep two copies of the walk state, chosen by the tag.
Without the tag a walker would have to wait about 39 cycles a walk, which would cut
the rate at depth 32 to 103 MB/s.

Window stalls reach the chain loop only as a registered queue-full flag. Up to four
tokens are already on their way when a walker sees it, and the queue must raise the
flag while it can still take four more. We give each queue six entries in front of
the lane and four for those tokens. With only four in front, lanes that fall into step
and share rows built a backlog that throttled the walkers.

Lanes that collide on a window bank with different rows are ranked by the age matrix.
A lane still draining its previous walk goes first, and otherwise the newer walk wins.
The newer walk's lane is the one behind, so the two fall into step and share rows from
then on. With the older walk first, the lanes stayed apart and met again at every walk
boundary, which lost rate in unit tests of the back end (not kept as a record).

Results that arrive after their walk's stopping result are dropped, and the list
closes on the walk's end token.

The output takes the lists in position order. A one-hot pointer selects the next
list buffer, and once that list is closed it is copied into a one-entry stage (count,
entries, position and last flag) and the buffer is freed. The minimum-match skip and
the beat split work on the stage's registers rather than on the OR over the eight
buffers, so the skip decision starts from flops beside the output. The stage takes
a list only when it is empty, in the cycle after the list before it has pushed its
last beat, so that its load and the list release never wait for the skip decision.
Lists then leave at most one every two cycles, a two-beat list every three. The
stage adds one cycle of latency
(the interface specification, section Latency). The beats pass through a two-entry
buffer whose first entry drives ``m_data`` and ``m_valid``.

Block turnover
--------------

Insert flushes a block's last partial chain pair and window row with ``tlast``, and
gives start records for every position, including the last three, which have empty
lists. After the block's last head write the head table is swept clear, both macros
at once in 256 cycles. Walks read no heads, and the sweep overlaps the old block's
last walks. The next block's first data beat is taken into a row only once the old
block has fully drained: every start record taken, every walker idle, every list
buffer free, the output's list stage and buffer empty, and the sweep done. Its window, head and
chain writes therefore never meet an old walk. Waiting for the queues and lanes
alone is not enough. A walk whose current candidates all fail the hash check has
nothing queued, yet it may still reach a candidate in row 0 that the next block
would already have overwritten, and with ``m_ready`` low the walkers stop while
old start records still wait in insert. The full drain is the same condition that
a packet between blocks waits for, and the throughput figure, measured on back-to-back
blocks, includes its cost.

The terms overlap. The start-record term is needed for a short block, which has
been closed but has started no walk yet, and the term on the list and output
buffers for candidates that a lane still holds after its walker has gone idle.
The walker term is implied by the other two at the present latencies. A walker
counts as busy from the cycle after it takes a record, and the walk takes its
list buffer on the fourth cycle after the take. Insert waits three cycles
(``settle``) after the block's last record before it samples the idle flags,
which covers cycles one to three. A record that waits longer in a walker waits
for a full queue, for the walker's current walk or for the list of its walk tag,
and each of these holds a list buffer. When that list is freed, the list of the
walker's previous walk, four positions earlier, is still held for at least four more
cycles, because lists leave in position order. So no cycle has every list free,
the output buffer empty, ``settle`` done and a walker busy. We keep the walker
term all the same, because it costs one gate and does not rest on these counts:
one more cycle between a take and the list start would open a gap that only the
walker term closes.

The sweep also runs after every reset, with ``s_axis_tready`` held low. A head left
by a block cut short then cannot give the next block a candidate before its start.

Reset
-----

``rst_n`` passes through a two-stage synchroniser on ``clk``, for both its
assertion and its release. Every other flop with a reset has a synchronous reset
derived from the synchroniser's output. ``s_axis_tready`` and ``m_valid`` are gated
by the same registered output, so both handshakes fall just after a clock edge,
together with the internal reset, and in functional operation no port takes or
offers a transfer while the logic behind it is in reset. An earlier form of the plan cleared the synchroniser
asynchronously, which let ``rst_n`` reach both ports within a cycle. A fall of
``rst_n`` shortly before an edge could then change ``m_valid`` inside the setup
window of the parser's flops, and no timing check covers that path. Reset clears
every valid flag, restores the default settings and starts the head sweep. The
interface specification, section Reset, gives what is seen at the ports and the
minimum pulse width.

Memories and wrappers
---------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 7 15 44

   * - group
     - macro
     - count
     - size (um)
     - organisation
   * - window
     - ``fakeram7_64x256``
     - 8
     - 33.25 x 46.80
     - row r (32 bytes, byte j in bits 8j+7:8j) in bank r mod 8 at address r >> 3
   * - chain
     - ``fakeram7_2048x39``
     - 4
     - 20.33 x 166.60
     - position q in bank q mod 4, word q >> 3 and half q[2], each half holding
       {check[4:0], prior[13:0]}
   * - head
     - ``fakeram_256x128``
     - 2
     - 16.72 x 84.00
     - bucket[11] selects the macro, bucket[10:3] the row and bucket[2:0] one of eight
       16-bit slots {valid, 0, head[13:0]}

Each macro sits behind its own wrapper (``sram_window``, ``sram_chain``,
``sram_head``), with the macro's pin names inside, 14 wrapper instances in all.
Reads have one cycle of latency and writes have no mask. Positions q and q + 4 share
a chain word. Insert collects the two entries and writes them together once q + 4 is
known. ``sram_chain`` puts prior[1:0] of both entries on macro bits 35 to 38, at the
top of the rd_out pin group. Those bits name the bank of the next read, so the loop
needs them first, and the top of the group lies nearest the address pins. The window
holds the whole block, so 16 KB needs 512 rows.

.. list-table:: Chain word at the macro pins
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - 38:37
     - prior[1:0] of q + 4
   * - 36:35
     - prior[1:0] of q
   * - 34
     - 0
   * - 33:17
     - check[4:0] and prior[13:2] of q + 4
   * - 16:0
     - check[4:0] and prior[13:2] of q

The flush at a block's end writes the upper entry as zeros where q + 4 has no hash.

The head read-modify-writes of one macro are serialised, and a read sees every
earlier write. A chain write from insert always wins its bank, and a losing walker
reads the same word on the next cycle. A window write wins its bank as well.

A macro is enabled only in a cycle in which it is read or written: a head read,
head write or sweep write, a chain read or write, a window read or a row write.
Once every list has left and the sweep is done, every chip enable stays low until
the next data beat is taken, so an idle block draws no macro power.

The testbench checks these rules at the pins of the macro models, which see the
same pins in the RTL and in every netlist. No macro may be enabled in any idle cycle
of a run, where the sweep counts as done 256 cycles, plus 16 for its start, after
the last data beat taken or match beat sent, or at the first rise of
``s_axis_tready`` after reset. Every chain word must hold the reference model's
entries of the two positions that the table above maps to its bank and word. The
``rank`` run checks the window bank ranking of the interface specification (section
Requests that meet) from the order of the reads at the chain and window macros, in
twelve planted contests, two for each pair of lanes. In one the newer walk must
win while neither lane drains, and in the other the older lane must win once its
walker has started its next walk.

Clocks, resets and test
-----------------------

``clk`` (1.0 GHz) and ``scan_clk`` (100 MHz, asynchronous to ``clk``) meet in the
clock mux (``clock_mux``, an AO22 and an inverter from the kit), which ``test_mode``
selects. Its output clocks every flop and every macro, and functional logic sees
only one clock at a time. The reset synchroniser (``reset_sync``) is two plain
DFFHQNx2 flops, a size that synthesis never uses elsewhere, so that the layout flow
can tell them from the flops that it swaps for scan flops. With ``test_mode`` set,
``rst_n`` is the internal reset directly. The scan clock domain has no reset of its
own.

The layout flow declares ``scan_clk`` as a clock too, asynchronous to ``clk``,
although ``test_mode`` keeps it from every register there. Its path from the pin
to the clock mux is then built like ``clk``'s, with a BUFx24 root, and not
repaired as data. Shift mode budgets every port from ``scan_clk``'s arrival at a
register, and the derate on that shared path is never credited back, so a slow
path to the mux costs hold on every input. The tree builder then keeps the mux at
the south edge, where both clocks enter.

Every flop with a reset, other than the two synchroniser flops, resets
synchronously, because the kit's scan flops have no asynchronous reset. Data
registers have no reset. In ``func`` the only path from ``rst_n`` ends at the
first synchroniser flop. Everything behind it, the two gated ports included, is
timed against ``clk`` as usual.

Clock gates (``clock_gate``, ICGx1 with its test enable on ``scan_en``) switch data
registers only. Every data register group that loads on a common enable has one
gate for that enable, and its flops have no reset. Valid flags, counters, pointers,
order matrices and state machines stay on the free clock, so that the synchronous
reset always reaches them. A gated list buffer would otherwise keep its valid flags
through reset. A group that loads every cycle stays on the free clock too, since a
gate would switch nothing there.

.. list-table:: Gated groups (flops per instance)
   :header-rows: 1
   :widths: 20 45 25 10

   * - module
     - group
     - enable
     - flops
   * - ``insert``
     - intake beat (data, keep, user, last)
     - intake free or popped
     - 146
   * - ``insert``
     - skid beat
     - skid empty
     - 146
   * - ``insert``
     - window row, one gate per half
     - beat into that half, or row shift
     - 256
   * - ``insert``
     - row number
     - beat into the lower half
     - 9
   * - ``insert``
     - lookahead
     - lookahead shift
     - 256
   * - ``insert``
     - hash stage one (sum, carry, position)
     - tap capture
     - 78
   * - ``insert``
     - hash stage two (bucket, check, position)
     - stage two loads
     - 31
   * - ``insert``
     - head read (bucket, check, position)
     - head read issued
     - 31
   * - ``insert``
     - start records, one gate per entry
     - head write to that entry
     - 160
   * - ``insert``
     - pending chain halves, one gate per bank
     - lower half for that bank
     - 76
   * - ``insert``
     - last chain word
     - head write
     - 11
   * - ``insert``
     - chain write (bank, word, data)
     - pair or flush write
     - 51
   * - ``walker``
     - pending record with its lookahead
     - record taken
     - 292
   * - ``walker``
     - check and floor, one gate per tag
     - record taken for that tag
     - 38
   * - ``walker``
     - candidate of the active walk
     - chain read wanted
     - 14
   * - ``window_xbar``
     - even and odd row of each lane
     - row load
     - 2,048 (512 a lane)
   * - ``window_xbar``
     - held even and odd half-row numbers of each lane
     - row granted
     - 16
   * - ``candidate_queue``
     - ring entries, one gate each, and head
     - write to that entry, head load
     - 250
   * - ``byte_aligner``
     - aligned bytes
     - hit token
     - 256
   * - ``compare_lane``
     - walk state, one gate per tag
     - walk start for that tag
     - 554
   * - ``match_list``
     - entries, one gate each, and longest length (per buffer)
     - entry written
     - 166
   * - ``match_output``
     - list stage (count, entries, position, last), output beat, skid beat
     - list load, beat load, beat push
     - 436

A list buffer's longest length is gated and has no reset, so it keeps the last
list's value when the buffer is reused. The list rule reads it only while the
buffer holds at least one entry, and the first entry of a walk enters on its
length alone.

The row halves are the one group whose enable joins two loads. A beat never loads a
half while the row shifts, because a beat only enters an empty row, so each half
takes its beat or its shifted bytes on the same gate.

.. list-table:: Groups on the free clock
   :header-rows: 1
   :widths: 20 50 30

   * - module
     - groups
     - reason
   * - ``insert``
     - intake and skid valid flags, ``s_axis_tready``, block state, beat count,
       settle count and the drained flag
     - handshake and state, reset
   * - ``insert``
     - settings (``cfg_depth``, ``cfg_min_match``, ``cfg_stop_len``,
       ``cfg_window_log2``)
     - reset to the defaults that hold until the first configuration packet
   * - ``insert``
     - row and lookahead occupancy, tap and start positions, start limit
     - counters, cleared by reset and at each block's end
   * - ``insert``
     - hash, head read and chain write valid flags, record pointers and count,
       pending chain flags, flush state, chain write progress, head sweep
     - valid flags, pointers and state, reset
   * - ``walker``
     - control flags, tags and depth count
     - state, reset
   * - ``walker``
     - candidate check, fetch and test stages, output token, window mask
     - load every cycle
   * - ``chain_arbiter``
     - ``rotate_order`` and ``served``, and ``served_half``
     - order and owner are reset, the half loads every cycle
   * - ``age_matrix``, ``fife_mf``
     - ``order``, record ``turn``
     - order matrix and rotation, reset
   * - ``candidate_queue``
     - slot pointers, ring count, head and full flags
     - pointers and flags, reset
   * - ``byte_aligner``, ``compare_lane``
     - valid flag, and the token and result fields
     - the flag is reset, the fields load every cycle
   * - ``window_xbar``
     - walk tags, held-row flags, selects, load and valid flags, and the read and
       row-stage token fields
     - the flags are reset, the fields load every cycle
   * - ``match_list``
     - free, closed and stopped flags, entry count, stop request
     - state, reset
   * - ``match_output``
     - list pointer, list stage valid flag, second-beat flag, output and skid
       valid flags
     - state, reset
   * - ``reset_sync``
     - both flops
     - synchroniser

The settings could share a gate whose enable includes the reset, but the rule above
keeps every register that the reset must reach on the free clock, and 20 flops do
not justify an exception.

Counts from the synthesized netlist (``make synth``, ``LANES`` at 4) of 219decc,
before the insert, walker and crossbar groups were gated, and of 5b1040e after. A
gated flop is one whose clock pin is on a gate's output.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - 219decc
     - 5b1040e
   * - clock gates
     - 138
     - 181
   * - flops on a gated clock
     - 8,896
     - 10,563
   * - flops on the free clock
     - 2,747
     - 1,080
   * - cells
     - 42,840
     - 40,905
   * - area, macros included (um2)
     - 35,017.0
     - 34,813.7
   * - worst slack, ideal clocks (ps)
     - -98.9
     - -95.0

The flop count stays at 11,643. The 1,935 cells saved are mostly the load-enable
muxes of the newly gated groups. Placement of the two netlists (the place stage of
the layout flow, two threads) gives 37,252 and 37,063 um2 of design area, 38.8% and
38.6% utilization, and a worst setup slack of +97.0 and +100.2 ps at that stage. The
routed layout and sign-off were not rerun with the new gates.

Every functional flop is a scan flop on one of eight chains, about 1,490 flops each
with the spare flops. The chains are first stitched by location after global
placement, so that placement sees them, and drawn again once the clock tree is
built. Each chain then takes the flops of whole leaves of the tree, runs through
a leaf before it moves on, and crosses to the next leaf where the capture flop is
clocked no later than the launch flop, as far as the leaves' places allow. A
link between two flops on one leaf shares nearly all of its clock path, so the
derate on the rest leaves it little to repair for hold. The chains stay within
one flop of each other in length and keep their ports on the south edge. One
load takes about 14.9 us at 100 MHz. The two synchroniser flops stay off the chains. In ``func`` the timing
constraints hold ``test_mode`` and ``scan_en`` at 0, in ``shift`` at 1.

The macros' clock pins are balanced with the registers, with no deliberate offset,
because an offset set at the slow corner shrinks to about a third at the fast one
and leaves the macros' short inputs short of hold. Short macro inputs get hold
repair at the fast corner instead. The spread among the four chain macros must stay
under 15 ps, and every macro must be clocked inside the registers' spread, a tenth
of that spread clear of either end, at both corners. The macros' clock pins are
sinks of the tree like the registers', and the tree builder balances them, mostly
on a leaf buffer of their own. After routing, a macro outside that window whose
pin is its buffer's only load gets the one of the tree's three buffer sizes that
brings it nearest the middle of the spread, each size tried on the extracted
wires. A macro still outside the window then gets a size for the tree buffer
above its own, where the registers below that buffer stay inside their spread,
and the route stage treats a macro within 1.5 ps of the window's edge as
outside it, since the route_eco stage moved macro clocks by up to 0.7 ps. A
macro still outside the registers' spread, or a chain macro that widens
the chain spread past 12 ps, is moved to the tree net whose load nearest it
arrives closest to its aim. Both edits are picked in the route stage and made in
the route_eco stage. In r09 this sized window bank 4's buffer from BUFx12 to
BUFx16f and took its clock from 375.1 to 367.4 ps at SS, inside its window of
345.1 to 372.6 ps. The move is a last resort, because its guess leaves out the
pin's own load, and one such move put a bank 22 ps later. Hanging each macro on a
buffer of its own, picked on placement estimates, put two banks 25 ps off after
routing.
On global routes, before detailed routing, the leaf buffer of the latest or
the earliest register, or one of the two tree buffers above it, may take
another of the tree's sizes, in up to twelve rounds, where that narrows the
slow-corner spread and keeps the fast one under 40 ps or no wider. A size
changed after detailed routing had its nets routed anew and longer. After
detailed routing, the clock buffers at the ends of the spread may take another
threshold flavour instead, in up to sixteen rounds: the leaf buffer of the
latest or the earliest register, or one of the three clock buffers above it,
past a clock gate. A buffer's LVT, RVT and SLVT flavours share one footprint
and one set of pin shapes, so the route_eco stage swaps them with every wire
kept, and each swap is judged exactly on the extracted wires. A swap is taken
where it narrows the slow-corner spread by more than 0.2 ps and leaves the
fast-corner spread no wider than it started, the chain macros' spread within
its bound, and every macro at least 1.5 ps inside its window; where a swap
would take a macro nearer its window's edge, its own buffer or the one above
may take another flavour with it. Hold is read on the extracted wires after
the swaps.

Hold repair pads only the ends that miss its margin, with the kit's delay cells
(HB1xp67 to HB4xp67) as well as buffers. After the tree it aims at 0 ps on
placement estimates, and on global routes at 5 ps. The route stage then reads
every end under 8 ps on the extracted wires, since sign-off has read up to
4.3 ps less hold slack than that extraction, and the route_eco stage puts the
smallest delay cell that covers the shortfall in front of its pin, where the
end's setup slack exceeds 150 ps.

We aim the registers' spread (skew) at 40 ps at the slow corner, and the clock
check holds it to 45 ps. Routed layouts of one netlist gave 35 to 44 ps, as
placement moved a few gated branches and spare flops to the ends of the spread,
and neither a smaller sink cluster, a tree built without timing, clock wires held
to M5 and M6 nor evening out the routed tree did better. The tree is
built of BUFx8 to BUFx16f, since BUFx4 leaves drove the clock gates with 80 ps
edges, and those gated branches came out 30 ps later after routing than the tree
builder had estimated.

Timing budgets
--------------

**Chain loop.** The loop runs from a chain macro's clock through rd_out, the half
select and prior decode beside that bank, the request to the target bank's arbiter
and its address mux to addr_in, in one cycle at the slow corner. The macros' timing
views are typical only, and their access and setup are derated by 10%.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - item
     - ps
   * - clock period
     - 1000
   * - setup uncertainty
     - -30
   * - macro access, 218 + 10%
     - -240
   * - macro address setup, 50 + 10%
     - -55
   * - clock spread among the chain macros
     - -15
   * - left for cells and wires, derated
     - 660
   * - the same before the 5% derate (660 / 1.05)
     - 628
   * - worst route, about 190 um from bank 3's rd_out to bank 0's addr_in
     - -160
   * - logic, about eleven levels
     - -400
   * - margin
     - 68

The 190 um route assumes the bank-centred loop, with the requester and the entry
half registered beside each bank. It costs about 160 ps with repeaters on M4 and
M5 and less on M6 and M7, where the loop's long nets should go. With the real pin
positions, a loop that ran from the strip's bottom (rd_out, y 0 to 68 um) across
both channels to its top (addr_in, y 141 to 158 um) would be about 300 um and have
no margin. The loop must stay around the banks.

**Window read.** The window read has its own cycle, from the bank's clock to the
lane's row registers: 1000 - 30 - 240 (access) - about 30 (register setup) leaves
700 ps derated, or 667 ps before the derate. A bank may be clocked up to 0.9 of the
registers' spread (36 ps at the 40 ps limit) after a row register, which leaves
664 ps derated and about 365 ps for the row select below. Up to 300 um of repeated wire takes
about 250 ps, scaled from the chain loop's route, which leaves about 400 ps for the
row select. If trial placement puts a bank further than 300 um from its lane, a
register stage is added at the bank, which adds latency but no throughput loss.

**Ports.** Every output leaves a register and every input enters one, except
``m_ready``, which drives the output buffer's load enable.

.. list-table::
   :header-rows: 1
   :widths: 28 28 44

   * - port
     - constraint in ``func``
     - left inside (1000 - 30 - delay)
   * - ``s_axis_*`` inputs
     - 450 ps input delay
     - 520 ps to the intake registers
   * - ``s_axis_tready``
     - 450 ps output delay
     - 520 ps through the register, the reset gate and the pin buffer
   * - ``m_data``, ``m_valid``
     - 350 ps output delay
     - 620 ps from the clock to the pins
   * - ``m_ready``
     - 350 ps input delay
     - 620 ps for the buffer tree to the output buffer's two clock gates and
       valid flags, less the gates' earlier clock
   * - every port in ``shift``
     - 2.0 ns against ``scan_clk``
     - 7.97 ns

The stream's source buffer is across the engine, hence its 450 ps, while the parser
is adjacent. The clock tree's insertion delay at the port registers counts against
the output budgets, and the port registers should sit early in the tree.

Throughput
----------

At depth 32 a position needs up to 32 chain reads, and the four single-port chain
banks give at most four reads a cycle, so with no bank conflict the block retires a
position every 8 cycles. Insert writes one chain pair for every two positions, and
each write takes a cycle from one bank. Over 8 positions that is one lost cycle in
each bank. A walker then needs 65 cycles for two positions, and the block retires a
position every 8.125 cycles. One position is one byte, and the rate is
1000 / 8.125 = 123 MB/s. Turnover adds about 300 cycles to the 133,120 of a 16 KB
block (0.2%), which leaves about 122.8 MB/s against the goal of 120 MB/s, a margin
of about 2%. A walk that ends by depth must therefore not lose a cycle at its end.

The workload run measures this on a stream with a 32-byte period and the early stop
disabled. There the candidates of p are p - 32, p - 64 and so on, all in bank p mod
4. Each walker takes every fourth position, reads only one bank and never meets
another walker. On mixed data, candidates land on random banks and conflicts take
the rate to somewhere near 70 to 90 MB/s. That figure is recorded without a bound.
Five lanes cannot go faster at depth 32, because the chain banks are the limit.
Lower depths are faster, up to insert's rate of one position every four cycles or
better.

Size
----

Trial synthesis counts the cells with ``LANES`` at 4, and ``LANES`` is then set
within 3 to 5 to come nearest 50,000 placed cells. The figures below are estimates
until that synthesis.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item
     - estimate
     - basis
   * - flops
     - about 10,000
     - lanes 4 x 1,400 (two lookaheads, two row registers, aligned bytes), lists
       1,400, insert 1,500, the rest 1,500
   * - standard-cell area
     - about 9,500 um2
     - 10,000 scan flops at 0.36 um2 and 40,000 other cells at about 0.14 um2
   * - macro area
     - 28,805 um2
     - 8 x 1,556.1 + 4 x 3,387.0 + 2 x 1,404.5
   * - placed cells
     - about 50,000
     - one lane is about 8,000 cells, 3 lanes give about 42,000 and 5 about 58,000

Floorplan
---------

Utilization here is standard-cell area (cells and taps, no fill) over the placeable
area, which is the core less the macros and their 2 um halos. The 12 um pin channels
in front of the window banks count as placeable.

The outline is an L: the parser takes a notch in the northeast corner. The chain
strips bind the shape. The west leg must be at least 190 um tall to hold them with
their halos and the core's margin, and the south leg, below the notch, must be lower than 167 um so that
no strip can stand there. The first shape to try is a 330 x 300 um box with a
165 x 200 um notch, which leaves an L of 66,000 um2 in a 99,000 um2 box and a south
leg 100 um tall. The outline is fixed at RTL freeze from the measured cell area.

The walker channels between the chain strips hold little logic, and a 46% average
over the whole L would leave the lanes' region far fuller than that. We therefore
size the L so that the region below the chain strips starts at 46%, and lower it
where the crossbar congests. The strips stand in the north 171 um of the west leg
(166.6 um tall, 170.6 um with halos), and everything else is the region below them.

.. list-table:: First estimate of the L (um2)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - region
     - area
     - macros
     - halos
     - placeable
     - cells
     - utilization
   * - below the chain strips
     - 37,785
     - 15,258
     - 3,528
     - 19,000
     - 8,740
     - 46%
   * - chain strips and walker channels
     - 28,215
     - 13,548
     - 3,055
     - 11,612
     - 760
     - 7%
   * - whole L
     - 66,000
     - 28,805
     - 6,583
     - 30,612
     - 9,500
     - 31%

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

At RTL freeze the placed design has 8,426 um2 of cells and taps in the L, 6,472 um2
of them below the chain strips, about 11% under the first estimate. On the first
outline that puts the region below the strips at 34.9% and the whole L at 28.6%.
We keep that outline. The crossbar is what congests there: the first global route
overflowed on M6 where the outer window banks' buses cross the inner bank column,
and a south leg 30 um shorter overflowed on 1.1% of the die and lost about 100 ps of
setup after routing. The region below the strips therefore stays near 35%, lowered
from 46% for the crossbar, and the notch stays at a third of the box.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - item
     - value
   * - die polygon (um)
     - (0, 0), (0, 299.970), (165.024, 299.970), (165.024, 99.900),
       (329.994, 99.900), (329.994, 0)
   * - bounding box
     - 329.994 x 299.970 um, 98,988 um2
   * - notch
     - 164.970 x 200.070 um, 33,005 um2 (33.3% of the box)
   * - L
     - 65,983 um2

Placement follows the data flow:

- The four chain strips stand upright in the north of the west leg, in two mirrored
  pairs whose pin edges face a walker channel of about 25 um (two pairs take
  131 um of the leg's 165 um). The chain arbiters and the walkers sit in those
  channels. The age matrix, whose order feeds the window crossbar in the base and
  every chain arbiter in stepping B, is held by a placement region midway between
  the two channels, just south of the strips. The arbiters are held by regions in
  the south 40 um of their channels, beside the strips' address pins at the
  strips' south end, so each pair lies 25 to 35 um across and up to 40 um up from
  the age matrix.
- The head macros and insert sit on the west edge, next to the stream pins and south
  of the chain strips.
- The window banks are spread along the L with their pin edges toward the lanes,
  which sit at the elbow below the notch's inner corner. Two rows of banks are 94 um
  tall, and the first trial placement decides how the eight banks split between the
  legs.
- The match lists and output sit at the notch's inner corner, with the output pins
  on the notch's south edge.
- Macros are placed unrotated (R0, MX, MY or R180) on the site grid and flush
  with the core's edge where they meet it. A macro may stand above its row by less
  than one M4 pitch, so that its left-edge pins lie on the M4 tracks. Exactly on the
  row grid, the router found no access to about 3,000 macro pins, and the flipped
  chain strips cannot lie on both grids at once.

The west edge carries the 148 stream pins, the notch's south edge (165 um) the 130
match pins, and the south edge the 21 clock, reset and scan pins. The match pins
end 96 nm (two M5 pitches) short of the notch's edge. The router treats the
notch as one wide obstruction, against which M5 wants 72 nm of spacing. With the
pins' ends on the edge it left 520 markers there that no wire could mend, and
with a 48 nm setback 260. The notch carries
no rows, cells or wires. Signal nets are routed on M2 to M7, and M1 holds only the
cells' own shapes and the M1 ends of the vias that land on their pins. Stepping B
can then cut or move any base connection without a change to M1, as the
base-layer XOR requires. The routing-layer check holds every routed signal net to
this, the spare nets included.

Power and IR drop
-----------------

The grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh that carries
the block's supply pins. The macros' M4 supply pins are strapped from M5 over each
macro. The grid is fed at the M9 straps, where the engine's grid lands.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - load
     - mW
     - basis
   * - 8 window banks at 2 mW
     - 16
     - the specification's estimate
   * - 2 head macros at 2.5 mW
     - 5
     - the specification's estimate
   * - 4 chain macros at 3 mW
     - 12
     - the specification's estimate
   * - logic
     - about 25
     - estimate until the workload run gives the activity
   * - total
     - about 58
     -

The limit is a static drop of 3% of the supply on each rail, VDD and VSS counted
separately. fife-mf is the lower level of the engine. Drops add across levels,
and this 3% is the block's own share, measured from its M9 supply pins to every cell
and macro pin. The engine and chip grids above must hold their own drop within what
the chip's budget leaves after it.

Spares and stepping B
---------------------

Spare clusters are placed by region, with a column down each walker channel, so
that every point of every row lies within 20 um (straight-line distance) of a
cluster centre. Inputs are tied through tie cells, and like every signal net the
spares' nets are routed on M2 and above, so that an ECO can cut them without
touching M1. The spare scan
flops are stitched into the chains.

Every free pin of a spare gate is landed in the base: a VIA12 on the pin and a
42 nm M2 patch around it, which meets M2's minimum area. An input's landing is on
its cluster's tie net and an output's on a net of its own, named after the pin
(``spare_012_1_4_Y``). A change then takes the landing over with the pin, and its
new wire starts from the patch, so no via on M1 is added, moved or removed. Two
landings less than 100 nm apart along the row stand at least two M2 tracks
(72 nm) apart, so that any two of them can carry different nets without meeting
M2's end-of-line rule. A NOR4's four inputs, 54 nm apart, take two tracks in
turn.

The landings cost M2 over the clusters. A landing holds about 0.1 um of one
track, its patch and the end-of-line space at both ends, and a cluster of 94
landed pins holds about 9.4 um of the roughly 70 um of M2 track (six tracks over
a 12 um row) above its gates, some 13%. The router's tie nets take another few
tracks there. The landing check counts the landings on the final base and checks
the stagger.

.. list-table:: One cluster (kit areas)
   :header-rows: 1
   :widths: 60 20 20

   * - cells
     - count
     - um2
   * - NAND2x1, NAND3x1, NOR2x1, NOR4xp25, AOI22x1, AO22x1, INVx1
     - 3 each
     - 2.23
   * - BUFx2
     - 4
     - 0.29
   * - SDFHx1 (scan flop)
     - 1
     - 0.36
   * - BUFx6f, walker channel and age matrix clusters only
     - 3
     - 0.39
   * - TIEHIx1, TIELOx1
     - 1 each
     - 0.09
   * - total
     -
     - 2.97

A 28 um square pitch keeps every point within 19.8 um of a centre, which would take
about 39 clusters over the 30,612 um2 of placeable area. The walker channels each
need their own column and the L's edges and halos break the pitch. We plan about
70 clusters, 208 um2 or 2.2% of the cell area, against the floor of 2%. Both
figures are checked by script on the placed design.

A change on the chain loop must drive wires of 30 to 40 um within a cycle that the
loop already fills. The clusters in the walker channels, and two that flank the
age matrix, therefore also hold three BUFx6f each, 3.36 um2 a cluster against
2.97 um2 for the others. The spare share is measured against the placed design's
cell area (floorplan and spare checks).

Stepping B is a metal-only respin with two changes, each a script on the routed base
database, each using at most 30 spare gates. Every cell, and every layer through M1
and V0, stays as in the base.

1. **Oldest-position grant.** When walkers meet on a chain bank, the grant goes to
   the walker holding the oldest position instead of the round-robin winner. The
   arbiters' priority inputs are moved from the per-bank matrices to the age matrix.
   The base holds the age matrix midway between the two pairs of arbiters, and
   each of its six order registers drives one strong spare buffer beside it, which
   drives that bit's priority inverters in all four arbiters.
2. **Far rule.** With the reserved configuration bit set, a candidate more than
   4 KB away needs 5 equal bytes. Insert already keeps the packet's bit 32 in a
   register. A spare scan flop beside the match output loads it with the base's
   own setting enable, both brought from the insert by spare repeaters, through an
   AO22 with an inverter in place of the mux that the kit lacks and a NOR2 that
   clears it with the internal reset. Twelve more spare gates (three NOR4, a
   NAND3 and an AO22 for the distance test ``d[13] | (d[12] & |d[11:0])``, six
   for the length-of-4 detect, and the AO22 join) make the output skip a list's
   first entry also when it has length 4 and distance above 4,096. With the
   repeaters, and a buffer behind a NOR4 that is taken far from the output, that is
   26 cells, against the 30 allowed. The term starts from the output's list stage, whose
   flops the base's own minimum-match skip reads. Settings change only when the
   pipeline is empty, so one flop is enough.

Both changes are written as RTL patches and counted in cells on the first base
netlist by RTL freeze, when the outline is fixed.

The changes made on the routed base of run r06 showed what the cell count did not:
neither met the cycle. The far rule's term followed the output's list mux, whose
distance bits arrived after ``skip_first`` had to be ready, and the age matrix was
placed beside banks 2 and 3, 75 um from the arbiters of banks 0 and 1. The base
now registers the selected list in the output's stage and holds the age matrix
between the arbiter pairs, as above. Each change is also tried on the placed base
with its clock tree, before routing, by the same script that makes it on the
routed base (``make eco-trial``), and the base is accepted only when every new
path keeps at least 30 ps of setup slack at the slow corner in that trial.

Estimates
---------

These figures rest on the typical-only SRAM timing views or on first estimates, and
are replaced by measured ones as the flow reaches them: the macro access and setup
in the chain loop and window read budgets, the macro power, the logic power, the
flop, cell and area counts, the L's regions and utilization, and the number of
spare clusters.
