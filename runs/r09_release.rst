r09: release 1.0, the base and stepping B from a clean checkout
================================================================

This run closes the base's last own check, gives three of the four surviving
mutants a test that the sign-off's mutant run uses, keeps most of the base's
VIA12 landings in stepping B, and makes the release runs of both revisions from a
clean clone of the release commit.

Causes and fixes
----------------

**Clock check.** Window bank 4's SRAM was clocked at 375.1 ps at SS in r08, inside
the registers' spread but 2.2 ps past the check's margin of a tenth of it. Each
window bank hangs on a leaf buffer of its own (a BUFx12 whose only load is the
SRAM's 25 fF pin), so the route stage now tries the tree's three buffer sizes on
such a buffer, on the extracted wires, for every SRAM outside the check's window,
and the route ECO stage makes the best one. Bank 4's buffer became a BUFx16f and
its clock arrives at 367.4 ps (window 345.1 to 372.6 ps). The routed database
before the ECO is the same as r08's, and only that buffer, two slew fixes and the
nets on them changed.

**Mutants.** The four survivors of r08 changed nothing that the lists at the ports
show. Two held a head macro's chip enable at 1, and one (``read_check[2]``
inverted) changed the chain words written to the macros while every comparison
that read them stayed the same. The plan now states that a macro is enabled only
in a cycle in which it is read or written, and that every chip enable stays low
once the block is idle, and it gives the chain word's bit layout. The SRAM models
report to the testbench, which checks at the end of every run that no macro is
enabled over 64 idle cycles and checks every chain word against the reference
model as it is written. ``make survivor-check`` runs the bench against copies of
the RTL with each of the three mutants and fails unless each is caught by its own
check. The age matrix's ``order[4]`` inverted still survives: it changes only the
order of window grants, and the sign-off's mutant run simulates a flattened
netlist without the internal names that the ranking checker reads (``make
rank-check`` catches it).

**VIA12 landings in stepping B.** The incremental global route strips the detailed
wire of every net whose pins change, so the router landed new VIA12s on pins
whose base landing could have stayed (91 in r08). The change scripts now read the
wire of each touched net before the edit and write it back after the global
route, cut only the branches to pins that left, and hand the via on a pin that
changes nets to its new net where it touches nothing the old net keeps. The frozen
check now counts 65, of which 30 are new landings on spare outputs that had none.

Recording runs
--------------

