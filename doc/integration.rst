fife-mf integration notes
=========================

fife-mf is placed once in each engine, beside the optimal parser, as one hardened
block on ASAP7. Its outline is an L: a 329.994 x 299.970 um box with its
northeast corner, 164.970 x 200.070 um, left to the parser. The stream arrives on
the west edge, the match output leaves at the notch's south edge, and clock, reset
and scan come in on the south edge. The block is fed from the engine's grid on its
M9 straps and closes timing at 1.0 GHz on its own, so the parent sees only the
ports, their budgets and the views listed below. These notes give what the parent
must provide and may expect. Figures come from run r12, from the recording run
of its base and stepping B (commit 6bbb914) or from the hand-off views of those
layouts and their read-back, as each line says. Release 1.3 (3c893d4) has the
same layouts.

Outline and notch
-----------------

The die polygon, in um from the block's origin, is (0, 0), (0, 299.970), (165.024,
299.970), (165.024, 99.900), (329.994, 99.900), (329.994, 0). The block puts no
cell, wire, via or pin in the notch. The LEF blocks every layer from the implants
and wells up to M9 over exactly the L, as two rectangles whose union is that
polygon, and leaves the notch open on every layer. Pad carries no blockage at
all, since the block draws nothing on it and the parent's grid comes down
through it to the M9 supply pins (see Power below). The parent may place the
parser and route anywhere in the notch. The match output's pins lie inside the
M5 blockage, as the abstract writer leaves every pin, and are reached from the
notch: in the read-back (``make handoff-check``), a parent with two registers in
the notch, 10 um north of ``m_valid`` and ``m_ready``, routed both nets on M5
with no violation.

Along the notch's two edges the block's rows and cells stay inside the core
margin of 2.16 um, but its signal wires on M2 to M7 run up to the edges. The
parent must therefore keep each layer's spacing to the blockage edge, as it would
to any macro. The supply straps stop short of the notch (the M9 pins below it end
at y = 98.900 um).

Pins
----

Every signal pin is a 24 nm wide and 84 nm deep shape, on M4 on the west edge and
on M5 on the south edges. The west and south pins touch the die edge. The match
pins on the notch's south edge end 96 nm (two M5 pitches) short of it, because the
block's router treats the notch as one wide obstruction and wants 72 nm of M5
spacing to it. A parent wire reaches them by running 96 nm into the outline on
M5, which the read-back route below does. Positions are pin centres along the
edge, in um, x for the south edges and y for the west edge. Bit 0 of each bus
comes first, and the other bits follow in order. The table was read from the
final DEF by ``checks/abstract_check.py --pin-table``, and the LEF's pins match
the DEF's (``make handoff-check``).

==============  =====  ==========================  =====  ===================
edge            layer  ports                       count  position (um)
==============  =====  ==========================  =====  ===================
west            M4     ``s_axis_tdata[127:0]``     128    3.276 to 35.724
west            M4     ``s_axis_tkeep[15:0]``      16     35.964 to 39.804
west            M4     ``s_axis_tuser``            1      40.044
west            M4     ``s_axis_tlast``            1      40.332
west            M4     ``s_axis_tvalid``           1      40.572
west            M4     ``s_axis_tready``           1      40.812
south           M5     ``scan_in[3:0]``,           8      154.092 to 181.836
                       ``scan_out[3:0]``
south           M5     ``test_mode``               1      185.772
south           M5     ``scan_clk``                1      189.756
south           M5     ``clk``                     1      193.740
south           M5     ``rst_n``                   1      197.676
south           M5     ``scan_en``                 1      201.660
south           M5     ``scan_in[7:4]``,           8      205.596 to 233.340
                       ``scan_out[7:4]``
notch south     M5     ``m_data[127:0]``           128    169.452 to 234.060
notch south     M5     ``m_valid``                 1      234.540
notch south     M5     ``m_ready``                 1      235.068
==============  =====  ==========================  =====  ===================

The scan pins alternate, ``scan_in[i]`` and then ``scan_out[i]`` about 4 um to its
east. The notch's south edge lies at y = 99.900 um, and the match output sits at
its west end, near the notch's inner corner. The notch's west edge carries no pin.

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide on a 21.6 um pitch, VSS
centred at x = 6.76 um and VDD 10.8 um east of it, 15 straps each. They run from
y = 2.151 um to 297.819 um in the west leg and to 98.900 um in the south leg.
Below them the grid has an M8 mesh on the same pitch, M7 landing straps beside
each M9 strap, M6 straps on a 10.8 um pitch, M5 straps on a 5.4 um pitch, and M1
and M2 rails on every row. The SRAMs' M4 supply pins are strapped on M5 over each
macro.

