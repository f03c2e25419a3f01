blr_core flow 2: pins facing the pads, capture in shift, repairs in the flow
===========================================================================

This is the first block run with three changes together: the pins face their pads from the pad ring table, the shift constraints leave ``scan_en`` free so that the capture cycle is timed, and the repairs that the three ECO passes used to make (records blr_core_eco_1 to blr_core_eco_3) run in the flow's own stages.
It ran from synthesis to GDS at 8 threads, and the whole sign-off command then ran on it (output folder ``core_flow1``).

Capture in shift
----------------

With ``scan_en`` free, the shift repair after the tree found 1,846 hold misses where the old constraints had none, worst at an SPI input register and at crossings between the tree branches:

.. code-block:: text

   [INFO RSZ-0046] Found 1846 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -1.713 | -292.221 | u_spi_slave/receive_shift[0]$_DFF_PN0_/D
          10 |       1 |      19 |            0 |    +0.0% |  -0.747 | -10.001 | u_zone_rx/data_in[3]$_DFF_PN0_/D
          30 |       1 |      43 |            0 |    +0.1% |  -0.199 |  -1.543 | u_spi_bridge/u_acknowledge_sync/stage1$_DFF_PN0_/D
       final |       1 |      82 |            0 |    +0.1% |   0.050 |   0.000 | psum_bank2/u_macro/A_DIN[17]

The signed-off chip of sign-off 4, timed flat with the new shift constraints, misses hold by 0.732 ns at slow (247 endpoints) and 0.507 ns at fast (1,202 endpoints), worst from ``scan_en`` into the scan enables of the SPI bridge.
That is the failing case of R15 in the design review, which the old mode could not show.

Flow
----

Detailed routing ended with 0 violations after 27 minutes, and the flow's final report showed setup +0.79 ns and no hold miss, with 13 slew, 7 fanout and 1 capacitance misses.
The sign-off command passed 27 checks, DRC, LVS, antennas, IR drop and both modes' setup among them, and failed three:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 141 s
           fail slew/func/slow_1p08V_125C: 34 pins over; worst u_hinterp/place8765/A 1.461 ns (at most 1), u_hinterp/column1[7]$_DFF_PN0_/SCD 1.452 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst psum_bank1/u_macro/A_DOUT[11] 74.49 fF (at most 64)
   FAIL  slack        38 of 39 items passed, 141 s
           fail output_hold/func/fast_1p32V_m40C: -0.14066 ns (at least 0), u_lum_out/lum_data[15]$_DFF_PN0_/Q to lum_data[15]; 4 of 22 endpoints miss, by 0.2857 ns in all
   SIGNOFF FAIL blr_core (not signed off): 27 passed; failed: slack, electrical, record

The record check failed only because the figures differ from the recorded block's.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - sign-off 4 (``trim3``)
     - flow 2
   * - setup, slow
     - +0.847 ns
     - +0.761 ns
   * - hold, fast, func
     - +0.036 ns
     - -0.141 ns (luminance outputs)
   * - hold, fast, shift with capture
     - not timed
     - +0.018 ns
   * - slew misses
     - 0
     - 34 pins, worst 1.461 ns
   * - cell area
     - 548,990 um2
     - 550,380 um2

Diagnosis
---------

The worst setup path is now the luminance bus at ``lum_data[16]``, whose pin moved from 400 um to 1,048 um up the east edge.
The placer had pulled its register and seven others of the east edge to the interpolators at about 250 um, so the 800 um wire lies between the register and the pin, inside the half cycle that the bus leaves its registers:

.. code-block:: text

     2   90.8519    0.5796    0.7165    2.1769 ^ u_lum_out/lum_data[16]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     1  110.2813    0.6996    0.7648    2.9417 ^ place9900/X (sg13g2_buf_1)
     1    2.5857    0.0547    0.8669    3.8086 ^ lum_delay25/X (sg13g2_dlygate4sd3_1)
     1    4.3106    0.0639    0.6068    4.4154 ^ lum_delay26/X (sg13g2_dlygate4sd3_1)
     1  113.8931    0.7193    0.6190    5.0345 ^ output1148/X (sg13g2_buf_1)
                                        0.7614   slack (MET)

The slew misses are long nets from weak flops (``difference3[8]`` of the interpolator to its chain neighbour, field writer buffers), and the luminance hold misses are outputs whose routed wires came out faster at the fast corner than the tree's estimate.
Those are the few misses left for the ECO stage.

Fix
---

* Each luminance output register now starts next to its pin after global placement (``gpl_post.tcl``), so the long wires lie before the register, where the path has the whole cycle.
* The ECO stage on the routed block (record blr_core_eco_4) repairs slew, capacitance and hold in both modes on extracted wires and routes only the touched nets again.