A fresh clone of 7d0bf92 with an empty build folder (``env -i`` with only the
tools' paths) built the layout with ``make gds THREADS=8``, whose final DEF had
the same MD5 sum as the layout that the closure runs had judged (2409d414...).
``make ci`` passed 12 of 12 steps in another fresh clone of that commit, in 7
minutes 51 seconds. ``make signoff SIGNOFF_FLAGS=--record`` (50 minutes, the own
checks included) printed, among its lines::

    PASS  bench        14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       2 of 2 items passed
    SIGNOFF PASS fife_mf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and every own check after it passed, the clock check with::

    PASS u_backend.gen_bank[4].u_sram_window.u_macro/clk 367.4 ps, +11.6 ps from the register mean, window 345.1 to 372.6 ps
    clock check: PASS

``make eco-signoff SIGNOFF_FLAGS=--record`` (42 minutes) printed::

    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  frozen       7 of 8 items passed
            fail layer/M1: 65 changes: _00406_ (VIA12 new at 154.683 214.569), ...
    PASS  slack        36 of 36 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN fife_mf_b (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

The figures they wrote to ``runs/signoff.csv`` were committed as d54ded7, the
release commit.

===================================  ===============================  ===============================
figure                               base                             stepping B
===================================  ===============================  ===============================
setup, func, SS                      +126.6 ps                        +93.2 ps
hold, func, FF                       +1.8 ps                          +1.8 ps
throughput, bench workload           126 MB/s (192 on mixed data)     126 MB/s (186 on mixed data)
cells                                41,216 synthesized, 57,568       41,129 synthesized, 57,568
                                     placed                           placed
power, TT, bench workload            86.5 mW                          86.5 mW
static drop                          2.05% VDD, 1.64% VSS             2.05% VDD, 1.64% VSS
mutants caught                       29 of 30 and 20 of 20            29 of 30 and 20 of 20
coverage                             100% of 597 lines, 250 branches  100%
DRC                                  clean on 198 of 990 windows      clean on 198 of 990 windows
spare cells used                     \-                               6 and 25
frozen layer/M1 changes              \-                               65
===================================  ===============================  ===============================

Release runs
------------

A fresh clone of d54ded7 with an empty build folder built the same final DEF
(2409d414...) and the same stepping-B DEF (d147044b...) as the recording clone.
``make signoff SIGNOFF_FLAGS=--release`` (46 minutes, own checks included)
printed::

    PASS  bench        14 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  faults       11 of 11 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS fife_mf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and every own check passed after it (make's exit status 0). ``make eco-signoff
SIGNOFF_FLAGS=--release`` (46 minutes) printed::

    FAIL  frozen       7 of 8 items passed
            fail layer/M1: 65 changes: _00406_ (VIA12 new at 154.683 214.569), ...
    PASS  slack        36 of 36 items passed
    ERROR faults       1 of 2 items passed
            error m1_shape: the command fails without the fault: make[1]: *** [eco/layout.mk:49: build/fife_mf_b/far_candidate/fife_mf.def] Error 1
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL fife_mf_b (not signed off): 29 passed; failed: frozen, faults; not applicable: antenna, rebuilt, levels

A release run fails on any open item, so frozen fails there on its ``tool:`` row.
The faults check errored on our side. Its fault in the base-layer XOR runs ``make
eco-layout-check`` on a copy of the build, which needs each change's own layout,
and at d54ded7 ``make eco-signoff-inputs`` built only the oldest grant and the
layout with both changes. The far rule's own layout was missing, so the clean copy
failed before the fault was planted. ``make eco-signoff-inputs`` now builds all
three layouts and the base GDS. A partial run of the faults check alone cannot
show the fix under the release bars (the command refuses ``--only`` with
``--release``), so the far rule's layout and the two changes' GDS files were
built in the same clone (``make build/fife_mf_b/far_candidate/fife_mf.gds
build/fife_mf_b/oldest_grant/fife_mf.gds``) and the release run was made again
(47 minutes)::

    FAIL  frozen       7 of 8 items passed
    PASS  faults       2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF FAIL fife_mf_b (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - class
     - r08
     - r09
   * - window bank 4's clock at SS (clock check's window)
     - 375.1 ps (345.3 to 372.9), the check failed
     - 367.4 ps (345.1 to 372.6), the check passes
   * - surviving mutants in the sign-off's run
     - 4 (27 of 30, 19 of 20)
     - 1 (29 of 30, 20 of 20)
   * - stepping B's frozen M1 changes
     - 91
     - 65, of which 30 new landings on spare outputs
   * - stepping B's setup at SS
     - +97.2 ps
     - +93.2 ps
   * - stepping B's hand-off views
     - built and read back on r06 only
     - built and read back on r09 (``make eco-handoff-check``)

What failed or was not checked
------------------------------

- Stepping B is not signed off: the frozen item stays a ``tool:`` row in
  ``signoff/pending``, and a release run fails on any open item. Its first
  release run also failed faults, on the missing layout above; the second, in
  the same clone, failed frozen alone.
- ``order[4]`` in the age matrix still survives the sign-off's mutant run. ``make
  rank-check`` catches it, but its checker reads RTL names that the mutant run's
  flattened netlist lacks.
- The idle-enable check looks at the last 64 cycles of each run only, so an
  extra enable during traffic is not caught, and the chain-word check accepts a
  write to the right word of any chain bank. The full gate-level run of the new
  checks is the sign-off's own gatesim, which passed in both recording runs.
- Window bank 6 lies 1.5 ps inside the clock check's window at SS, and FF hold
  has 1.8 ps to spare in both revisions.
- The wire cuts of stepping B's scripts have not met a net whose cut would split
  it, so their fallback (routing such a net anew) has run on no input.
- The DRC deck ran on the 198 windows that the command sampled. The SRAMs are
  black boxes with typical-only views, so their paths, power and drop are
  estimates.
