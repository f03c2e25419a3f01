blr_core power run 2: the tree measures on the routed block
============================================================

The measures T1 to T3 of record power_1 went into the flow (commit 60bc85c) and the block was built through the whole sign-off flow on the merged base's placement.
Each build below ran ``make signoff SIGNOFF_RECORD=--record`` from the clock tree step on, with the sign-off command's whole run of ``blr_core``.

First build
-----------

The first build used clusters of up to 16 registers behind a clone with one ``sg13g2_buf_4``, and the ECO stage as in release 1.1.
It drew 14.39 mW, and sign-off failed on two checks:

.. code-block:: text

   power_mw 14.392   clock 4.015   sequential 5.577   combinational 2.385   macro 2.416
   FAIL  electrical   fanout: 122 pins over; worst ..._clone12_branch/X 16 (at most 8)
   FAIL  clocks       port_skew core_clk 0.539 ns (at most 0.5), u_lum_out/lum_data[0] at 1.427, mean 1.966
   setup +0.579 ns at slow (lum_data[13] to its pin), hold +0.015 ns at fast (zb_rd_addr[30] to psum_bank3)

* Liberty's fanout limit of 8 binds the clock nets too, and the buffer behind a clone drove up to 16 registers (122 pins). Clusters now hold at most 8 registers, whether or not the clone drives them directly.
* Four signal nets went over a fanout of 8 because the antenna repair of the ECO stage put a diode beside each gate input of a long net, and a diode is a load. These are the enables of the gate clones, each buffered to eight clones and spread over the lane array. The ECO stage now splits any net over 8 loads after its route and routes again, twice at most.
* The small leaves put the luminance registers in the south-west corner 0.54 ns ahead of the mean of the 23 port registers once routed, where placement estimates had shown 0.19 ns. Port registers more than 0.3 ns ahead of the mean now get ``sg13g2_buf_2`` cells in front of their clock pins, after the tree and again on extracted wires in the ECO stage.
* The worst hold was an SRAM input, 0.035 ns under the ECO stage's own figure. The ECO stage now repairs hold with a margin of 0.08 ns instead of 0.05 ns.
* The luminance bus setup fell from +0.691 to +0.579 ns. The bus must trail ``lum_clk`` by 1.55 ns at the fast corner, so every delay between the root and the output registers counts with the ratio of its slow to its fast value. From the sign-off paths, the tree from the root buffer to ``lum_data[13]`` took 1.74 ns at slow and 0.62 ns at fast (2.8), the delay cells 0.635 and 0.235 ns (2.65), while release 1.1's tree of ``sg13g2_buf_16`` had a lower ratio than its delay cells.

The power of the first build by part of the window, from ``make power-windows`` on its sign-off netlist:

.. list-table::
   :header-rows: 1

   * - part
     - merged base, total / clock (mW)
     - first build, total / clock (mW)
   * - blank part
     - 29.79 / 13.80
     - 20.43 / 4.55
   * - active part
     - 15.40 / 9.25
     - 9.69 / 3.64
   * - whole window (sign-off)
     - 21.69 / 11.22
     - 14.39 / 4.02
   * - frame average
     - 15.80 / 9.40
     - 9.99 / 3.66

The clock network fell by 7.2 mW in the window, as the tree database had promised (11.1 to about 3.9 mW), and by 5.7 mW in the frame average.
Sequential, combinational and macro power moved by less than 0.1 mW each.

Second build, stopped at the tree
---------------------------------

The second build took clusters of at most 8 registers with a clone each, and made the 50 buffers from the root to the output registers ``sg13g2_buf_16`` (commit 764060a), which on the tree database moved ``lum_data[13]`` from 1.82 to 1.58 ns at slow.
On its tree database ``make clock-power`` estimated 15.5 mW (clock 5.2 mW) against 14.1 mW (clock 3.9 mW) for the first build's tree database with the same activity:

.. code-block:: text

   clock_power: sg13g2_buf_16           1.196 mW    54 cells
   clock_power: sg13g2_slgcp_1          1.115 mW   510 cells
   clock_power: sg13g2_buf_4            1.040 mW   388 cells

The build was stopped there, since it could not meet the power goal.
The output branches of ``sg13g2_buf_16`` were taken out again, and the clusters went back to 16 registers within 120 um with one clone, which drives one ``sg13g2_buf_4`` for each group of up to 8 registers where it cannot drive them directly (commit 7eccaea): 367 clones and 308 buffers behind them.
On that tree database ``make clock-power`` estimated 14.7 mW, 0.6 mW above the first build's, mostly in the 308 ``sg13g2_buf_4`` behind the clones.
With ``sg13g2_buf_2`` behind the clones (commit f6b162f) it estimated 14.6 mW (clock 4.4 mW), too close to the goal once routing adds its 0.3 mW.
Every clone is clocked at the full rate and is a sink of the always-running tree, while the buffers behind it switch only while the gate is open, so fewer and larger clusters cost less.
With clusters of up to 24 registers within 200 um (commit 9637d16) the tree has 224 clones and 369 buffers behind them, and the estimate is 13.8 mW (clock 3.6 mW):