The engine's grid must land on every second M9 strap of each net, where it
crosses the M8 strap of the same net, at a 43.2 um pitch inside the L. These
points are the sources of the sign-off drop analysis, and the drop below holds
only when the grid feeds all of them.

====  ================  =======  ================  ====  ======
net   x (um)            columns  y (um)            rows  points
====  ================  =======  ================  ====  ======
VDD   17.56 to 147.16   4        17.56 to 276.76   7     28
VDD   190.36 to 319.96  4        17.56 to 60.76    2     8
VSS   6.76 to 136.36    4        6.76 to 265.96    7     28
VSS   179.56 to 309.16  4        6.76 to 93.16     3     12
====  ================  =======  ================  ====  ======

The block was signed off at a static drop of 2.04% on VDD and 1.63% on VSS (r12),
against a limit of 3% per rail. That limit is the block's own share, measured
from its M9 pins to every cell and macro pin, and the engine and chip grids must
hold their drop within what the chip's budget leaves. The figure is an estimate,
because the SRAMs' power is the specification's estimate and their timing views
are typical only.

The LEF leaves Pad open over the whole block, so a parent grid on Pad can drop
its V9 cuts onto the feed points without crossing a blockage. The parent's
router may also use Pad over the block for its own wires, which is safe because
the block has nothing on Pad or V9.

Power consumption
-----------------

The block draws 86.5 mW in run r12 (86.494 mW), as the sign-off power check gives
it for the final layout of the base. The figure is taken at the typical corner
(TT, 0.7 V, 25 C) with the extracted typical parasitics, and with the activity of
the testbench's workload run simulated on the final netlist at 1.0 GHz. That run
lasts 498,287 cycles and holds the reset and head sweep, the 32-byte-period
stream at depth 32 that gives the throughput target, the same stream with an
early stop, two blocks of mixed data, and the idle gaps between them. Power is
averaged over the whole run, and glitches are not counted.

The SRAMs' share is each macro's Liberty power at that activity plus the
specification's estimate of its power (the design plan, section Power and IR
drop), which the sign-off configuration adds to every instance. The Liberty
views already carry an access energy, so the SRAMs are counted twice and their
share is pessimistic. The logic is split as the power check groups it: the
clock network is every cell that drives a clock (buffers, gates and the mux),
the sequential share is the 11,907 registers, and the rest is combinational.
Leakage is 1.9 mW, almost all of it in the SRAMs' views.

======================  ===============  ================  ==========
part                    Liberty (mW)     estimate (mW)     total (mW)
======================  ===============  ================  ==========
8 window SRAMs          22.7             16.0              38.7
2 head SRAMs            5.6              5.0               10.6
4 chain SRAMs           11.3             12.0              23.3
all SRAMs               39.7             33.0              72.7
clock network           4.0              \-                4.0
sequential cells        5.3              \-                5.3
combinational cells     4.5              \-                4.5
all logic               13.8             \-                13.8
block                   53.5             33.0              86.5
======================  ===============  ================  ==========

The figures are summed from the power check's instance table of the base and
rounded, so the rows do not add up exactly. The 1,641 hold-repair cells draw
0.044 mW of it. Stepping B draws 86.5 mW (86.492 mW) in its own run. Without the
estimates the block would draw 53.5 mW, which is the closer figure for the
parent's budget if the SRAMs' Liberty power is trusted.

Clocks and reset
----------------

``clk`` is the core clock at 1.0 GHz. ``scan_clk`` (100 MHz, asynchronous to
``clk``) is used only in test mode, and a clock mux selected by ``test_mode``
gives one of them to every flop and macro. In functional operation
``test_mode`` and ``scan_en`` must be held at 0, and ``scan_clk`` may be still.

The block's own clock tree delay from the ``clk`` pin to its registers is 382.8 to
414.0 ps at the slow corner and 230.9 to 254.2 ps at the fast corner, as the clock
check reads it on the extracted r12 layout, and the SRAMs lie within that spread,
each a tenth of it clear of either end. The parent's tree must
balance its registers that talk to the block against that delay.

