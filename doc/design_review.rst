fife-mf design review
=====================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and recomputed its
budgets, and each finding below came with a case that fails. Every finding is
answered in the plan as it stands now. Later work that changes the architecture is
reviewed the same way and added here.

The bench runs named below are those of the top-level testbench (``workload``,
``stalls``, ``turnover``, ``drain``, ``config``, ``reset``, ``edges``, ``golden``,
``random``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - R1
     - serious
     - ``m_ready`` is taken only through a register. The parser drops it for one
       cycle, the sender still loads the next beat, and one beat is lost while the
       next is sent twice.
     - ``m_ready`` drives the load enable of a two-entry output buffer, with 620 ps
       for its buffer tree. Intake keeps a spare entry behind the registered
       ``s_axis_tready``.
     - ``stalls`` (two seeds), every beat checked once
   * - R2
     - serious
     - A walker starts the walk for p + 4 while p's last candidates are still in the
       lane. They are checked and compared against p + 4's check and lookahead, and
       p's list is wrong. Waiting instead costs 39 cycles a walk, or 103 MB/s.
     - Every candidate carries a walk tag, and walker, lane and list keep two copies
       of the walk state and lookahead.
     - ``workload`` (throughput figure), ``golden``
   * - R3
     - serious
     - The next block's chain writes overwrite chain[0] while the old block's walk
       for 16,378 still follows it, and the old list loses its match at distance
       16,378.
     - The next block's head and chain writes wait until no walker walks the old
       block, and its window writes until no queue or lane holds an old candidate.
     - ``turnover``
   * - R4
     - serious
     - A packet setting minimum match 6 follows block A and switches the output while
       A's last 60 lists are still leaving, so (4, 120), (7, 900) leaves as (7, 900).
     - A packet between blocks is held until every earlier list has left, then
       applied. A packet inside a block is ignored.
     - ``config``, with ``m_ready`` held low across the boundary
   * - R5
     - serious
     - After a reset in mid-block the head table keeps the old block's heads, and the
       next block's position 0 lists (32, 7,384), a reference before the block's
       start.
     - The head table is swept after every reset with ``s_axis_tready`` low, a
       block's first head read waits for the sweep, and a first candidate not below
       p is dropped.
     - ``reset``, whose next block repeats the old data
   * - R6
     - serious
     - ``rst_n`` falls mid-cycle while ``s_axis_tready`` is 1. The port register,
       reset synchronously, still shows 1 at the next edge, and a beat is accepted
       while intake is in reset.
     - ``s_axis_tready`` and ``m_valid`` are gated by the synchroniser's
       asynchronously asserted output, with the reason written in the constraints.
     - ``reset``, dropping ``rst_n`` between edges with ``s_axis_tvalid`` high and
       sending a beat in the first cycle after reset
   * - R7
     - serious
     - A list buffer's clock gate is closed during reset and keeps its valid flags,
       so ``m_valid`` is unknown after power-up and stale lists leave after a
       mid-traffic reset.
     - Clock gates switch data registers only. Valid flags, counters and state
       machines stay on the free clock.
     - the four-state reset simulation, and ``reset``
   * - R8
     - serious
     - Stepping B's far rule needs a mux that the kit lacks, a 12-bit OR and two
       staged flops, about 29 gates with no margin. A stop length of 4 would also end
       a walk on a result that the far rule then skips.
     - Settings change only when the pipeline is empty, so one flop is enough.
       Clusters carry AO22, AOI22, NAND3 and NOR4 (about 21 gates). The stop
       length's floor is 5.
     - the stepping-B patches counted in spare cells on the first netlist, and
       ``golden`` with the stepping-B expectation of the far case
   * - R9
     - serious
     - The walker channels count as placeable area but hold little logic, and a 46%
       average over the L puts the lanes' region at about 70%.
     - The L is sized from the region below the chain strips at 46%. First estimate
       66,000 um2 of L in a 99,000 um2 box.
     - the utilization and spare-coverage scripts
   * - R10
     - serious
     - With the real pin positions the chain loop runs about 300 um (rd_out at the
       strip's bottom, addr_in at its top, across both channels), 245 to 260 ps of
       wire, and the margin goes negative.
     - The loop is built around the banks, with requester and half registered beside
       each bank, half select and prior decode there, and prior[1:0] on rd_out bits
       35 to 38. Worst route about 190 um on upper layers, 15 ps of spread budgeted.
     - placed timing of the chain loop at the slow corner (trial placement run
       record)
   * - R11
     - serious
     - Stepping B's oldest-position grant as a rewiring needs the age matrix 240 to
       310 um from the chain arbiters, 18 to 24 spare buffers for six nets, over the
       30-gate limit. A regular 28 um grid of clusters also leaves one walker channel
       more than 20 um from any cluster.
     - The age matrix is placed beside the chain arbiters. Clusters are placed by
       region, with a column down each channel, and a script checks the 20 um rule.
     - the stepping-B patches counted in spare cells on the first netlist, and the
       utilization and spare-coverage scripts
   * - R12
     - serious
     - Five lanes give no more than four at depth 32, since the four single-port
       chain banks are the limit, and random bank conflicts cut the rate on
       repetitive data to about 70 MB/s.
     - The plan states the conflict-free 123 MB/s and the conflict range. Rows may
       be granted separately. The bounded figure is measured on a conflict-free
       stream, and the mixed-data figure is recorded.
     - ``workload`` (both figures)
   * - R13
     - minor
     - A 50 ps macro clock offset set at the slow corner is about 15 ps at the fast
       one, and a head input driven from beside the macro misses hold by about
       19 ps.
     - No deliberate offset. The macros are balanced with the registers, and short
       macro inputs get hold repair at the fast corner.
     - hold at the fast corner after the first clock tree

Second review
-------------

A second review worked cases through the plan after the first full pass. Each
case below was then turned into a test, an assertion or a check and run on the
design as it stood. Where it failed, the design was fixed at the cause.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - R14
     - serious
     - The old block's last walk meets only candidates whose hash check fails, so
       nothing is queued, and the plan let the next block's window writes go ahead.
       The next block's first row then overwrites row 0, the walk reaches
       candidate 8 whose check matches, and a 4-byte match leaves as 12 bytes.
       With ``m_ready`` low, old start records can also still wait in insert while
       no walker walks.
     - None needed in the RTL, which already opened the next block only after a
       full drain (every start record taken, walkers idle, lists taken). The plan
       and the interface specification now state that rule in place of the
       weaker one.
     - ``turnover``: the directed late-match block pair, and the boundary with
       ``m_ready`` held low. ``drain``: short blocks followed at once, and a block
       whose last walks outlast the head sweep and whose lanes still hold row-0
       candidates after every walker is idle; ``make drain-check`` shows it
       failing copies of insert without the start-record term, the list term or
       a pair of terms. The walker term alone cannot be shown needed (the plan,
       section Block turnover).
   * - R15
     - serious
     - ``rst_n`` cleared the synchroniser asynchronously and gated ``m_valid``
       and ``s_axis_tready`` within the cycle. A fall of ``rst_n`` just before an
       edge changes either inside the neighbours' setup window, on a path that
       no timing check covers, and a parser that was not reset can be corrupted.
     - Both edges of ``rst_n`` are synchronised to ``clk``, and the internal reset
       and both port gates come from the registered output. ``rst_n`` must be low
       for three cycles.
     - ``reset``: a monitor that fails when either port changes between clock
       edges, with ``rst_n`` falling at several points of the cycle. It failed on
       the earlier RTL.
   * - R16
     - serious
     - A base net that stepping B cuts could be routed on M1. Removing that wire
       changes M1 and breaks the empty XOR, and keeping it shorts two drivers.
     - None needed in the flow, which already routes signals on M2 to M7. The
       plan now states the rule, and a check holds the routed base and both
       respin layouts to it.
     - the routing-layer check on the routed base and on stepping B
   * - R17
     - serious
     - A packet sets minimum match 6 and stop length 5. A 5-byte result ends the
       walk, the output skips it, and a 20-byte match further down the chain is
       lost.
     - A stop length below the minimum match is raised to it when the packet is
       applied. The specification and the reference model state the clamp.
     - ``config``: the directed case, which failed on the earlier RTL

Third review
------------

The base was changed before release so that stepping B can be made in metal: the
match output registers the selected list, every data register group with a common
load enable is clock gated, the age matrix is held between the two pairs of chain
arbiters, the spare mix gained strong buffers, the clock rules were tightened and
the match pins were set back from the notch. A reviewer who had only the
requirements, the plan and the interface specification worked cases through these
changes. Run r08 is the first full run of the changed base.

.. list-table::
   :header-rows: 1
   :widths: 5 8 31 31 25

   * - id
     - severity
     - failing case
     - fix in the plan
     - covered by
   * - R18
     - serious
     - The far rule's spare flop has no reset pin, and the plan loaded it through
       an AO22 alone. After a packet sets the rule and a reset follows, the rule
       stays on, and at power-up it is unknown.
     - None needed in the change, which already clears the flop's next state
       through a NOR2 with the internal reset. The plan now lists that gate.
     - stepping B's ``far`` run, whose last part checks that reset clears the
       rule
   * - R19
     - serious
     - Start records load only on a head read, and the last three positions of a
       block get none, so their entries keep an older position's candidate. A
       block of 1 to 3 bytes would then list stale matches.
     - None needed in the RTL: a record's candidate counts only when the position
       has four real bytes (``look_real[3]``), so the tail positions start with no
       candidate whatever the entry holds.
     - ``edges``: blocks of 1 to 5 bytes and of 6 to 12 bytes after longer ones
   * - R20
     - serious
     - A macro tuned to the middle of the registers' spread at the slow corner can
       lie outside the spread at the fast corner, where the spread is narrower and
       wire delay scales less than cell delay.
     - Each SRAM's clock buffer is picked by the larger miss of the two corners,
       as a share of each corner's spread, and the route stage moves any SRAM
       still outside the window on the routed tree.
     - the clock check on the routed base at both corners (r08)
   * - R21
     - serious
     - The trial on the placed base can pass with 30 ps while the routed change
       misses, since routing has moved paths by more than that, and hold is not
       tried.
     - The trial also reports fast-corner hold through the change. The routed
       change is timed again in stepping B's own sign-off, which decides.
     - ``make eco-trial`` (r08), and stepping B's whole sign-off run
   * - R22
     - serious
     - With the match pins 96 nm inside the outline, a parent router must reach
       them through the block's abstract, which may block M5 all over.
     - The integration notes state the setback. The hand-off check routes a
       parent's registers in the notch to ``m_valid`` and ``m_ready`` through the
       hand-off LEF.
     - ``make handoff-check`` (r08), for two of the 130 pins
   * - R23
     - minor
     - The table of free-clock groups had no row for the match output's pointer,
       stage flag, second-beat flag and valid flags.
     - Row added.
     - ``reset``, and the four-state reset simulation
   * - R24
     - minor
     - A list buffer's longest length is gated and not reset, so a reused buffer
       keeps the old value and could refuse every shorter match.
     - None needed in the RTL, where the list rule reads it only while the buffer
       holds an entry. The plan now says so.
     - ``golden``, ``random``
   * - R25
     - minor
     - The crossbar's row registers were counted as 512 flops, not 2,048.
     - Corrected.
     - none needed
   * - R26
     - minor
     - The spare cluster table left out the strong buffers, and the share was
       given against an early area estimate.
     - Table row and cluster area added, share taken from the placed design.
     - the spare check (r08)
   * - R27
     - minor
     - The far rule's gate list was incomplete (the distance test needs
       ``d[13] | (d[12] & |d[11:0])``, and the reset gate and repeaters were not
       counted).
     - Full list and count, 25 cells with the repeaters, in the plan.
     - the change's cell count (r08)
   * - R28
     - minor
     - The distance from the age matrix to the arbiters was given without saying
       where the arbiters sit.
     - The plan states the arbiters' regions at the strips' south end.
     - ``make eco-trial`` (r08)
   * - R29
     - minor
     - Stale figures: the ``m_ready`` budget still named 260 load enables, the
       window read had no term for clock spread, and the chain length was
       1,250 flops.
     - Updated: clock-gate enables, 36 ps of spread (about 365 ps left for the
       row select), about 1,480 flops a chain.
     - none needed
