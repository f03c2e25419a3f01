blr_core clock tree run 4: clone clusters limited in span
=========================================================

On the final floorplan (stacks above the field buffer) the tree of clock tree run 3 went over its budget again.
At the slow corner, with one corner loaded:

.. code-block:: text

   clock core registers      2910 pins  min 1.273  mean 2.005  max 2.949 ns

The tail was 32 registers behind one clone of the field writer's gate, whose cluster of 32 registers lay in two groups 410 um apart.
The clone sat between them, so its branch ran from y = 677 um up to the clone at y = 1,092 um and back down:

.. code-block:: text

   clkbuf_leaf_142_tcon_clk                      (1308,677)  1.731
   ...u_clock_gate/u_cell_clone3   sg13g2_slgcp_1 (1303,1092) 2.241
   clkbuf_0_..._clone3             sg13g2_buf_16 (1300,680)  2.601
   clkbuf_3_4_0_..._clone3         sg13g2_buf_16 (1249,1092) 2.911

Clusters are now split until each holds at most 48 registers within 200 um (width plus height), for every gate.
That gives 204 clones instead of 42 (the lane gate alone 127), and the deepest register came 0.64 ns earlier.

.. list-table::
   :header-rows: 1

   * - quantity
     - clusters of 48
     - clusters of 48 within 200 um
   * - clock gates
     - 62
     - 224
   * - core registers, slow, min / mean / max
     - 1.27 / 2.01 / 2.95 ns
     - 1.22 / 1.95 / 2.31 ns
   * - core registers, fast, min / mean / max
     - 0.63 / 0.93 / 1.43 ns
     - 0.59 / 0.90 / 1.13 ns
   * - SRAMs, slow
     - 1.27 to 1.41 ns
     - 1.22 to 1.39 ns
   * - ``lum_clk`` port ahead of output registers, slow / fast
     - 0.81 / 0.47 ns
     - 0.83 / 0.47 ns
   * - hold buffers, functional / shift
     - 385 / 78
     - 227 / 76
   * - delay cells on the luminance bus
     - 82
     - 83
   * - bus setup at slow / hold at fast
     - 0.59 / 0.16 ns
     - 0.54 / 0.15 ns
   * - setup / hold WNS, functional
     - 0.59 / 0.05 ns
     - 0.54 / 0.05 ns

The step took 5:21 (the luminance loop alone about 3 minutes, one timing update per delay cell).
The enables of the gates now fan out to up to 127 clones, and the flow's repair buffers them as data nets. Their clock gating checks were met.

Clock slew at the typical corner, with one corner loaded, then showed one pin over the 150 ps that sign-off allows:

.. code-block:: text

   SLEW psum_bank2/u_macro/A_CLK 0.163670
   NET clknet_4_15_0_tcon_clk psum_bank2/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist A_CLK
   NET clknet_4_15_0_tcon_clk psum_bank1/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist A_CLK
   NET clknet_4_15_0_tcon_clk psum_bank0/u_macro RM_IHPSG13_1P_256x32_c2_bm_bist A_CLK

Moving SRAMs to earlier branches had put three SRAMs of the partial-sum stack, 500 um apart, on one branch.
An SRAM now moves only to a branch whose driver lies within 150 um of its clock pin.
The first run with that limit moved ``field_buf`` onto the root buffer at the pin, 1.7 ns ahead of the registers, because no other branch was in reach, so a move must also land within 0.3 ns of the 0.7 ns lead.

.. list-table::
   :header-rows: 1

   * - quantity
     - SRAM moves unlimited
     - moves within 150 um and 0.3 ns
   * - worst clock slew, typical / slow / fast
     - 164 ps / not read / not read
     - 108 / 144 / 89 ps
   * - SRAMs moved
     - 10 of 10
     - 7 of 10
   * - SRAMs, slow
     - 1.22 to 1.39 ns
     - 1.14 to 1.52 ns
   * - core registers, slow, min / mean / max
     - 1.22 / 1.95 / 2.31 ns
     - 1.14 / 1.94 / 2.31 ns
   * - setup / hold WNS, functional, slow / fast
     - 0.54 / 0.05 ns
     - 0.54 / 0.05 ns
   * - hold WNS at the slow corner
     - 0.13 ns
     - 0.04 ns

This last tree is the one in the routed block. Its step took 5:25.