``rst_n`` is active low and asynchronous. Two flops on ``clk`` retime both its
edges, so the internal reset and the gated ``s_axis_tready`` and ``m_valid``
change just after a rising edge of ``clk``. The pulse must be at least three
``clk`` periods long, with ``clk`` running. Reset ends at the second ``clk`` edge
after ``rst_n`` rises, and ``s_axis_tready`` rises no later than 300 cycles after
that, once the head table is swept. With ``test_mode`` at 1, ``rst_n`` drives the
internal reset directly. The interface specification gives the edge-by-edge
sequence (section Reset).

Port budgets
------------

The budgets of the functional mode are input and output delays against ``clk``,
in ps, counted from the mean clock arrival at the block's registers rather than
from the ``clk`` pin. The driver and load columns are those that the block was
signed off with. Setup uncertainty is 30 ps and hold uncertainty 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 46 14 10 10 20

   * - ports
     - direction
     - max
     - min
     - driver or load
   * - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tuser``, ``s_axis_tlast``,
       ``s_axis_tvalid``
     - input
     - 450
     - 0
     - BUFx4
   * - ``s_axis_tready``
     - output
     - 450
     - 0
     - 20 fF
   * - ``m_ready``
     - input
     - 350
     - 0
     - BUFx2
   * - ``m_data``, ``m_valid``
     - output
     - 350
     - 0
     - 8 fF
   * - ``scan_in``
     - input
     - 200
     - 0
     - BUFx4
   * - ``scan_out``
     - output
     - 200
     - 0
     - 10 fF

``clk``, ``scan_clk`` and ``rst_n`` are driven by a BUFx4 as well, and the drivers
are the kit's RVT BUFx2 and BUFx4. ``rst_n`` has no clocked budget. It must reach
the first synchroniser flop within 1000 ps, and has no hold check, because its
source is not timed against ``clk``. The stream gets 450 ps because its source
buffer lies across the engine, while the parser is adjacent. In shift mode every
port gets 2.0 ns of the 10 ns ``scan_clk`` period, both ways, with a BUFx4 on
every input and 10 fF on every output.

Because the minimum delays count from the registers' clock, a parent register on
the same ``clk`` pin that drives an input straight through does not hold. In the
read-back's parent (``make handoff-check`` on the r12 layout), such a register
into ``s_axis_tvalid`` missed hold by 196 ps at the slow corner and 156 ps at the
fast one.

Match output
------------

The parser sees the match output as the interface specification gives it
(sections Match beat, Handshakes and Ordering). In short:

- ``m_valid`` and ``m_data`` come straight from registers and hold once
  ``m_valid`` is 1 until the beat is taken at an edge with ``m_ready`` at 1,
- ``m_ready`` only loads a two-entry output buffer, there is no path from
  ``m_ready`` to ``m_valid`` or ``m_data`` in the same cycle, and the parser may
  change it in any cycle and hold it low for any time,
- each position gives one beat, or two adjacent beats for five to eight matches,
  in position order, and a position without matches still gives one beat with a
  count of 0,
- block end is set exactly once per block that has at least one byte.

The parser must not rely on a fixed delay from the stream to the match output.
The interface specification, section Latency, gives the earliest edge at which a
block's first beat can be taken, and stepping B keeps that latency.

Scan
----

Every functional flop is on one of eight chains from ``scan_in[i]`` to
``scan_out[i]``, shifted on ``scan_clk`` with ``test_mode`` and ``scan_en`` at 1.
``scan_en`` also holds every clock gate open. The two reset synchroniser flops are
off the chains, and in test mode ``rst_n`` has no effect on the chains while
``scan_en`` is 1. The chains were read from the final netlist of r12 by the
scan-shift check's tracer:

==========  =========  ==================================
chains      flops      ``scan_out`` against ``scan_in``
==========  =========  ==================================
0           1,489      inverted
1 to 7      1,488      same polarity
==========  =========  ==================================

The chains are drawn again on the built clock tree, so that each runs through a
leaf of the tree before it moves on. The order of the flops on each chain is the
final netlist's, which the tracer reads.

That is 11,905 flops, and one load takes 1,489 shifts (14.9 us at 100 MHz).
Stepping B has the same chains.

Hand-off views
--------------

