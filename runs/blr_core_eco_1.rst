blr_core hold repair on extracted wires
=======================================

Detailed route run 1 met every check in the flow, but with extracted wires and one corner loaded the fast corner showed three hold misses:

.. code-block:: text

   Startpoint: u_csr/tap_wdata[30]$_DFFE_PN0P_
   Endpoint: tap_mem/u_macro (rising edge-triggered flip-flop clocked by core_clk)
              -0.013   slack (VIOLATED)
   lum_data[16] (output)                   1.712    1.674   -0.038 (VIOLATED)

The routed clock tree came out faster than the placement estimates had it (the deepest register 2.07 ns at the slow corner against 2.31 ns), and more so on the short branch of ``lum_clk`` than on the tree to the output registers, so ``lum_clk`` left the port 0.63 ns ahead of them instead of 0.83 ns.
The SRAM inputs lost their last few ps the same way.

The repair reads the routed block, extracts it, repairs hold with the flow's margin of 0.05 ns, and gives every luminance output that trails ``lum_clk`` by less than 1.50 ns at the fast corner one short delay cell (``sg13g2_dlygate4sd1_1``):

.. code-block:: text

   [INFO RSZ-0046] Found 20 endpoints with hold violations.
          0 |  ... |  -0.028 |  -0.042 | tap_mem/u_macro/A_DIN[30]
      final |  ... |   0.053 |   0.000 | zone_bank3/u_macro/A_DIN[9]
   [INFO FLW-0960] lum_data[16] trailed lum_clk by 1.366 ns at the fast corner, one delay cell added.

The first attempt routed only the 140 nets on new or moved cells, and the router stopped on wires of other nets that it could not read back:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(751.68, 71.91) end=(752.64, 36), layer Metal2 on net net50

The repair therefore removes every signal wire, routes globally again (no overflow, Metal2 at 52.7%, 57 more diodes for antennas) and hands the block to the usual detailed routing, fill and final steps (``make flow-hold-eco``).

.. list-table::
   :header-rows: 1

   * - quantity, one corner loaded, extracted
     - detailed route run 1
     - after the repair and the new route
   * - hold WNS / TNS, fast, functional
     - -0.038 / -0.051 ns
     - -0.007 / -0.007 ns
   * - worst hold endpoint
     - ``lum_data[16]``
     - ``zone_bank0/u_macro`` data input from ``u_zone_writer/zb_wr_data[16]``
   * - ``lum_data[16]`` hold, fast
     - -0.038 ns
     - +0.034 ns
   * - setup WNS, slow
     - 0.78 ns
     - 0.78 ns
   * - router violations / antenna violations
     - 0 / 0
     - 0 / 0, after three repair rounds (8 diodes)

The new route moved the parasitics enough that one SRAM data input, at +0.05 ns before, came out at -0.007 ns.
A second round with twice the margin (0.1 ns) found 62 endpoints under it, reached +0.070 ns before routing (RSZ-0064 left the rest under the margin), added one more delay cell on ``lum_data[16]`` (1.454 ns) and routed clean in 13:44 with the fill and final steps:

.. list-table::
   :header-rows: 1

   * - quantity, one corner loaded, extracted
     - after round 1
     - after round 2
   * - hold WNS / TNS, fast, functional
     - -0.007 / -0.007 ns
     - +0.041 / 0 ns
   * - hold WNS, slow, functional
     - +0.014 ns
     - +0.118 ns
   * - hold WNS, fast, shift
     - -0.007 ns
     - +0.028 ns
   * - luminance bus hold, fast
     - +0.034 ns
     - +0.124 ns
   * - setup WNS, slow
     - 0.78 ns
     - 0.78 ns

The committed repair uses the doubled margin.