.. code-block:: text

   clusters of 16 within 120 um   367 clones   total 14.6 mW   clock 4.36 mW   sg13g2_slgcp_1 0.79 mW
   clusters of 24 within 200 um   224 clones   total 13.8 mW   clock 3.56 mW   sg13g2_slgcp_1 0.50 mW

The worst register clock pin slew on that database is 0.120 ns at the typical corner.
The luminance bus setup of the first build is left open.

Third build
-----------

The third build (commit 9637d16, in the development tree) ran from the clock tree step through the ECO stage, the views and the sign-off run of ``blr_core``.
The ECO stage found no port register more than 0.3 ns early and no net over a fanout of 8 after its route, and routed 402 nets again.

.. code-block:: text

   power_mw 13.99 (sign-off power check, typical corner, workload window)
   setup +0.587 ns at slow (u_lum_out/lum_data[12] to its pin), shift +4.044 ns
   hold  +0.051 ns at fast in func (lum_data[5] to its pin), +0.044 ns in shift
   FAIL  electrical   slew at slow: 4 pins over 1.0 ns, worst u_lum_out/wire10550/A 1.131 ns
   FAIL  clocks       port_skew core_clk 0.579 ns (at most 0.5), u_lum_out/lum_data[3] at 1.396, mean 1.975;
                      3 of 23 port registers over

By part of the window (``scripts/power_windows.py`` on its sign-off netlist): blank part 20.06 mW, active part 9.26 mW, frame average 9.57 mW, of which 3.25 mW in the clock network.
The power goal is met with 1.0 mW to spare, and the hold slack is back above release 1.1's +0.027 ns.
The fanout and port skew failures of the first build are gone.
Two failures are left.

* Four pins of two nets in ``u_lum_out`` (``_104_/Y`` and ``_181_/Y`` with their repair buffers) reach 1.12 to 1.13 ns of slew at the slow corner, above the 1.0 ns of the SDC, although the ECO stage repairs slew with a 30% margin on its own extraction.
* The port skew is back. The ECO stage saw the 23 port registers at a mean of 1.585 ns at slow with none more than 0.3 ns early, while sign-off puts the mean at 1.975 ns and ``lum_data[3]`` 0.579 ns early. The ECO stage's extraction has no derate and reads the long clock wires of the south-west corner lighter than sign-off does, so its bound of 0.3 ns is not enough there. The port registers need their bound set against sign-off's figures, or a branch of their own.
The luminance bus setup stays about 0.1 ns below release 1.1's, as in the first build.

The same run then built and signed off the chip around the block, and ran the project's checks:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - third power build
   * - ``blr_chip`` verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL on ``levels`` alone (28 checks passed, DRC and LVS among them)
   * - chip power on the workload (block and pads)
     - 37.92 mW
     - 30.51 mW
   * - chip setup at slow / hold at fast
     - +1.012 / +0.448 ns
     - +0.867 / +0.448 ns
   * - insertion at slow, block / from the chip's ``tcon_clk`` pad
     - 2.106 / 2.545 ns
     - 2.379 / 2.858 ns (budgets 2.8 / 3.5 ns)
   * - chip Metal5 / Activ / GatPoly density
     - 57.23 / 36.24 / 18.58%
     - 57.87 / 36.09 / 18.71%
   * - flat timing, scan shift, four-state reset
     - 47, 39, 27 passed
     - 47, 39, 27 passed

The board timing sheet still holds release 1.1's figures, so its check failed against this build's flat timing, as it must until the sheet is written from a release 2.0 run.
The chip's setup is 0.145 ns below release 1.1's, on the same luminance bus window.


Fourth build: port skew, slow nets and the bus trail
----------------------------------------------------

The fourth build changed only the ECO stage (commit 46ac29e and the commit after it) and ran from the third build's routed block, ``5_3_fillcell.odb``, through the ECO stage, the views and the sign-off runs of both levels.

