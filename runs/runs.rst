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
   * - R04 (``r04_coverage.rst``)
     - aa26190
     - coverage and mutants on the RTL
     - as R02
     - as R02
     - not run
     - not run
     - not run
     - as R02
   * - R05 (``r05_first_full_pass.rst``)
     - b6d9dc5
     - routed, GDS, whole sign-off in both modes
     - +33.0 (SS, extracted)
     - 0
     - +9.2 (FF, extracted)
     - 0 on real tracks
     - 0 router violations, DRC in the sign-off run
     - 28,092
