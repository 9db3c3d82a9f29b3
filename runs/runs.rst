Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2, cells + macros)
   * - R01 (``r01_first_synthesis.rst``)
     - ae2eb1c
     - synthesis, four lanes
     - -168 (ideal clocks, fan-out wires)
     - not reported
     - not run
     - not run
     - not run
     - 25,995
   * - R02 (``r02_placement.rst``)
     - 38bf383
     - detailed placement, three lanes
     - +19 (SS, ideal clocks)
     - 0
     - not run
     - not run
     - not run
     - 27,107
   * - R03 (``r03_mutants.rst``)
     - a96f352
     - bench and mutants on the RTL, CI from a clean clone
     - as R02
     - as R02
     - not run
     - not run
     - not run
     - as R02
