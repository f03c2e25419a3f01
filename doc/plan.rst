Trevally-BLR design plan
========================

Trevally-BLR is a mini-LED backlight field reconstructor for a 1920x1080, 60 Hz panel with a 64 x 30 zone backlight.
In each vertical blank the dimming controller sends 1,920 12-bit zone levels.
The chip spreads them into a 16-bit light field with three filter passes and streams every pixel's backlight luminance, two 10-bit pixels per cycle, to the timing controller (TCON), which uses it for LCD compensation.
The die is IHP SG13G2 at 100 MHz.

This plan is the specification.
The ports, registers and transfer rules are in the Trevally-BLR interface specification, which is written to verify from.
The reference model follows this document bit for bit.

Levels and units
----------------

We build two levels.
``blr_core`` holds all logic and the ten SRAMs and is hardened as one block.
``blr_chip`` holds the QFN-64 pad ring, ``blr_core``, the core ring, the seal ring and fill, and no logic of its own beyond pads and ties.
``blr_core`` keeps the chip's signal names on its ports.

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``blr_zone_rx``
     - zone domain input registers, byte capture, write side of an 8-entry Gray-pointer FIFO
   * - ``blr_zone_writer``
     - core side of the FIFO, level unpacking, zone bank writes, level count, engine start
   * - ``blr_spi_slave``
     - SPI mode 0 shift logic on ``spi_sclk``
   * - ``blr_spi_bridge``
     - toggle handshake between the SPI and core domains, held command, address and data
   * - ``blr_csr``
     - registers, status, tap memory access from SPI
   * - ``blr_field_engine``
     - pass and tile sequencer, bank addresses, tap index, region
   * - ``blr_operand_window``
     - per-bank word window that aligns odd column offsets
   * - ``blr_mac_lane``
     - one lane, 16 x 16 signed multiply, 40-bit accumulate, pipelined
   * - ``blr_field_writer``
     - rounding and saturation, partial-sum and field writes
   * - ``blr_line_timing``
     - line and frame counters
   * - ``blr_vinterp``
     - vertical cubic, one column value at a time
   * - ``blr_hinterp``
     - horizontal cubic, two pixels a cycle
   * - ``blr_lum_out``
     - output registers and ``lum_clk``

Wrappers keep kit cells out of the units: ``blr_sram_256x32``, ``blr_sram_1024x32``, ``blr_clock_gate`` (``sg13g2_slgcp_1``), ``blr_clock_mux``, ``blr_sync_bit`` and ``blr_reset_sync``.
``LANES`` is the sizing parameter of ``blr_core``.
Its legal values are 6 and 8, and we plan 8.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - quantity
     - symbol
     - format
   * - zone level, row r (0 to 29), column c (0 to 63)
     - Z[r][c]
     - 12-bit unsigned
   * - tap
     - h[k], v[k], R[g][dy][dx]
     - 16-bit two's complement, unity is 16384
   * - partial sum
     - P[r][c]
     - 16-bit two's complement
   * - field value
     - F[r][c]
     - 16-bit unsigned
   * - vertical weight, horizontal weight
     - Wv[p][k], Wh[q][k]
     - signed integer, unity is 256
   * - column value
     - C[c]
     - 18-bit two's complement
   * - luminance
     - L[y][x]
     - 10-bit unsigned

We write ``rs(a, s)`` for ``floor((a + 2^(s-1)) / 2^s)``, a rounding right shift that rounds halves up.
``clamp(a, lo, hi)`` limits a to the range.
``sat_s16`` limits to -32768 to 32767 and ``sat_u16`` to 0 to 65535.
All sums are exact integers, so their order is free.

Zone storage
------------

Levels arrive in raster order, level n = 64 r + c.
Zone row r is stored in zone bank r mod 4, at word (r div 4) * 32 + c div 2.
The even column goes in bits 11:0 and the odd column in bits 27:16 of the word, and bits 15:12 and 31:28 are 0.
Partial sums use the same bank, word and half-word layout in the partial-sum banks, 16 bits each half.
The field buffer holds F[r][c] at word r * 32 + c div 2, even column in bits 15:0.
Words for rows 30 and 31 are never read.

Filter passes
-------------

The horizontal pass forms every partial sum from 25 taps along the zone row.

