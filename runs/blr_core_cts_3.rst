blr_core clock tree run 3: lum_clk branch, repair and shift hold
================================================================

These runs put the tree of clock tree run 2 into the flow's clock tree step, with the repair after it, on the 1,412 um core of floorplan run 1.
All figures are read with one corner loaded and the sign-off constraints of the mode, at placement parasitics.

The first attempt hung ``lum_clk`` on a branch 0.85 ns ahead of the output registers at the slow corner, as planned.
The port buffer (``sg13g2_buf_1`` into the 100 fF port load) then took 0.66 ns, so the clock left the port only 0.20 ns ahead of the registers, and the bus needed 104 delay cells to trail ``lum_clk`` by the minimum output delay at the fast corner.
Delay cells grow about 2.3 times from the fast to the slow corner, so at the slow corner the bus came close to its setup budget:

.. code-block:: text

   slow max_delay lum_data[1] (output)   6.695   6.429   0.266 (MET)
   fast min_delay lum_data[6] (output)   2.226   2.524   0.298 (MET)

Taking ``lum_clk`` from the root buffer's net instead puts it 0.84 ns ahead of the output registers at the port, which needs 73 delay cells and leaves more setup slack.
The two-corner session of the flow reads the generated ``lum_clk`` with its slow latency at the fast corner too (the flow reported -0.58 ns of setup on the bus where one corner alone gives +0.27 ns).
The flow SDC therefore keeps the bus out of repair, and POST_CTS_TCL delays it against the arrivals of ``core_clk`` at the fast corner, which that session reads correctly.

.. list-table::
   :header-rows: 1

   * - quantity
     - branch 0.85 ns ahead
     - root branch
   * - ``lum_clk`` port ahead of output registers, slow / fast
     - 0.20 / 0.24 ns
     - 0.84 / 0.53 ns
   * - delay cells on the bus
     - 104
     - 73
   * - bus setup slack, slow
     - 0.27 ns
     - 0.69 ns
   * - bus hold slack, fast
     - 0.30 ns
     - 0.19 ns
   * - hold buffers, functional repair
     - 382
     - 223
   * - hold buffers, shift repair
     - 76
     - 66
   * - deepest core register, slow
     - 2.75 ns
     - 2.26 ns
   * - setup / hold WNS, functional
     - 0.27 / 0.05 ns
     - 0.69 / 0.05 ns

Shift mode is repaired in the same step: the shift constraints replace the functional ones, ``repair_timing`` runs, and the functional ones are read again (the SDC written afterwards was identical to the one before).
The zone and SPI trees sit behind their muxes at 1.97 to 2.43 ns at the slow corner in shift, under the 2.8 ns budget.
The shift repair found 61 hold misses (worst -1.98 ns on ``u_spi_slave/receive_shift[0]`` from ``spi_mosi``) and cleared them.
``spi_miso`` kept only 0.055 ns of setup in shift, because it leaves on the falling edge with 4.6 ns to its output delay. A setup margin of 0.3 ns in the shift repair now covers it.

Not checked here: the SRAM clocks were already 0.55 to 0.7 ns ahead of the mean register without any move, and only ``zone_bank2`` was moved earlier.
