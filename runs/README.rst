Runs
====

One row for each run that decided something.
Slacks are in ns at the slow corner for setup and the fast corner for hold, from the flow's own reports unless the record says otherwise.
Area is standard-cell area without the SRAMs (585,579 um2).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth 1
     - ``blr_core``
     - synthesis, 8 lanes
     - 
     - 
     - 
     - 
     - 
     - 408,547
     - ``blr_core_synth_1.rst``
   * - place 1
     - ``blr_core``
     - detailed placement, core 1,500 um
     - 0.00 (worst +1.72)
     - 0.00
     - -1.13, ideal clocks, not repaired
     - 
     - 
     - 471,098
     - ``blr_core_place_1.rst``
   * - mutants 1
     - ``blr_core``
     - RTL as Yosys reads it
     - 
     - 
     - 
     - 
     - 
     - 
     - ``blr_core_mutants_1.rst``
