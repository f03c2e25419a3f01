blr_chip sign-off 1: the chip around the routed block
=====================================================

The first whole ``signoff run signoff/blr_chip.toml`` took the chip GDS streamed around the routed block, with the block's own LEF, GDS and Liberty views.

.. code-block:: text

   FAIL  slack        22 of 24 items passed, 17 s
           fail output_setup/func/slow_1p08V_125C: -5.2374 ns (at least 0), u_core/lum_valid to lum_valid
   FAIL  constrained  15 of 19 items passed, 20 s
           fail clock/func: 1 register clock pins have no clock: u_core/lum_clk
   FAIL  routing      5 of 6 items passed, 34 s
           fail top_layer: 42 nets above Metal5: lum_clk on TopMetal2 at 660.000 105.000 um
   ERROR antenna      0 of 1 items passed, 6 s
           error run: no cell's LEF has an ANTENNAGATEAREA, so there is nothing to check against
   FAIL  drc          3 of 9 items passed, 584 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
   SIGNOFF FAIL blr_chip (not signed off): 22 passed

The output setup miss was a fault of the block's timing views.
Written with the generated clock ``lum_clk`` on the block's port, the model gave ``lum_clk`` an arc to itself; written without it, a falling-edge arc with a negative delay remained, and the chip derived the rising edge of ``lum_clk`` from the falling edge of ``tcon_clk``, 5 ns early.
The views are now written with ``lum_clk`` as a plain output and lose that falling-edge arc, and the same checks on them gave:

.. list-table::
   :header-rows: 1

   * - check
     - first views
     - corrected views
   * - slack, output setup at slow
     - -5.24 ns
     - pass, setup +0.94 ns, hold +0.11 ns
   * - constrained
     - 15 of 19
     - 19 of 19 (with the unused functional clocks held low in shift)
   * - crossings
     - 2 of 4
     - 5 of 5 (``rst_n`` into the block listed)

Still open: the global Activ and GatPoly densities and the metal coverage over the block, which has no fill of its own yet; the antenna check, for which neither the block's abstract nor the kit's pad LEF carries gate areas; the level check, which needs a passing block; and the port layer check, which counts the TopMetal2 bond pads as nets above Metal5 while the run's own figures give no signal wire on TopMetal1 or TopMetal2.
LVS, IR drop (0.11%), gate-level simulation, equivalence and mutants passed.
