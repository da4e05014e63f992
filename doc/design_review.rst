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