The diagnosis of the port skew given for the third build was wrong.
Sign-off holds every port register within 0.5 ns of the mean arrival of all registers of its clock, 2,959 ``core_clk`` registers at 1.975 ns at slow, and not of the 23 port registers' own mean, 1.585 ns in the ECO stage's reading.
The extractions agree: on the third build's final layout the ECO stage's extraction and sign-off's gave the bus trail at the fast corner within 0.03 ns of each other for every output.
The ECO stage now measures each port register against the mean of all ``core_clk`` registers (1.936 ns late-derated on its extraction), and gives one more than 0.4 ns early a ``sg13g2_buf_2`` for each 0.13 ns beyond that; four buffers went to ``lum_data[3]``, ``lum_data[5]`` and ``lum_valid``.

``repair_design`` had left the two output-stage nets over the slew limit although it counted them among its violations: ``u_lum_out/_104_`` (``sg13g2_a21oi_2``) drove a repair buffer 350 um away over 146 fF.
Any net that still reads more than 0.75 ns of slew at a load after that repair now gets an ``sg13g2_buf_4`` at its driver; nine nets did, those two among them.

The bus trail had the most to give.
From the third build's sign-off, each output's setup at slow and its hold at fast added up to about the same figure once the hold is weighted by 2.8, the ratio of slow to fast delay in the window, while the hold ranged from 0.05 to 0.22 ns:

.. code-block:: text

   lum_data[12]  setup 0.587  hold 0.218      lum_data[5]   setup 1.081  hold 0.051
   lum_data[15]  setup 0.607  hold 0.169      lum_data[18]  setup 1.019  hold 0.052
   lum_data[11]  setup 0.636  hold 0.180      lum_valid     setup 1.033  hold 0.060

The tree step's ``sg13g2_dlygate4sd3_1`` cells are 0.25 ns apiece at the fast corner, so an output overshoots the trail by up to that much, and each 0.1 ns of excess costs about 0.26 ns of setup at slow.
The ECO stage now brings every output to 1.505 ns of trail on its extraction from both sides: short ones get ``sg13g2_dlygate4sd1_1`` cells as before, long ones take smaller delay cells or a larger port buffer, one at a time, whichever leaves them least above 1.505 ns (9 cells added, 13 swapped).
The bus cells then keep their masters to the end of the stage, since in the third build the later repair on placement estimates had upsized the ``lum_data[5]`` port buffer after its trail was set.

The first run of this stage left output hold at -0.005 ns on ``lum_data[17]`` and -0.002 ns on ``lum_data[16]``, setup +0.856 ns and 14.01 mW.
Eight outputs ended 0.06 to 0.09 ns below the stage's figure on an extraction of the final block, the others within 0.02 ns. On ``lum_data[17]``, the one we traced, the later repair on placement estimates had put an ``sg13g2_buf_8`` (``wire12389``) between the port buffer and the port.
The bus nets are now kept out of that repair too, and the second run gave:

.. code-block:: text

   power_mw 14.01 (sign-off power check, typical corner, workload window)
   setup +0.782 ns at slow (lum_data[5] to its pin), +0.834 ns on lum_data[8], +0.839 ns on lum_data[18]
   hold  +0.055 ns at fast (shift, u_spi_bridge/read_data[12] to u_spi_slave/transmit_shift[12]),
         +0.060 ns in func; bus output hold +0.077 to +0.173 ns
   PASS  clocks, electrical, slack and every other check but record (figures not yet recorded)

``lum_data[5]`` keeps 0.17 ns of hold, because after its clock buffer no smaller cell leaves it at or above the bound, and its setup is the block's worst.
The bus setup is now above release 1.1's +0.691 ns on every output.

The chip of that run passed sign-off with setup +1.092 ns, but its hold fell to +0.437 ns on ``lum_data[2]``, against +0.448 ns in release 1.1.
From the block to flat chip timing an output gained 0.355 ns of hold where its port buffer was a ``sg13g2_buf_1`` (nine outputs, ``lum_data[2]`` among them) and 0.40 ns where it was a ``sg13g2_buf_2`` or ``_4``.
The SDC loads every block output with 0.1 pF, more than the pad and the chip's wire, and the weakest buffer's delay is the one that this overstates most.
A uniform higher bound would have cost ``lum_data[15]`` a delay cell and about 0.2 ns of the chip's setup, so the ECO stage now makes every luminance port buffer at least a ``sg13g2_buf_2`` before the bus is tuned (commit eb5172f).
That third run of the stage added 15 delay cells and swapped 32 cells, and gave:

.. code-block:: text

   blr_core  setup +0.783 ns at slow, hold +0.055 ns at fast (sign-off slack, clocks and electrical checks)
   blr_chip  setup +1.087 ns at slow (lum_data[15]), hold +0.483 ns at fast
   flat timing 47 passed; bus 0.954 ns behind lum_clk at the fast corner's pins (release 1.1: 0.943 ns)

Its whole sign-off runs and the project's checks are those of record release_2_0, which the clean-checkout run reproduced.
