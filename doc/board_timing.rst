Trevally-BLR board timing sheet
===============================

These are the timing figures that the board sees at the chip's pins.
They come from flat timing of the assembled chip (``make flat-timing``): the chip's and the block's final netlists with their extracted parasitics, read in one session for each mode and corner, with propagated clocks and 5% derates.
The netlists and parasitics are those of the whole sign-off runs of both levels (sign-off 2 in the run table).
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
     - 1.920
     - 1.465
     - -1.465 to 6.420
   * -
     -
     - fast
     - 0 to 4.5
     - 3.892
     - 0.566
     - -0.566 to 8.392
   * - zone port, in
     - ``zone_valid``, ``zone_data[7:0]``
     - slow
     - 0 to 10
     - 4.825
     - 2.622
     - -2.622 to 14.825
   * -
     -
     - fast
     - 0 to 10
     - 7.731
     - 1.042
     - -1.042 to 17.731
   * - SPI, in (falling edge)
     - ``spi_cs_n``, ``spi_mosi``
     - slow
     - 0 to 20
     - 25.175
     - 1.059
     - -1.059 to 45.175
   * -
     -
     - fast
     - 0 to 20
     - 27.884
     - 0.326
     - -0.326 to 47.884
   * - SPI, out
     - ``spi_miso``
     - slow
     - 0 to 20
     - 21.563
     - 56.862
     - -56.862 to 41.563
   * -
     -
     - fast
     - 0 to 20
     - 26.337
     - 52.597
     - -52.597 to 46.337
   * - luminance, out
     - ``lum_valid``, ``lum_data[19:0]`` against ``lum_clk``
     - slow
     - -0.5 to 4.0
     - 1.335
     - 1.071
     - -1.571 to 5.335
   * -
     -
     - fast
     - -0.5 to 4.0
     - 3.765
     - 0.092
     - -0.592 to 7.765

At the pins, ``lum_data`` and ``lum_valid`` change after the rising edge of ``lum_clk`` by the following amounts.
The earliest change pairs early data with a late clock and the latest pairs late data with an early clock.

.. list-table::
   :header-rows: 1

   * - corner
     - earliest change after ``lum_clk``
     - latest change after ``lum_clk``
   * - slow
     - 1.484 (``lum_data[6]``)
     - 4.501
   * - fast
     - 0.591 (``lum_data[6]``)
     - 1.986

The TCON should sample the luminance bus on the rising edge of ``lum_clk`` and may use any point of the window between the latest change of one cycle and the earliest change of the next.

Clock insertion from the ``tcon_clk`` pin to the latest register or SRAM is 2.840 ns at slow and 1.243 ns at fast (``make check-insertion-chip``), against the TCON's 3.5 ns.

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
     - 26.232
     - 0.936
     - -0.936 to 36.232
   * -
     -
     - fast
     - 0 to 10
     - 28.354
     - 0.259
     - -0.259 to 38.354
   * - scan out
     - ``lum_data``, ``lum_valid``
     - slow
     - 0 to 10
     - 18.968
     - 8.434
     - -8.434 to 28.968
   * -
     -
     - fast
     - 0 to 10
     - 25.222
     - 3.339
     - -3.339 to 35.222
