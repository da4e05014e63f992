r12: the size limit, the SRAM setup derate and the shift hand-off
==================================================================

Three limits, constraints or checks had been weaker than the specification or
the plan. None showed a failing path in release 1.2, but each is restored here
and met, and the base was laid out again because the flow's constraints
changed. Stepping B's two changes were cut again on the new base by their
scripts.

What was weak
-------------

**Size limit.** The limits held ``cells = 100000``, twice the specification's
estimate. The sign-off command reads ``cells`` as the planned size and allows
1.5 times it in the synthesized netlist, so the size check could not fail below
150,000 cells. The limits are now the locked ones, ``cells = 50000``, a bar of
75,000 synthesized cells against the base's 41,187.

**SRAM setup derate.** The plan derates the macros' access and setup by 10%,
since their views are typical only. The three mode constraints derated the
``fakeram`` cells with ``-cell_delay``, which covers the access arc and leaves
every setup check at the library value. In the timer, a flop driving
``fakeram7_2048x39/addr_in`` reports ``-50.00 library setup time`` with the old
lines and ``-55.00`` with ``set_timing_derate -late 1.10 -cell_check``. The
functional, shift and flow constraints now carry that line. Hold checks keep
the library value, because an early derate on a check shortens it (the same
macro's 50 ps hold read 45 ps).

**Shift hand-off.** The shift constraints hold ``scan_en`` at 1, and with the
clock gates' test enable held the timer times no path launched or captured by
a register behind a gate. The handed-off ``fife_mf_shift.sdc`` was written from
them, so a parent timing shift mode flat got no check on most scan links, and
the read-back passed because it asked only for a finite worst slack.

Layouts
-------

The first layout (512e404) took the derate alone. Synthesis gave 41,187 cells
(41,216 before) and the layout rebuilt from it. Sign-off timing of that layout
(``signoff run --only slack,electrical``) failed one item::

    fail hold/shift/FF: -0.00055 ns (at least 0), s_axis_tdata[20] to
      u_insert.intake_data[20]$_DFF_P_/D; 1 of 26470 endpoints miss

The path starts at the port's budget, which counts from scan_clk's arrival at
a register, and the derate on that common path is never credited back. The
flow declared no clock on scan_clk, so repair had taken its wire from the pin
to the clock mux for data: a hold cell (HB1xp67) as the port buffer and two
inverters, 104 ps to the mux output at the fast corner, against a BUFx24 root
on clk's side. The flow now declares scan_clk, asynchronous to clk (dc7f642).
Its path gets a BUFx24 root like clk's and no repair. The clock tree builder
then keeps the mux at the south edge, where both clocks enter, instead of
moving it to the middle of the tree, and builds a deeper tree from there.

Two ways that would have kept the mux in the middle of the tree were tried and
dropped, because each failed the clock check:

- scan_clk left undeclared, with its port buffer made a BUFx24 and held from
  repair in the clock tree stage: 785 tree buffers, chain banks 2 and 3 33.8
  and 32.8 ps after the register mean at SS, chain macro spread 35.4 ps
  against 15 ps,
- scan_clk declared but deleted for the tree builder and declared again after
  it: 762 tree buffers, the clock mux cloned, chain banks 0 and 1 19.6 and
  15.6 ps after the register mean at SS, outside their window of 344.6 to
  368.8 ps.

=================================  ===============  ===============  ===============
figure                             r11 (release     r12 first        r12 (dc7f642)
                                   1.2)             layout
=================================  ===============  ===============  ===============
synthesized cells                  41,216           41,187           41,187
setup, func SS                     +165.1 ps        +147.3 ps        +170.2 ps
hold, worst of every mode          +3.8 ps          -0.55 ps         +4.3 ps
hold, shift FF                     not read         -0.55 ps         +4.5 ps
clock buffers of the tree          not read         973              1,199
register clock arrival, SS         not read         296 to 328 ps    383 to 414 ps
register skew, SS and FF           33.4, 32.4 ps    31.6, 26.1 ps    31.2, 23.3 ps
hold-repair cells                  1,285            1,293            1,641
=================================  ===============  ===============  ===============

The r12 columns come from sign-off timing runs and the own clock and hold
checks of each layout in the working checkout. The deeper tree costs 87 ps of
insertion delay and 348 hold-repair cells, still within the hold check's limit
of 2,000. Stepping B, cut again on the second layout, read +129.6 ps of setup
and +4.3 ps of hold in the same sign-off timing run.

Hand-off read-back
------------------

The shift copy of the hand-off now reads ``constraints/fife_mf_shift_flat.sdc``
after the block's shift constraints, which frees ``scan_en`` and gives it the
2.0 ns budget of the other ports. The read-back (``make handoff-check-timing``)
now fails, in both modes at both corners, on a register clock pin without a
clock, on an endpoint without a setup or a hold check other than those that end
no timed path, and on a negative worst slack. It was seen to fail on two bad
inputs:

- the views of the first layout with ``scan_en`` free: hold in shift at the
  fast corner missed by 3.8 ps on the same path as sign-off's, against the
  reference register that the written SDC names,
- the views of the second layout with the shift SDC written from the block's
  own shift constraints: 23,983 of 26,614 endpoints had no check at the slow
  corner (``m_data`` and every scan link behind a gate among them).

On the second layout every hand-off check passed. The functional mode has
26,614 endpoints and shift 38,701 (the shift enables now among them). Seven and
six of them end no timed path: four unused SRAM outputs (``rd_out[34]`` of the
chain banks), the clock mux input and the test-mode reset input that a constant
disables, and in func the first synchroniser flop, whose hold from ``rst_n`` is
a false path. Worst hold is +10.5 ps at the slow corner and +7.1 ps at the fast
one, in both modes.

Recording run
-------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a fresh clone of
6bbb914 with an empty build folder and a bare environment. It rebuilt the same
final DEF as the working checkout (sha256 5153e509...). The base::

    PASS  lock         3 of 3 items passed
    PASS  size         2 of 2 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS fife_mf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and stepping B, with 6 spare cells for the oldest grant and 24 for the far rule::

    PASS  lock         2 of 2 items passed
    PASS  frozen       8 of 8 items passed
    PASS  slack        36 of 36 items passed
    SIGNOFF PASS fife_mf_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The size check read ``41164 cells (at most 75000), buffers and ties aside;
50000 planned``.

=========================  ===================  ===================  ===================  ===================
figure                     base (r11)           base (r12)           stepping B (r11)     stepping B (r12)
=========================  ===================  ===================  ===================  ===================
setup, SS                  +165.1 ps            +170.2 ps            +127.2 ps            +129.6 ps
hold, worst corner         +3.8 ps              +4.3 ps              +3.8 ps              +4.3 ps
synthesized cells          41,216               41,173               41,129               41,137
placed cells               50,647               51,531               the base's           the base's
cell area                  8,483 um2            8,533 um2            the base's           the base's
wire                       878,194 um           835,855 um           879,822 um           837,478 um
power, TT                  86.503 mW            86.494 mW            86.501 mW            86.492 mW
static drop, VDD and VSS   2.059%, 1.637%       2.042%, 1.634%       2.06%, 1.64%         2.043%, 1.635%
=========================  ===================  ===================  ===================  ===================

Power came out lower than in r11 although the tree is deeper. The route stage's
flavour swaps took 12 clock buffers from LVT to RVT and 3 to SLVT, where r11
took 13 to SLVT, and the clock network draws 4.0 mW.

Stepping B's far rule routed one base net again alone after the router's first
passes left two markers beside its landings (``_11778_``, a flop output into
two NOR2 gates and a scan input). Its connections and VIA12s are the base's.

Every own check then passed, and ``make signoff`` exited 0 after 89 minutes::

    floorplan check: PASS
    spare check: PASS
    landing check: PASS
      PASS register skew 31.2 ps, limit 45.0 ps
      PASS chain macro spread 3.3 ps, limit 15.0 ps
      PASS register skew 23.3 ps, limit 45.0 ps
    clock check: PASS
    hold classes: PASS, 1641 repair cells in 1561 paths, limit 2000
    eco trial: worst 132.0 ps of setup slack at the slow corner, through age_order6040
    eco trial: worst 156.4 ps of setup slack at the slow corner, through eco_far_spare_077_0_2
    handoff timing: PASS at the fast corner in shift
    scan shift: PASS, 8 chains, 1585 shift cycles
    base_xor: PASS
    PASS  frozen       8 of 8 items passed

The hand-off read-back passed in both modes at both corners for both revisions.
It ran in the version of 6bbb914. The later version (0781d55), which also asks
that an unused output's net has no load, passed on the same views in the
working checkout.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran from a fresh clone of
3c893d4 with an empty build folder and a bare environment. It rebuilt the same
final DEFs (MD5 90c59a1a... and 20c4b28c...). The base::

    PASS  lock         3 of 3 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fife_mf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and stepping B::

    PASS  lock         2 of 2 items passed
    PASS  frozen       8 of 8 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fife_mf_b: 31 passed; not applicable: antenna, rebuilt, levels

The base's faults include ``held_scan_en``, for which the read-back printed
``handoff timing: FAIL`` and exited 2. Every own check of both revisions then
passed as in the recording run, and ``make signoff`` exited 0 after 103
minutes.