.. code-block:: text

   P[r][c] = sat_s16( rs( sum over k = 0..24 of h[k] * Z[r][clamp(c + k - 12, 0, 63)], 12 ) )

The vertical and residual passes are fused in the same accumulator, so every field word is written once, with its final value.
The residual operand is the level times 4, which puts it on the scale of a partial sum.
The region of column c is g = c div 8.

.. code-block:: text

   A[r][c] =   sum over k = 0..24 of v[k] * P[clamp(r + k - 12, 0, 29)][c]
             + sum over dy, dx = -3..3 of R[c div 8][dy][dx] * 4 * Z[clamp(r + dy, 0, 29)][clamp(c + dx, 0, 63)]
   F[r][c] = sat_u16( rs(A[r][c], 12) )

With unity centre taps and all others zero, P = 4 Z and F = 16 Z, so a full-scale level of 4,095 gives 65,520.
Every product fits 32 bits and 74 of them fit the lanes' 40-bit accumulators, so no intermediate result wraps.

Field engine
------------

Eight lanes work on one tile of 4 rows x 2 columns, one lane to a zone.
Tile (t, j) covers rows 4t to 4t + 3 and columns 2j and 2j + 1, for tile rows t = 0 to 7 and tile columns j = 0 to 31.
The four rows of a tile lie in four different banks, so every step reads one word from each bank.
Rows 30 and 31 of tile row 7 are computed from clamped operands and never written.

When the 1,920th level is written, the engine starts and runs two phases.

#. Horizontal pass over all 256 tiles, 25 cycles a tile, writing the partial-sum banks.
#. Fused vertical and residual pass, tile by tile in tile-row order, 74 cycles a tile (25 vertical and 49 residual steps), writing the field buffer.

The operand window reads at most one new word a cycle from each bank.
In the residual pass each row of taps runs dx in the order -2, -3, -1, 0, 1, 2, 3, so one new word a cycle is enough.
Clamped rows that fall on one bank word share one read.
The engine reads one tap word for every two taps, on alternate cycles, so every other cycle of the tap memory is free for SPI accesses.

The engine needs 256 x (25 + 74) = 25,344 step cycles and a few tens more to fill and drain its pipelines.
Levels take 2,880 zone clock cycles, or 5,760 core cycles, to arrive at the full port rate.
A field therefore completes about 31,200 cycles after its first level, against the limit of 46,500.

Upsampler
---------

The field is stretched to 1920 x 1080 with Catmull-Rom cubic interpolation, first vertically to one value for each of the 64 zone columns, then horizontally to pixels.
Each zone row covers 36 lines and each zone column 30 pixels, with the zone centre halfway through its span.

Weights come from one rule for both axes.
For T phases (36 vertically, 30 horizontally), D = 2T and phase index q (0 to T - 1), let a = 2q + 1 and

.. code-block:: text

   n0 = -a^3 + 2 a^2 D - a D^2
   n1 = 3 a^3 - 5 a^2 D + 2 D^3
   n2 = -3 a^3 + 4 a^2 D + a D^2
   n3 = a^3 - a^2 D
   W[q][k] = floor( (256 n_k + D^3) / (2 D^3) )   for k = 0..3

after which W[q][1] (when a < T) or W[q][2] (otherwise) is replaced by 256 minus the other three, so every set sums to 256.
The weights lie between -19 and 256.
For example Wv[0] = (-2, 256, 2, 0), Wv[17] = (-16, 149, 139, -16) and Wh[14] = (-17, 150, 138, -15).

For line y (0 to 1079), the phase is p = (y + 18) mod 36 and the base row is i0 = (y + 18) div 36 - 1.
The column values of the line are

.. code-block:: text

   C[c] = rs( sum over k = 0..3 of Wv[p][k] * F[clamp(i0 - 1 + k, 0, 29)][c], 8 )

For pixel x (0 to 1919), the phase is q = (x + 15) mod 30 and the base column is j0 = (x + 15) div 30 - 1.

.. code-block:: text

   L[y][x] = clamp( rs( sum over k = 0..3 of Wh[q][k] * C[clamp(j0 - 1 + k, 0, 63)], 14 ), 0, 1023 )

The cubic overshoots next to a step, so C keeps signed headroom (it lies between -8,192 and 73,728) and the clamp comes after rounding.
A dark pixel beside a lit zone therefore reads 0, never 1023.

