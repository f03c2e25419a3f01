blr_core mutants 1: the design as Yosys reads it disagreed with the RTL simulation
=================================================================================

The first mutant run (``signoff run signoff/blr_core.toml --only mutants``) stopped before drawing any mutant, because its baseline, the bench on the RTL as Yosys reads it, failed where the same bench on the RTL in Verilator passed.

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 52 s
   BENCH FAIL workload: workload line 0 word 0 is 0x6ddb7, expected 0xafabe

We swapped one unit at a time between its RTL and its Yosys reading and found the fault in ``blr_field_writer``.
A differential simulation of the two readings of that unit alone differed in the partial-sum address: the RTL wrote the row address into all four bank slots, the other reading only into slot 0.
The unit chose the bank with a part-select whose index was a variable on the left of the assignment (``ps_wr_addr[8*zone_row[1:0] +: 8]``).
Yosys writes it as a shifted mask (``8'hff << n`` inside a 32-bit assignment), and Verilator's simulation of that output kept only the lowest slot. We did not settle which of the two departs from the language here.
The unit now matches the bank against constants, which both readings agree on.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - differential simulation of the unit, 20,000 random cycles
     - 19,993 mismatches
     - 0
   * - bench on the Yosys reading
     - 7 of 9 runs fail
     - all pass
   * - mutants caught, all modules
     - not run
     - 25 of 30 (limit 26)
   * - mutants caught, control
     - not run
     - 19 of 20 (limit 14)

Whether the synthesized netlist of the old unit was also wrong was not checked, and equivalence of the final netlist against the RTL has not been run yet.
The five survivors of the first draw are listed as pending until the bench covers them.
