Runs
====

Each row is one run of the flow from a clean checkout of the commit named, with
its figures as the run's reports give them. A record beside this file tells what
the run decided. Setup slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV,
the 10% SRAM derate and 30 ps of uncertainty. Hold is not judged before the clock
tree.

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