Output word t (0 to 959) of a line carries pixel 2t in ``lum_data[9:0]`` and pixel 2t + 1 in ``lum_data[19:10]``.
``blr_vinterp`` forms the column values one at a time, ahead of ``blr_hinterp``, which uses two pixels' windows a cycle.
The first four column values of a line are formed before its line start, so the first word needs no field buffer read.
They are formed for the next line after every line, and for line 0 as well, and both sets are formed again whenever the engine completes a field.

Forced luminance
----------------

Release 1.1 adds ``LUM_FORCE``, which replaces every word of a line with one value for the TCON's bring-up and calibration.
``blr_csr`` holds the register, and ``blr_lum_out`` keeps a copy of it (``forced`` and ``forced_value``) that it loads in the cycle after each line start pulse of ``blr_line_timing``.
While the copy is enabled, the output registers take ``{forced_value, forced_value}`` in place of the pixel pair, and ``lum_valid`` and everything ahead of the output registers run as before.

The copy changes only at a line start, so a line is never mixed.
A line ended early by a new line start has its last word in the output register one cycle after that start, which is before the copy changes.
In core cycles the rule is:

* let edge N be the clock edge at which the input register takes a line start, so that the line start pulse is high between edges N + 1 and N + 2;
* a ``LUM_FORCE`` write that the register takes at edge N + 1 or earlier applies from that line, and one that it takes later applies from the next.

An SPI write reaches ``blr_csr`` three core edges after the first edge that samples its request toggle, which gives the window at the ports in the interface specification.
The assertion ``line_forced_state`` in ``blr_lum_out`` holds the rule in every simulation.
Release 1.0 is revision 1 (``ID`` 0x424C5201) and has neither the register nor the copy.

Line and frame timeline
-----------------------

The TCON gives 1,500 core cycles a line and 1,111 lines a frame.
Lines 0 to 1079 are active and lines 1080 to 1110 form the vertical blank.

* A frame start begins line 0.
  A line start alone begins the next line, and the line number stops at 2047.
* After a reset, the line number is 1080, which is in the blank.
* Every active line gives exactly 960 output words, starting 7 cycles after its start reaches the input register, on consecutive cycles.
  A blank line gives none.
* A line start that comes before the 960 words of the previous line are out ends that line at once.
* The output of a line is as specified when the line before it started at least 1,100 cycles earlier, and when the engine completed its field at least 64 cycles before the start of line 0.

Levels are taken only in the blank, while the engine is idle.
The zone writer restarts its byte phase and level count at every frame start and at the start of line 1080, so a burst that is cut short, a stray byte or bytes sent during active lines never shift the levels of a later frame.
At a restart with 1 to 1,919 levels written, the partial field is discarded and ``FIELD_SHORT`` is set.
Bytes that arrive during active lines or while the engine runs are dropped and set ``BYTES_REFUSED``.
Bytes after the 2,880th of a blank are dropped and set ``BYTES_EXCESS``.
Zone bank writes therefore never meet engine reads.

The dimming controller sends the levels at the start of the blank, so the field is complete before line 0.
When the levels come later, the engine is still writing at frame start.
The upsampler then reads each field word as it stands, which is the old field's value until the engine writes the new one, and the new, final value after.
No intermediate value is ever written.
The upsampler has priority on the field buffer, and the engine's field writes wait for a free cycle.
A field that a frame start overtakes still completes within 46,500 cycles of its first level when every line is long enough for its 960 words.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - release
     - minimum length
   * - ``rst_n`` low
     - everything
     - core and zone reset synchronizers, 2 stages each
     - 40 ns low
   * - SPI frame (``spi_cs_n`` high or ``rst_n`` low)
     - SPI shift register, bit counter, command decode
     - recovery against ``spi_clk``
     - 50 ns high between transfers
   * - zone soft reset (``CONTROL.ZONE_RESET``)
     - zone receiver, both sides of the FIFO, zone writer
     - zone and core reset synchronizers
     - set for one SPI write, cleared by the next
   * - engine soft reset (``CONTROL.ENGINE_RESET``)
     - field engine, lanes, field writer, line timing, upsampler; the output registers clear on the register bit at a clock edge
     - core reset synchronizer
     - set for one SPI write, cleared by the next

