fife-mf interface specification
===============================

fife-mf takes blocks of up to 16 KB on a 128-bit AXI4-Stream and returns, for
every byte position of a block, a list of (length, distance) matches to earlier
positions of the same block. The lists go to the optimal parser on a 128-bit
valid/ready link, one position after another. This document gives what is seen at
the ports, which is what the testbench checks. The match rules themselves, the
units behind the ports and the budgets are in the design plan.

Everything in functional operation is on ``clk``. A transfer happens on a rising
edge of ``clk`` at which both valid and ready are 1.

Ports
-----

Ports are listed in the order of the module header.

=================  ====  =====  =====  ===========================================================
port               dir   width  edge   use
=================  ====  =====  =====  ===========================================================
``clk``            in    1      south  core clock, 1.0 GHz
``rst_n``          in    1      south  reset, active low, asynchronous, synchronised to ``clk``
``scan_clk``       in    1      south  scan shift clock, 100 MHz, asynchronous to ``clk``
``test_mode``      in    1      south  1 selects ``scan_clk`` and takes ``rst_n`` as the internal
                                       reset directly
``scan_en``        in    1      south  shift enable, also holds every clock gate open
``scan_in``        in    8      south  one input per scan chain
``scan_out``       out   8      south  one output per scan chain (0 in the RTL, connected when the
                                       chains are stitched)
``s_axis_tdata``   in    128    west   block bytes (byte i in bits 8i+7:8i) or a configuration packet
``s_axis_tkeep``   in    16     west   valid bytes of a data beat
``s_axis_tuser``   in    1      west   1 for a configuration packet
``s_axis_tlast``   in    1      west   last data beat of a block
``s_axis_tvalid``  in    1      west   stream handshake
``s_axis_tready``  out   1      west   stream handshake
``m_data``         out   128    notch  one match beat
``m_valid``        out   1      notch  match handshake
``m_ready``        in    1      notch  match handshake
=================  ====  =====  =====  ===========================================================

Stream input
------------

A beat with ``s_axis_tuser`` at 0 is a data beat. Its bytes are valid from byte 0
up, and ``s_axis_tkeep`` is a run of ones from bit 0. Only the beat with
``s_axis_tlast`` set may be short, and it may also be empty (``s_axis_tkeep`` = 0),
in which case it adds no byte and only ends the block. A block is every data byte
accepted since the previous ``s_axis_tlast``. Positions are counted from 0 at each
block start. Bytes beyond 16,384 in one block are accepted and discarded, and such a
block is handled as its first 16,384 bytes. A block with no bytes at all (an empty
beat with ``s_axis_tlast`` and no data before it) gives no output and changes
nothing.

A beat with ``s_axis_tuser`` at 1 is a configuration packet. It is a single beat,
and its ``s_axis_tkeep`` and ``s_axis_tlast`` are ignored. A packet never ends a
block. Every packet sets every field below, including fields left at zero, which
are clamped to their lower bounds. A packet of all zeros therefore gives depth 1,
minimum match 4, stop length 5 and a 256-byte window.

.. begin-config-fields

.. list-table:: Configuration packet (``s_axis_tdata`` of a beat with ``s_axis_tuser`` = 1)
   :header-rows: 1
   :widths: 10 18 12 12 48

   * - bits
     - field
     - encoding
     - default
     - clamp
   * - 6:0
     - depth
     - candidates per walk
     - 32
     - 0 is taken as 1, above 64 as 64
   * - 10:8
     - minimum match
     - bytes
     - 4
     - below 4 is taken as 4, above 6 as 6
   * - 21:16
     - stop length
     - bytes, 33 disables the early stop
     - 32
     - below 5 is taken as 5, above 33 as 33, and then below the minimum match as
       the minimum match
   * - 27:24
     - window
     - log2 of the window in bytes
     - 14 (16 KB)
     - below 8 is taken as 8 (256 B), above 14 as 14
   * - 32
     - far rule
     - stepping B only, 1 enables it
     - 0
     - none, the base ignores the bit
   * - all others
     - reserved
     - ignored
     -
     -

