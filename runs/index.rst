Runs
====

Each row is one run of the flow from the commit named (r01 and r02 from a clean
checkout), with its figures as the run's reports give them. A record beside this file tells what
the run decided. Setup slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
the 10% SRAM derate and 30 ps of uncertainty, hold at the fast corner. Hold is not
judged before the clock tree. From r03 on, the figures are the sign-off command's,
with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - `r01 <r01_trial_synthesis.rst>`_
     - 71dc417
     - synthesis, LANES = 4
     - +2 (synthesis estimate)
     - 0
     - not judged
     - no route
     - no route
     - 42,595 cells, 35,009 um2 with macros
   * - `r01 <r01_trial_synthesis.rst>`_
     - 71dc417
     - synthesis, LANES = 3 and 5
     - +5 and +3 (estimates)
     - 0
     - not judged
     - no route
     - no route
     - 33,035 and 51,932 cells
   * - `r02 <r02_trial_placement.rst>`_
     - 71dc417
     - placement with repair
     - +88.6
     - 0
     - not judged
     - no route
     - no route
     - 49,799 placed cells, 37,217 um2 with macros
   * - `r03 <r03_first_full_pass.rst>`_
     - a9a04e1
     - routed, GDS, whole sign-off
     - +91.3
     - 0
     - +3.6
     - 0
     - 0
     - 57,523 placed cells, 8,949 um2 of cells, 98,988 um2 die
   * - `r04 <r04_rtl_freeze.rst>`_
     - a9a04e1
     - RTL freeze, outline
     - as r03
     - 
     - 
     - 
     - 
     - 98,988 um2 die box
   * - `r05 <r05_stepping_b_dry_run.rst>`_
     - bdc6e9d
     - stepping B dry run, routed
     - not timed
     - 
     - 
     - 
     - 520 (the base's)
     - 22 spare cells used
   * - `r06 <r06_second_review_base.rst>`_
     - d922d15
     - second review's fixes, routed, GDS, whole sign-off (SIGNOFF PASS)
     - +116.0
     - 0
     - +3.7
     - 0
     - 0 judged
     - 57,544 placed cells, 8,964 um2 of cells, 98,988 um2 die
   * - `r06 <r06_second_review_base.rst>`_
     - da7e4a8
     - stepping B on the r06 base, whole sign-off
     - -544
     - see record
     - see record
     - 
     - see record
     - 25 spare cells used
   * - `r06 <r06_second_review_base.rst>`_
     - 4740361
     - stepping B, far rule's taps shortened, whole sign-off (SIGNOFF OPEN)
     - -558
     - see record
     - +3.7
     - 
     - 0 judged
     - 29 spare cells used
   * - `r07 <r07_drain_and_ranking.rst>`_
     - 9369f80
     - bench: drain run, drain and ranking checks, sign-off's bench, coverage and mutants
     - not timed
     - 
     - 
     - 
     - 
     - RTL unchanged
   * - `r08 <r08_base_for_stepping_b.rst>`_
     - f8fcdd7
     - base rebuilt for stepping B, whole sign-off (SIGNOFF PASS), again from a clean clone
     - +126.6
     - 0
     - +1.8
     - 0
     - 0 judged, 0 router markers
     - 9,032 um2 cells, 98,988 um2 die
   * - `r08 <r08_base_for_stepping_b.rst>`_
     - 0f01845
     - stepping B on the r08 base, whole sign-off (SIGNOFF OPEN on frozen)
     - +97.2
     - 0
     - +1.8
     - 0
     - 0 judged
     - 31 spare cells used
   * - `r09 <r09_release.rst>`_
     - 7d0bf92
     - release 1.0 base, clean clone, recording run (SIGNOFF PASS)
     - +126.6
     - 0
     - +1.8
     - 0
     - 0 judged, 0 router markers
     - 9,032 um2 cells, 98,988 um2 die
   * - `r09 <r09_release.rst>`_
     - 7d0bf92
     - release 1.0 stepping B, clean clone, recording run (SIGNOFF OPEN on frozen)
     - +93.2
     - 0
     - +1.8
     - 0
     - 0 judged
     - 31 spare cells used
   * - `r09 <r09_release.rst>`_
     - d54ded7
     - release 1.0 base, clean clone, release run (SIGNOFF PASS)
     - +126.6
     - 0
     - +1.8
     - 0
     - 0 judged
     - as the recording run
   * - `r09 <r09_release.rst>`_
     - d54ded7
     - release 1.0 stepping B, clean clone, release run (SIGNOFF FAIL on frozen and faults; again with all layouts built, on frozen alone)
     - +93.2
     - 0
     - +1.8
     - 0
     - 0 judged
     - as the recording run
   * - `r10 <r10_release.rst>`_
     - 0ebb824
     - release 1.1 base, clean clone, recording run (SIGNOFF PASS)
     - +126.6
     - 0
     - +2.3
     - 0
     - 0 judged, 0 router markers
     - 9,032 um2 cells, 98,988 um2 die
   * - `r10 <r10_release.rst>`_
     - 0ebb824
     - release 1.1 stepping B, clean clone, recording run (SIGNOFF FAIL, one pin's slew)
     - +93.4
     - 0
     - +2.3
     - 0
     - 0 judged, 0 router markers
     - as the base
   * - `r10 <r10_release.rst>`_
     - 4e7b1f3
     - release 1.1 stepping B, clean clone, recording run (SIGNOFF PASS)
     - +97.5
     - 0
     - +2.3
     - 0
     - 0 judged, 0 router markers
     - 9,032 um2 cells
   * - `r10 <r10_release.rst>`_
     - 514c1a0
     - release 1.1 base, clean clone, release run (SIGNOFF PASS)
     - +126.6
     - 0
     - +2.3
     - 0
     - 0 judged
     - as the recording run
   * - `r10 <r10_release.rst>`_
     - 514c1a0
     - release 1.1 stepping B, clean clone, release run (SIGNOFF PASS)
     - +97.5
     - 0
     - +2.3
     - 0
     - 0 judged
     - as the recording run
   * - `r11 <r11_area.rst>`_
     - 9851f7e
     - release 1.2 base, clean clone, first recording run (SIGNOFF PASS; own clock check failed, bank 4 0.2 ps out at FF)
     - +165.1
     - 0
     - +3.8
     - 0
     - 0 judged, 0 router markers
     - 8,484 um2 cells, 50,662 placed, 1,300 repair cells
   * - `r11 <r11_area.rst>`_
     - 9851f7e
     - release 1.2 stepping B, same clone, first recording run (SIGNOFF PASS)
     - +126.6
     - 0
     - +3.8
     - 0
     - 0 judged, 0 router markers
     - 8,484 um2 cells
   * - `r11 <r11_area.rst>`_
     - e5c9767
     - release 1.2 base, clean clone, second recording run (SIGNOFF PASS, every own check passed)
     - +165.1
     - 0
     - +3.8
     - 0
     - 0 judged, 0 router markers
     - 8,484 um2 cells, 50,662 placed, 1,300 repair cells
   * - `r11 <r11_area.rst>`_
     - e5c9767
     - release 1.2 stepping B, same clone, second recording run (SIGNOFF PASS)
     - +126.6
     - 0
     - +3.8
     - 0
     - 0 judged, 0 router markers
     - 8,484 um2 cells
   * - `r11 <r11_area.rst>`_
     - 641b6bf
     - trial V at eight threads: clock buffer flavours after routing (partial sign-off: slack, electrical, clocks, power passed)
     - +165.1
     - 0
     - +3.8
     - 0
     - not run
     - 1,285 repair cells, register skew 33.4 ps at SS
   * - `r11 <r11_area.rst>`_
     - 641b6bf
     - release 1.2 base, clean clone, third recording run (SIGNOFF PASS, lock not compared)
     - +165.1
     - 0
     - +3.8
     - 0
     - 0 judged, 0 router markers
     - 8,483 um2 cells, 50,647 placed, 1,285 repair cells
   * - `r11 <r11_area.rst>`_
     - 641b6bf
     - release 1.2 stepping B, same clone, third recording run (SIGNOFF PASS, lock not compared)
     - +127.2
     - 0
     - +3.8
     - 0
     - 0 judged, 0 router markers
     - 8,483 um2 cells
   * - `r11 <r11_area.rst>`_
     - e4da4d9
     - release 1.2 base, fresh clone, release run (SIGNOFF PASS; lock, 11 of 11 faults, 20 of 20 recorded figures)
     - +165.1
     - 0
     - +3.8
     - 0
     - 0 judged, 0 router markers
     - 8,483 um2 cells, 50,647 placed, 1,285 repair cells
   * - `r11 <r11_area.rst>`_
     - e4da4d9
     - release 1.2 stepping B, same clone, release run (SIGNOFF PASS; lock, frozen 8 of 8, 2 of 2 faults)
     - +127.2
     - 0
     - +3.8
     - 0
     - 0 judged, 0 router markers
     - 8,483 um2 cells
   * - `r12 <r12_constraints.rst>`_
     - 512e404
     - first layout with the SRAM setup derate, sign-off timing only (hold in shift at FF missed by 0.55 ps)
     - +147.3
     - 0
     - -0.55
     - not read
     - not run
     - 1,293 repair cells, register skew 31.6 ps at SS
   * - `r12 <r12_constraints.rst>`_
     - dc7f642
     - second layout, scan_clk declared in the flow, sign-off timing only
     - +170.2
     - 0
     - +4.3
     - 4 tracks after global route
     - not run
     - 1,641 repair cells, register skew 31.2 ps at SS
   * - `r12 <r12_constraints.rst>`_
     - 6bbb914
     - base, fresh clone, recording run (SIGNOFF PASS, 29 checks, the lock among them)
     - +170.2
     - 0
     - +4.3
     - 4 tracks after global route
     - 0 judged, 0 router markers
     - 8,533 um2 cells, 51,531 placed, 1,641 repair cells
   * - `r12 <r12_constraints.rst>`_
     - 6bbb914
     - stepping B, same clone, recording run (SIGNOFF PASS, 29 checks, the lock and the frozen check at 8 of 8 among them)
     - +129.6
     - 0
     - +4.3
     - the base's
     - 0 judged, 0 router markers
     - 8,533 um2 cells
   * - `r12 <r12_constraints.rst>`_
     - 3c893d4
     - release 1.3 base, fresh clone, release run (SIGNOFF PASS; lock, 12 of 12 faults, 20 of 20 recorded figures)
     - +170.2
     - 0
     - +4.3
     - 4 tracks after global route
     - 0 judged, 0 router markers
     - 8,533 um2 cells, 51,531 placed, 1,641 repair cells
   * - `r12 <r12_constraints.rst>`_
     - 3c893d4
     - release 1.3 stepping B, same clone, release run (SIGNOFF PASS; lock, frozen 8 of 8, 2 of 2 faults)
     - +129.6
     - 0
     - +4.3
     - the base's
     - 0 judged, 0 router markers
     - 8,533 um2 cells