Assertion is asynchronous everywhere.
Assertion clears every flop, whether or not its clock runs, so a reset with the clocks stopped leaves the same state as one with them running.
A synchronizer releases its domain on the second rising edge of that domain's clock after the reset source ends.
Counting the first rising edge that comes at least 1 ns after ``rst_n`` rises as edge 1, the core takes a line start at ``tcon_clk`` edge 3 or later, or at edge 2 or later when another rising edge comes less than 1 ns after the rise, and never earlier.
The zone port likewise takes a byte at ``zone_clk`` edge 3 or later, or at edge 2 or later after such an early edge, and never earlier.
The zone domain stays in reset while ``zone_clk`` is stopped.
``spi_sclk`` runs only during a transfer, so the SPI frame is released by ``spi_cs_n`` falling, and the master must leave at least half an SPI period (50 ns) from ``spi_cs_n`` falling to the first rising edge of ``spi_sclk``.
``rst_n`` can rise inside a frame while ``spi_sclk`` runs on, so the slave keeps a frame validity flag in the SPI domain and acts on no edge that the flag does not pass.
``select_seen`` is cleared only while ``spi_cs_n`` is high and ``frame_valid`` only by ``rst_n``, both set by edges, and an edge is valid if ``select_seen`` is still 0 (the frame's first edge) or ``frame_valid`` is 1.
After a cut, ``frame_valid`` stays 0 for the rest of the frame, so no request, address strobe or read data comes from it, and the next frame's first edge is valid again.
In a cut frame ``frame_valid`` loads its reset value at every edge, and so do the bridge's held request and acknowledge registers, whose inputs only requests change, so a release of ``rst_n`` next to an ``spi_sclk`` edge leaves each of them as it is.
The shift, count and decode registers can be left unsettled by such a release, but only count bits that the flag blocks, and ``spi_cs_n`` clears them before the next frame.
That is why the release of ``rst_n`` needs no removal check and only a one-period bound against ``spi_clk``.
The command, address and data that the bridge holds are outside the frame reset, so ``spi_cs_n`` rising right after the last bit still completes a write.

The registers are cleared only by ``rst_n``.
The field timer behind ``FIELD_CYCLES`` is part of them, so a zone soft reset during the engine run leaves its measurement, and it starts on the first level pair that the zone writer takes.
The luminance output registers drive the board, so they are cleared by ``rst_n`` and, for an engine soft reset, by the register bit itself at the next clock edge.
The pins then change only on timed paths, and no asynchronous clear from the engine's reset tree reaches them.
The zone soft reset clears the FIFO pointers asynchronously in both domains, and each pointer's synchronizer in the other domain is under the same reset.
Whatever a synchronizer takes while its reset and the pointer's are asserted a few nanoseconds apart is cleared before the logic behind it samples, because both reset trees start from the same register edge and reach their flops well inside one clock period. That margin is not timed, since the timing checks leave asynchronous clear paths out.
An engine soft reset stops a field in progress, which leaves the field buffer partly written, and clears the line number to 1080.
That return to line 1080 does not restart the zone port's byte phase and level count.
A zone soft reset discards the bytes in flight and the level count.

In scan shift (``test_mode`` = 1) every reset synchronizer is bypassed, the soft reset bits and ``spi_cs_n`` are masked, and every reset follows ``rst_n``, which the tester holds high.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - SDC clock
     - source
     - period
     - mode
   * - ``core_clk``
     - port ``tcon_clk``
     - 10 ns
     - func
   * - ``lum_clk``
     - generated on output port ``lum_clk`` from ``core_clk``
     - 10 ns
     - func
   * - ``zone_clk``
     - port ``zone_clk``
     - 20 ns
     - func
   * - ``spi_clk``
     - port ``spi_sclk``
     - 100 ns
     - func
   * - ``scan_clk``
     - port ``tcon_clk``
     - 40 ns
     - shift

The functional clocks are asynchronous to each other.
In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) a clock mux in front of the zone and SPI domains selects ``tcon_clk``, so every flop shifts on ``scan_clk``.
Chain i (0 to 7) takes its scan input from ``zone_data[i]`` and drives ``lum_data[i]``.
Clock gates on the lane array and the upsampler open on ``scan_en``.

Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns on every clock, with 5% on-chip variation, at the slow corner (1.08 V, 125 C) for setup and at the fast corner (1.32 V, -40 C) for hold as well.

Unit interfaces
---------------

