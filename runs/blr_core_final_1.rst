blr_core final run 1
====================

The block was routed, filled and streamed out on the 1,412 um core, with the tree of clock tree run 4 and two rounds of hold repair on extracted wires.
Figures are read with one corner loaded, the mode's sign-off constraints and the flow's extraction (one nominal RC corner), by ``make stage-report REPORT_ODB=6_final.odb`` with ``REPORT_SPEF=6_final.spef``.

.. code-block:: text

   worst slack max 0.783            (slow, func)
   worst slack min 0.041            (fast, func)
   clock core registers      2910 pins  min 0.932  mean 1.779  max 2.042 ns   (slow)
   clock srams                 10 pins  min 0.932  mean 1.190  max 1.364 ns   (slow)
   clock lum_clk port at 0.769 ns, 0.636 ns ahead of the output registers     (slow)
   clock slew at most 0.129 ns, at psum_bank2/u_macro/A_CLK                   (typical)

.. list-table::
   :header-rows: 1

   * - quantity
     - slow
     - fast
   * - setup WNS, functional
     - 0.78 ns (``lum_valid``)
     - 2.92 ns
   * - hold WNS / TNS, functional
     - 0.118 ns / 0
     - 0.041 ns / 0
   * - setup / hold WNS, shift
     - 0.49 / 0.119 ns
     - 2.58 / 0.028 ns
   * - core registers, min / mean / max
     - 0.93 / 1.78 / 2.04 ns
     - 0.40 / 0.76 / 0.88 ns
   * - zone registers in shift
     - 1.92 to 1.94 ns
     - 0.80 to 0.83 ns
   * - SRAM clock pins
     - 0.93 to 1.36 ns
     - 0.40 to 0.60 ns
   * - ``lum_clk`` port ahead of the output registers
     - 0.64 ns
     - 0.32 ns
   * - luminance bus setup / hold
     - 0.78 / 2.00 ns
     - 3.17 / 0.124 ns
   * - worst clock slew at a register or SRAM pin
     - 165 ps
     - 109 ps (129 ps at the typical corner)

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - cells, cell area
     - 36,195, 544,469 um2 (56.6% of the core with the SRAMs)
   * - buffers, ties, clock gates, registers
     - 5,057, 1,124, 224, 3,152
   * - wire length (Metal2, Metal3, Metal4, Metal5)
     - 1,806,012 um (493,416, 705,193, 343,814, 263,587)
   * - vias
     - 237,016
   * - router violations, antenna violations
     - 0, 0
   * - run time, last hold repair with routing, fill and GDS
     - 13:44 (detailed routing 11:38, peak 3.1 GB)
   * - run time, synthesis to the first GDS without the experiments
     - about 45 minutes on 8 threads

The final picture is ``blr_core_final.png``.
The timing views (LEF, and Liberty at slow, typical and fast, each from a session with one corner) were written from this database.

Open or not checked:

* Sign-off (min and max RC, its own checks), the kit's DRC and LVS decks and the stricter antenna deck were not run.