.. end-config-fields

For example, a packet whose ``s_axis_tdata`` is ``0x0c210510`` sets depth 16,
minimum match 5, no early stop (33) and a 4 KB window. A packet with minimum match 6
and stop length 5 gives a stop length of 6. A walk never ends on a result that the
output then skips, so a list loses no longer match to the early stop.

A packet between blocks, that is, with no data beat of an unfinished block accepted
before it, applies to every later block until the next such packet. It is held at
intake until every list of the earlier blocks has left ``m_data`` and nothing of
them is left inside, and it is applied then. While it is held ``s_axis_tready`` may
stay low, either for the packet itself or for the beats behind it. A packet inside a
block (after a data beat and before that block's ``s_axis_tlast``) is accepted and
has no effect, then or later.

The settings in force can only be seen through the lists that they shape.

.. list-table:: Settings as seen
   :header-rows: 1
   :widths: 30 70

   * - event
     - settings used for the following blocks
   * - reset
     - the defaults of the table above
   * - packet between blocks
     - the packet's fields after clamping, from the next block on
   * - packet inside a block
     - unchanged
   * - two packets between the same blocks
     - the second one's fields

Match beat
----------

.. begin-match-beat

.. list-table:: Match beat (``m_data``)
   :header-rows: 1
   :widths: 16 84

   * - bits
     - field
   * - 13:0
     - position in the block, 0 to 16,383
   * - 16:14
     - count of valid slots, 0 to 4
   * - 17
     - list end, set on the last beat of this position
   * - 18
     - block end, set on the last beat of the block's last position
   * - 24:19
     - slot 0 length, 4 to 32
   * - 38:25
     - slot 0 distance, 1 to 16,383
   * - 44:39
     - slot 1 length
   * - 58:45
     - slot 1 distance
   * - 64:59
     - slot 2 length
   * - 78:65
     - slot 2 distance
   * - 84:79
     - slot 3 length
   * - 98:85
     - slot 3 distance
   * - 127:99
     - reserved, 0

.. end-match-beat

Slot i starts at bit 19 + 20i, with the length in its low 6 bits and the distance
in the next 14. Slots at and beyond the count are 0, and slots in a beat are in
increasing length. A list of one to four matches takes one beat. A list of five to
eight takes two adjacent beats: the first holds the four shortest matches with count
4 and list end 0, the second the rest with list end 1. A position without matches
still gives one beat, with count 0 and list end 1.

For example, position 35 with the list (6, 7), (7, 20), (8, 35) leaves as
``m_data`` = ``0x0000000000000046400283800e32c023``: position 35 (0x23), count 3,
list end 1, then slot 0 = length 6, distance 7 and so on.

Handshakes
----------

**Stream.** ``s_axis_tready`` comes straight from a register, gated only by the
reset (see Reset). Because the register reflects the intake's state of the cycle
before, intake keeps one spare entry behind it. A beat is taken at every edge at
which ``s_axis_tvalid`` and ``s_axis_tready`` are both 1, even when intake filled
up in that same cycle, and no beat is ever lost or taken twice. The block
follows the AXI4-Stream rules for a receiver, and it expects the sender to keep a
beat stable from the cycle ``s_axis_tvalid`` rises until it is taken.

``s_axis_tready`` is 1 except while the head table is swept (256 cycles after
reset ends and after each block's last insert) and while intake holds two beats
that it cannot pass on: a held packet, the next block waiting for the drain, or
beats waiting because insert, the walks or the parser are behind. After reset it
rises no later than 300 cycles after reset ends.

**Match output.** ``m_valid`` and ``m_data`` come straight from registers, and
``m_valid`` is also gated by the reset. Once ``m_valid`` is 1, it and ``m_data``
hold until the beat is taken. ``m_ready`` drives only the load enable of a
two-entry output buffer, and there is no path from ``m_ready`` to ``m_valid`` or
``m_data`` within a cycle. The parser may change ``m_ready`` in any cycle and hold
it low for any time. While it is 1, beats already buffered leave on consecutive
edges, and lists leave at most one every two cycles, a two-beat list every three.

No input reaches an output within a cycle, ``rst_n`` included.

Ordering
--------

- Match beats leave in the order of the blocks, and within a block in position
  order. Every position of a block gives its beat or its two beats, adjacent.
- Block end is set exactly once per block with at least one byte, on the last beat
  of position n - 1, where n is the block's length in bytes.
- The lists are exactly those of the match rules in the design plan, with the
  settings in force for their block. The reference model's output for the same
  stream is therefore the expected output, beat for beat. Stall patterns on either
  handshake change only timing.
- A packet between blocks takes effect at that block boundary. Every list of an
  earlier block uses the settings of its own block.

Throughput
----------

The throughput goal of the specification is 120 MB/s on back-to-back 16 KB blocks
whose walks meet no chain bank conflict, measured at depth 32 with the early stop
disabled. The goal is for ``LANES`` 4 and 5, which the four chain banks hold to the
same rate. ``LANES`` 3 gives about three quarters of it. The design plan derives
123 MB/s for that stream with four lanes, and 70 to 90 MB/s on mixed data where
walks collide on the chain banks (an estimate). A byte of input is one position, and
MB/s is also positions per microsecond.

Latency
-------

A block's first match beat is that of position 0, whose list is always empty. The
parser can take it no sooner than the 47th rising edge after the edge at which the
block's first data beat is taken (``m_valid`` rises just after the 46th). The
testbench checks this bound on every block of every run and prints the shortest
latency that it saw. The bound of 47 is reached in the ``edges``, ``golden`` and
``stalls +seed=2`` runs, and the other runs see 51 to 53 at their shortest. The
output copies each closed list into a register stage before it cuts the beats,
which is one of the 47 cycles.

Reset
-----

There is one functional clock domain, the core domain on ``clk``, and ``rst_n``
resets all of it. The scan clock domain has no reset of its own.

``rst_n`` is asynchronous to ``clk``. A two-stage synchroniser on ``clk`` retimes
both its edges, and the internal reset and the gates on ``s_axis_tready`` and
``m_valid`` follow the synchroniser's registered output. Both ports therefore change
only just after a rising edge of ``clk``, as every other output does. Counting the
rising edges of ``clk`` after ``rst_n`` falls, with E1 the first:

.. list-table:: Reset assertion
   :header-rows: 1
   :widths: 55 45

   * - event
     - edge
   * - the synchroniser takes the low level
     - E1, or E2 when the fall comes within the flop's setup time
   * - internal reset asserted, ``s_axis_tready`` and ``m_valid`` fall
     - just after E2 (E3)
   * - every flop cleared
     - E3 (E4)

Transfers at E1 and E2 complete as usual. A match beat taken there is a correct
beat of the lists before the reset. A stream beat taken there is lost with the rest
of the traffic before the reset. From E3 (E4) on, no transfer completes until reset
has ended.

``rst_n`` must stay low for at least three ``clk`` periods, with ``clk`` running.
A shorter pulse is either ignored or applied in full, never in part, because every
flop follows the synchroniser's output.

Reset ends at the second ``clk`` edge after ``rst_n`` rises, when the
synchroniser's output rises. The reset has then reached every flop. After reset:

- every valid flag is clear, and no list, candidate, walk or partial block is left,
  and nothing of the old traffic ever leaves ``m_data``,
- the settings are the defaults, and a packet taken but not yet applied is discarded,
- the head table is swept clear before the first block after reset is hashed, with
  ``s_axis_tready`` held low during the sweep,
- the first data beat taken after reset starts a new block at position 0.

In the first cycle after reset ends, ``s_axis_tready`` and ``m_valid`` are still 0.
The sender may already drive ``s_axis_tvalid`` with a beat, which is held and taken
once the sweep is done. The parser may drive ``m_ready`` as it likes. Beats taken
before the reset, and lists not yet fully taken by the parser, are lost, and the
sender starts again at a block boundary and resends its configuration.

In test mode (``test_mode`` = 1) the internal reset is ``rst_n`` directly, without
the synchroniser, so that the tester controls it. Because every flop other than the
two synchroniser flops resets synchronously through its functional input, ``rst_n``
has no effect on the chains while ``scan_en`` is 1. In test mode the port gates still
follow the synchroniser, so the ports close one ``scan_clk`` edge after the logic is
reset. A tester holds ``s_axis_tvalid`` and ``m_ready`` at 0 in the ``scan_clk``
cycle in which ``rst_n`` falls.

Requests that meet
------------------

The table lists every place where two requests can meet on one address or
resource, and what is seen. "The order is free" means the design may serve them in
either order, and the lists at the ports are the same either way.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two positions in one head row
     - The head read-modify-writes are done in position order, and the later read
       sees the earlier write. Lists are as in the match rules.
   * - two walkers on one chain bank
     - The order is free. The base grants by round robin, stepping B the walker
       holding the oldest position. The loser reads the same word a cycle later.
   * - a walker and an insert write on one chain bank
     - The write wins and the walker reads a cycle later. Lists are unaffected.
   * - lanes on one window bank, same row
     - Merged into one read that serves every lane asking for the row.
   * - lanes on one window bank, different rows
     - The order is free. A lane still draining its walker's previous walk goes
       first, otherwise the lane of the newer walk.
   * - an insert row write against a lane read on one window bank
     - The write wins and the lane reads a cycle later. They never meet on one row,
       because a walk reads only rows that were complete before it started.
   * - a walk reaching an unwritten chain word
     - Cannot happen. A walk for p starts only after the chain entries of every
       position below p, and the window rows through byte min(p + 31, n - 1), are
       written. Every candidate lies below p, because the first one is dropped
       otherwise and each prior lies below its own position, and the head table is
       cleared before each block, so a walk never leaves its block.
   * - a lane reading the row after a candidate in the block's last row
     - The row holds stale bytes past the block's end, or the block's row 0 where
       the row index wraps (c > 16,351). Those bytes are never compared, because a
       match length is capped at n - p.
   * - the next block's inserts against the old block's walks
     - The next block's first data beat waits until the old block has fully
       drained: every start record taken, every walker idle, every list taken by
       the parser. Its window, head and chain writes therefore never meet an old
       walk, even one whose current candidates all fail the hash check. The old
       lists are unaffected. ``s_axis_tready`` is low during the sweep and whenever
       intake is full.
   * - a block's first head read against the sweep
     - The read waits for the sweep's last write.
   * - a packet inside a block
     - Accepted and ignored.
   * - a packet between blocks while earlier lists are still leaving
     - Held until the last of them has left, then applied to the next block.
   * - ``m_ready`` held low across a block boundary
     - The lists back up, the walkers stop at full list buffers, insert stops and
       ``s_axis_tready`` falls. Nothing is lost or reordered, and a packet behind the
       boundary still waits for every earlier list.
   * - a result after its walk's stop
     - Dropped, so the list is as in the match rules.
   * - reset in mid-traffic
     - Both handshakes drop together just after a clock edge, every valid flag
       clears, the settings return to their defaults and the head table is swept
       before the next block (see Reset).

Test ports
----------

With ``test_mode`` at 1 the clock mux gives ``scan_clk`` to every flop and macro.
Every functional flop is on one of eight scan chains, from ``scan_in[i]`` to
``scan_out[i]``, shifted while ``scan_en`` is 1. ``scan_en`` also holds every clock
gate open. In functional operation ``test_mode`` and ``scan_en`` are 0 and
``scan_clk`` may be still.