``make handoff`` writes the views of the base layout to ``build/fife_mf/handoff``,
and ``make eco-handoff`` the same views of stepping B to
``build/fife_mf_b/handoff``. ``make handoff-check`` and ``make eco-handoff-check``
read them back. The abstract is compared with the DEF, the abstract and each
Liberty model are linked and timed as a macro in a small parent, a parent routes
two registers in the notch to the match handshake, and the netlist is timed in
the timer with each SPEF and each mode's SDC, which must clock every register,
check every endpoint that ends a timed path and leave no negative slack. All of
these passed on the views of both revisions' r12 layouts.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - view
     - content
     - left out
   * - ``fife_mf.gds``
     - the merged layout
     - the SRAMs' layout (the kit's SRAMs are empty cells), metal fill
   * - ``fife_mf.v``
     - the final netlist, flat
     - tap and filler cells, supply connections
   * - ``fife_mf.lef``
     - outline, pins, and blockages over the L on every layer up to M9
     - inner shapes, antenna data, any blockage on Pad
   * - ``fife_mf.slow.lib``, ``fife_mf.fast.lib``
     - timing model of the functional mode, one corner each
     - shift mode and ``scan_clk``, OCV derates, power, the SRAMs' own corners
   * - ``fife_mf.slow.spef``, ``fife_mf.fast.spef``
     - extracted parasitics with coupling capacitance
     - nets without a wire
   * - ``fife_mf_func.sdc``, ``fife_mf_shift.sdc``
     - each mode's constraints as the timer resolved them, derates included, with
       ``scan_en`` free in shift mode
     - nothing, but the budgets name a register clock pin inside the block, so they
       serve flat timing only

To time shift mode flat, a parent reads the handed-off ``fife_mf_shift.sdc``
and not the block's own shift constraints. Those hold ``scan_en`` at 1 by case
analysis, and with the clock gates' test enable held the timer times no path
launched or captured by a register behind a clock gate, without a warning. The
handed-off copy leaves ``scan_en`` free with the same 2.0 ns budget as the other
ports (``constraints/fife_mf_shift_flat.sdc``), so every scan link is timed, and
the capture paths on ``scan_clk`` as well.

Each Liberty model is written in a session that loads only its own corner's
libraries, from the functional SDC without its ``set_driving_cell`` lines, so that
the clock pin's driver is not counted into every arc. The SRAMs have one typical
view, which both models use.

The slow and fast SPEF are the same. Sign-off times the slow corner with the
maximum RC rules and the fast corner with the minimum, but ASAP7 comes with one
set of extraction rules, so both files come from that one set and differ only in
the numbering of inner nodes. They are kept as two files so that a parent reads
each corner's parasitics the same way on every kit.

The timer's annotation report lists 46 driver pins without parasitics on the r12
base and on stepping B (read-back of their layouts). None drives a load: they are
42 unused adder outputs and the chain SRAMs' unused ``rd_out[34]``. The unused spare
outputs each carry their landing, so their nets are annotated. Every net
with a load is annotated.

Time the models with a propagated clock. With an ideal clock the timer drops the
block's clock tree delay from the output arcs, which then read early by that
delay, while it still counts the delay in the input checks.

Hold inside the block is +4.5 ps at the fast corner beyond the 10 ps hold
uncertainty, in the block's own sign-off (+4.3 ps at the typical corner). Flat timing of a parent with its
blocks (the block's netlist and SPEF read under the parent) has been reported to read hold
inside an ASAP7 block 4 to 6 ps worse than the block's own timing, which this
margin would not cover. The parent should time the block flat at the fast
corner at least once, with its own clock arrival at ``clk``, and send back any
end inside the block that misses, so that the block's hold ECO, which now pads
every end under 8 ps on the block's own extraction, can be given the margin
that covers it in a new layout of the block.

Stepping B
----------

Stepping B is a metal-only respin of the base with two changes, made on the
routed base with spare cells. On a chain bank conflict the walker holding the
oldest position wins, and with bit 32 of a configuration packet set, a list's
first entry is also skipped when its length is 4 and its distance exceeds 4,096.
The sender controls the far rule, and the lists at the match output follow it.
With the bit at 0, as the base expects it, the lists are the base's.

The outline, pins, LEF, supply straps, scan chains and both modes' SDC are the
same as the base's, and so is every layer through M1 and V0. The netlist, GDS,
Liberty models and SPEF differ. Made on the routed r12 base by its scripts, with
6 spare cells for the oldest grant and 24 for the far rule, stepping B printed
SIGNOFF PASS in the recording run of r12 (+129.6 ps of setup at the slow corner,
+4.3 ps of hold, no change on M1 or V0 in the frozen check, 8 of 8). Its
hand-off views were built and read back on that layout (``make eco-handoff`` and
``make eco-handoff-check``), and its own clock tree delay is the base's.