Inside ``blr_core`` the units meet at these signals.
All are in the core clock domain unless a domain is named.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``line_start``, ``line_number[10:0]``, ``line_active``
     - ``blr_line_timing``
     - upsampler, ``blr_zone_writer``, ``blr_csr``
     - one-cycle pulse at each line start, the new line number with it, high for lines 0 to 1079
   * - ``frame_start``, ``blank_start``
     - ``blr_line_timing``
     - upsampler, ``blr_zone_writer``
     - one-cycle pulses when line 0 and line 1080 begin
   * - ``engine_start``
     - ``blr_zone_writer``
     - ``blr_field_engine``
     - one-cycle pulse after the 1,920th level is written
   * - ``engine_busy``, ``field_done``
     - ``blr_field_engine``
     - ``blr_zone_writer``, ``blr_csr``, ``blr_vinterp``
     - high from start to the last field write, one-cycle pulse after the last field write
   * - ``tap_rd_en``, ``tap_rd_addr[7:0]``
     - ``blr_field_engine``
     - tap memory
     - engine read, never in two consecutive cycles
   * - ``tap_req``, ``tap_we``, ``tap_addr[7:0]``, ``tap_wdata[31:0]``, ``tap_ack``
     - ``blr_csr``
     - tap memory
     - SPI access, held until ``tap_ack``, which is given in a cycle without an engine read; read data is on the SRAM output the cycle after
   * - ``fb_rd_en``, ``fb_rd_addr[9:0]``
     - ``blr_vinterp``
     - field buffer
     - upsampler read, always served; data the cycle after
   * - ``fb_wr_req``, ``fb_wr_addr[9:0]``, ``fb_wr_data[31:0]``, ``fb_wr_ack``
     - ``blr_field_writer``
     - field buffer
     - engine write, held until ``fb_wr_ack``, given in a cycle without an upsampler read
   * - ``zb_wr_en``, ``zb_wr_bank[1:0]``, ``zb_wr_addr[7:0]``, ``zb_wr_data[31:0]``
     - ``blr_zone_writer``
     - zone banks
     - level writes, only while the engine is idle
   * - ``zb_rd_en[3:0]``, ``zb_rd_addr[3:0][7:0]``
     - ``blr_field_engine``
     - zone banks
     - engine reads, only while busy
   * - ``ps_en[3:0]``, ``ps_we[3:0]``, ``ps_addr[3:0][7:0]``, ``ps_wdata[3:0][31:0]``
     - ``blr_field_engine``
     - partial-sum banks
     - engine only
   * - ``level_count[10:0]``, ``first_pair``, ``flag_short``, ``flag_excess``, ``flag_refused``
     - ``blr_zone_writer``
     - ``blr_csr``
     - status; ``first_pair`` starts the field timer; the flags are one-cycle pulses
   * - ``zone_reset``, ``engine_reset``
     - ``blr_csr``
     - reset synchronizers
     - soft reset bits

The SRAM read data of every bank is captured by a register in the reading unit, with no logic in between.

Size, outline and budgets
-------------------------

The RTL is frozen, and an RTL change now needs a reason from a report, a review or a failing test, named in its commit.
The outline follows from 53% utilization of the block core.

* Standard cells after scan replacement and placement take 471,098 um2 and the ten SRAMs 585,579 um2 (nine of 416.64 x 118.78 um and one of 416.64 x 336.46 um).
* (471,098 + 585,579) / 0.53 = 1,993,730 um2, a square of 1,412 um.
* On the row and site grid the block core is 1,412.16 x 1,413.72 um (2,942 sites of 0.48 um, 374 rows of 3.78 um), and the block outline 1,432.32 x 1,436.40 um.
* The chip adds 40 um of core ring and 320 um of pad ring (seal ring offset, bond pad and pad) on each side, 2,156 um, rounded up to a 2,180 um square die.

The clock insertion budget from the ``tcon_clk`` pad to any flop or SRAM is 3.5 ns at the slow corner.
The block's own tree may take 2.8 ns from its ``tcon_clk`` pin, which leaves 0.7 ns outside the block for the pad and the chip's wiring.
The 3% static drop is shared as 1% in the chip's ring and straps and 2% in the block's grid, because the two drops add.
The floorplan, pins, grid and tree of the block are in the block floorplan notes, and the pad ring in the pad list.
