Trevally-BLR board timing sheet
===============================

These are the timing figures that the board sees at the chip's pins.
They come from flat timing of the assembled chip (``make flat-timing``): the chip's and the block's final netlists with their extracted parasitics, read in one session for each mode and corner, with propagated clocks and 5% derates.
The netlists and parasitics are those of the whole sign-off runs of both levels (sign-off 4 in the run table).
Corners are slow (1.08 V core, 3.0 V I/O, 125 C) and fast (1.32 V core, 3.6 V I/O, -40 C).
Every output drives 10 pF, and every input is driven by a ``sg13g2_buf_4``.

Delays count in ns from the edge of the interface's own clock at its chip pin: ``tcon_clk`` for the line and frame starts, ``zone_clk`` for the zone port, ``spi_sclk`` for SPI, and ``lum_clk`` for the luminance bus.
An input delay is the time from that edge to the data at the chip's pin, and an output delay the time that the board needs after the data at the pin.
The accepted range is the span of that delay over which the chip still meets setup and hold, so a board that stays within it works at that corner.

Functional mode
---------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - corner
     - budget
     - setup slack
     - hold slack
     - accepted range
   * - line and frame start, in
     - ``tcon_line_start``, ``tcon_frame_start``
     - slow
     - 0 to 4.5
     - 1.921
     - 1.447
     - -1.447 to 6.421
   * -
     -
     - fast
     - 0 to 4.5
     - 3.893
     - 0.559
     - -0.559 to 8.393
   * - zone port, in
     - ``zone_valid``, ``zone_data[7:0]``
     - slow
     - 0 to 10
     - 4.817
     - 2.615
     - -2.615 to 14.817
   * -
     -
     - fast
     - 0 to 10
     - 7.727
     - 1.037
     - -1.037 to 17.727
   * - SPI, in (falling edge)
     - ``spi_cs_n``, ``spi_mosi``
     - slow
     - 0 to 20
     - 25.172
     - 1.094
     - -1.094 to 45.172
   * -
     -
     - fast
     - 0 to 20
     - 27.883
     - 0.336
     - -0.336 to 47.883
   * - SPI, out
     - ``spi_miso``
     - slow
     - 0 to 20
     - 21.569
     - 56.857
     - -56.857 to 41.569
   * -
     -
     - fast
     - 0 to 20
     - 26.338
     - 52.596
     - -52.596 to 46.338
   * - luminance, out
     - ``lum_valid``, ``lum_data[19:0]`` against ``lum_clk``
     - slow
     - -0.5 to 4.0
     - 1.333
     - 1.073
     - -1.573 to 5.333
   * -
     -
     - fast
     - -0.5 to 4.0
     - 3.763
     - 0.094
     - -0.594 to 7.763

At the pins, ``lum_data`` and ``lum_valid`` change after the rising edge of ``lum_clk`` by the following amounts.
The earliest change pairs early data with a late clock and the latest pairs late data with an early clock.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest change after ``lum_clk``
     - latest change after ``lum_clk``
   * - slow
     - 1.487 (``lum_data[6]``)
     - 4.504
   * - fast
     - 0.593 (``lum_data[6]``)
     - 1.988

The TCON should sample the luminance bus on the rising edge of ``lum_clk`` and may use any point of the window between the latest change of one cycle and the earliest change of the next.

Clock insertion from the ``tcon_clk`` pin to the latest register or SRAM is 2.842 ns at slow and 1.245 ns at fast (``make check-insertion-chip``), against the TCON's 3.5 ns.

Scan shift
----------

In shift, every input is driven and every chain output strobed against the rising edge of ``tcon_clk`` at 25 MHz.
``spi_miso`` and ``lum_clk`` carry no chain and are not strobed.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - corner
     - budget
     - setup slack
     - hold slack
     - accepted range
   * - scan in
     - ``zone_data[7:0]`` and the other data inputs
     - slow
     - 0 to 10
     - 26.228
     - 0.944
     - -0.944 to 36.228
   * -
     -
     - fast
     - 0 to 10
     - 28.351
     - 0.261
     - -0.261 to 38.351
   * - scan out
     - ``lum_data``, ``lum_valid``
     - slow
     - 0 to 10
     - 18.966
     - 8.435
     - -8.435 to 28.966
   * -
     -
     - fast
     - 0 to 10
     - 25.220
     - 3.340
     - -3.340 to 35.220
