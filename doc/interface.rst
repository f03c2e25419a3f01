Trevally-BLR interface specification
====================================

This is what the TCON, the dimming controller, the host and a tester see of Trevally-BLR.
``blr_core`` has the same signal ports as ``blr_chip``, so everything here holds at both levels.
The arithmetic and the timeline behind the ports are in the Trevally-BLR design plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``tcon_clk``
     - in
     -
     - core clock, 100 MHz, running without a break in use; scan clock, 25 MHz, in shift
   * - ``tcon_line_start``
     - in
     - ``tcon_clk``
     - a rising edge begins the next line
   * - ``tcon_frame_start``
     - in
     - ``tcon_clk``
     - a rising edge begins line 0
   * - ``lum_clk``
     - out
     -
     - forwarded core clock
   * - ``lum_valid``
     - out
     - ``lum_clk``
     - high while ``lum_data`` carries a pixel pair
   * - ``lum_data[19:0]``
     - out
     - ``lum_clk``
     - pixel 2t in bits 9:0, pixel 2t + 1 in bits 19:10; bit i is the output of scan chain i in shift
   * - ``zone_clk``
     - in
     -
     - zone port clock, 50 MHz, forwarded by the dimming controller; runs between bursts and gives at least one rising edge after the last byte before it stops
   * - ``zone_valid``
     - in
     - ``zone_clk``
     - ``zone_data`` holds a byte
   * - ``zone_data[7:0]``
     - in
     - ``zone_clk``
     - level bytes; bit i is the input of scan chain i in shift
   * - ``spi_sclk``
     - in
     -
     - SPI clock, 10 MHz at most, runs only during a transfer
   * - ``spi_cs_n``
     - in
     - ``spi_sclk``
     - chip select, low for a transfer
   * - ``spi_mosi``
     - in
     - ``spi_sclk``
     - data from the host
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - data to the host, driven at all times, 0 outside read data
   * - ``rst_n``
     - in
     -
     - reset, low active, asynchronous assertion
   * - ``test_mode``
     - in
     -
     - 0 in use; 1 selects ``tcon_clk`` for every domain and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     -
     - 0 in use; 1 shifts the scan chains

In use ``test_mode`` and ``scan_en`` are held at 0.
Zone bytes that arrive while ``tcon_clk`` is stopped are lost without a flag.
A byte reaches the core on the ``zone_clk`` edge after the one that takes it, so with the clock stopped on the edge that takes the 2,880th byte the field stays incomplete, and if the clock returns only after a restart, the held byte opens the next field.

Zone port
---------

A byte is taken on each rising edge of ``zone_clk`` with ``zone_valid`` high.
The 1,920 levels of a field go in raster order (level n is row n div 64, column n mod 64), two levels in three bytes.

.. list-table::
   :header-rows: 1

   * - byte
     - bits 7:4
     - bits 3:0
   * - 3m
     - level 2m, bits 11:8
     - level 2m, bits 7:4
   * - 3m + 1
     - level 2m, bits 3:0
     - level 2m + 1, bits 11:8
   * - 3m + 2
     - level 2m + 1, bits 7:4
     - level 2m + 1, bits 3:0

Bytes are taken only during the vertical blank (lines 1080 and above, also after a reset until the first frame start) while the engine is idle.
The byte phase and level count restart at each frame start and each start of line 1080.
The 2,880th byte completes the field and starts the engine.
At 50 MHz a byte reaches ``LEVEL_COUNT``, the status flags and the engine start within 12 core cycles of the rising edge of ``zone_clk`` that takes it.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - bytes during active lines or while the engine runs
     - dropped, ``BYTES_REFUSED`` set
   * - bytes after the 2,880th of one blank, also while the engine runs
     - dropped, ``BYTES_EXCESS`` set
   * - restart with 1 to 1,919 levels written
     - partial field discarded, ``FIELD_SHORT`` set; the field buffer keeps the last complete field
   * - a byte within 8 core cycles of a restart
     - counted before or after it, either way
   * - the 2,880th byte while ``ENGINE_RESET`` is 1
     - the field is not computed and no flag is set; later bytes of that blank are dropped, ``BYTES_EXCESS`` set

A partial level pair (one or two bytes of three) left at a restart is discarded with the rest.
Levels are written in pairs, so ``LEVEL_COUNT`` is even, and a restart after one or two stray bytes finds no level written and sets no flag.

Luminance port
--------------

``lum_clk`` is the core clock, forwarded.
``lum_valid`` and ``lum_data`` change after a rising edge of ``lum_clk`` and are taken by the TCON on the next rising edge.
They change only there, also when an engine soft reset clears them, which happens at the first rising edge after the ``CONTROL`` write takes effect.

A rising edge of ``tcon_frame_start`` begins line 0, whether or not ``tcon_line_start`` rises in the same cycle.
A rising edge of ``tcon_line_start`` alone begins the next line.
Either input must be low for at least one cycle between edges.
An input that is already high when a reset ends counts as a rising edge in the first cycle after it.
If the input register takes a line start at clock edge N, the first word of that line is in the output register after edge N + 7, and ``lum_valid`` stays high for 960 consecutive cycles, words t = 0 to 959 in order.
``LINE`` and ``LINE_ACTIVE`` show the new line from edge N + 1.
Lines 1080 and above give no words.
A new line start taken at edge N' before word 959 ends the current line, whose last word can be in the output register after edge N' + 1, and the new line's first word follows after edge N' + 7.
Outside these words ``lum_valid`` is 0 and ``lum_data`` is 0.

The words of a line are as the design plan gives them when the line before it started at least 1,100 cycles earlier and the field was complete at least 64 cycles before line 0 began.
Any other line gives the right number of words with field values that are not specified, and a forced line carries ``VALUE`` in every word.
For this rule the release of ``rst_n`` or of an engine soft reset counts as the start of the line before.

SPI
---

The host uses SPI mode 0: ``spi_mosi`` is taken on the rising edge of ``spi_sclk``, and ``spi_miso`` changes on the falling edge.
A transfer is framed by ``spi_cs_n`` low and sends the most significant bit first.

.. list-table::
   :header-rows: 1

   * - transfer
     - host sends
     - chip returns
   * - write
     - command 0x02, address (16 bits), data (32 bits)
     - nothing
   * - read
     - command 0x03, address (16 bits), 8 dummy bits, 32 further bits
     - data (32 bits) during the last 32 bits

A write takes effect after its 56th bit, so ``spi_cs_n`` may rise from the falling edge of ``spi_sclk`` that follows that bit.
A read takes the register value a few core cycles after the 24th bit and returns it on ``spi_miso``, bit 31 first, ready for the 33rd rising edge.
Reads have no side effects.
Any other command, and any transfer that ends early, does nothing.
Bits after the 56th of a write or the 64th of a read are ignored.
``spi_cs_n`` must be high for at least 50 ns between transfers and must fall at least 50 ns before the first rising edge of ``spi_sclk``.
The first rising edge of ``spi_sclk`` of a transfer must also come at least 50 ns after ``rst_n`` rises.
With ``tcon_clk`` running, the chip completes each access within 16 core cycles, well inside the dummy byte of a read (80 core cycles) and the shortest gap between transfers.

Registers
---------

Addresses count 32-bit words.
Unlisted addresses read 0 and ignore writes.
``CONTROL``, ``STATUS``, ``FIELD_COUNT``, ``FIELD_CYCLES`` and ``LUM_FORCE`` are cleared by ``rst_n`` alone.
The soft resets leave them as they are, so a field whose engine run outlasts a zone soft reset still gives its own ``FIELD_CYCLES`` and counts in ``FIELD_COUNT``.
``LEVEL_COUNT`` and ``LINE`` show live counters, which the zone and engine soft resets clear to 0 and 1080.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``ID``
     - read
     - 0x424C5202, whose low byte is the revision (2)
   * - 0x0001
     - ``CONTROL``
     - read, write
     - bit 0 ``ZONE_RESET``, bit 1 ``ENGINE_RESET``; other bits read 0
   * - 0x0002
     - ``STATUS``
     - read, write 1 to clear bits 3:0
     - bit 0 ``FIELD_SHORT``, bit 1 ``BYTES_EXCESS``, bit 2 ``BYTES_REFUSED``, bit 3 ``FIELD_LATE``; bit 8 ``ENGINE_BUSY``, 1 from the engine start to its last field write; bit 9 ``LINE_ACTIVE``, 1 while ``LINE`` is 0 to 1079
   * - 0x0003
     - ``FIELD_COUNT``
     - read
     - bits 15:0, fields completed since reset, wrapping
   * - 0x0004
     - ``FIELD_CYCLES``
     - read
     - bits 16:0, core cycles from the first level pair taken to the completion of the last field, saturating at 131,071
   * - 0x0005
     - ``LEVEL_COUNT``
     - read
     - bits 10:0, levels written since the last restart
   * - 0x0006
     - ``LINE``
     - read
     - bits 10:0, the current line number
   * - 0x0007
     - ``LUM_FORCE``
     - read, write
     - bit 15 ``ENABLE``, bits 9:0 ``VALUE``; other bits read 0
   * - 0x0100 to 0x01FF
     - ``TAP``
     - read, write
     - tap memory words 0 to 255

``FIELD_LATE`` is set by a frame start that comes while the engine runs.
Bits 0 to 3 of ``STATUS`` stay set until written with 1; if a flag's event comes in the same cycle as its clear, the flag stays set.
``CONTROL.ZONE_RESET`` and ``CONTROL.ENGINE_RESET`` hold their parts in reset while they are 1.

Revision 1 (release 1.0) has no ``LUM_FORCE``, and address 0x0007 reads 0 there.

Forced luminance
----------------

``LUM_FORCE`` gives a flat backlight for bring-up and for the TCON's calibration of its LCD compensation.
While ``LUM_FORCE.ENABLE`` is 1, every word of a line carries ``VALUE`` in both pixels, so ``lum_data[9:0]`` and ``lum_data[19:10]`` both equal ``VALUE``.
``lum_valid``, the line latency, the number of words and ``lum_clk`` are the same as with the field.
The field engine, the zone port and the tap memory go on exactly as before, so the field is ready when ``ENABLE`` returns to 0.

A line is either wholly forced or wholly field, because a write to ``LUM_FORCE`` applies from a line start and never inside a line.
An SPI write reaches the core through a synchronizer, so its core cycle depends on the phase of ``spi_sclk``.
At the ports the rule is a window around the clock edge at which the input register takes a line start:

* a write whose 56th bit comes at least 3 core cycles (30 ns) before that edge applies from that line;
* a write whose 56th bit comes after that edge applies from the next line;
* a write whose 56th bit comes between the two applies from either.

The engine and zone soft resets leave ``LUM_FORCE`` as it is.
While ``ENGINE_RESET`` is 1 no words come out, and the lines after its release follow ``LUM_FORCE``.

Tap memory
----------

Each word holds two 16-bit taps, the even one in bits 15:0.
The tap memory is not cleared by any reset, so the host loads every tap after power-up.

.. list-table::
   :header-rows: 1

   * - taps
     - word
   * - h[k], k = 0 to 24
     - k div 2
   * - v[k], k = 0 to 24
     - 16 + k div 2
   * - R[g][dy][dx], g = 0 to 7, dy and dx = -3 to 3, i = 7 (dy + 3) + dx + 3
     - 32 + 25 g + i div 2, with i even in bits 15:0

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - SPI access and engine read on the tap memory
     - the engine reads on alternate cycles, so the SPI access waits at most one cycle; the engine takes the old or the new value at each read of a tap word, so a field computed while an ``h`` tap changes can combine partial sums made with both
   * - engine write and upsampler read on the field buffer
     - the upsampler reads first and the engine write waits; each field word is written once, with its final value
   * - level write and engine read on the zone banks
     - cannot meet, because bytes are refused while the engine runs
   * - frame start while the engine runs
     - the field goes on; each field word reads its old value until the engine writes it; ``FIELD_LATE`` is set
   * - SPI write to ``CONTROL`` or ``STATUS`` during traffic
     - takes effect within 16 core cycles of the 56th bit; a soft reset bit stops its part within 3 further cycles, and, counting from the 56th bit of the write that clears the bit, its part takes a line start from 20 core cycles and a byte from 20 core cycles plus 3 zone clock cycles
   * - soft reset during a transfer on its port
     - the transfer is lost from the reset on; the port takes nothing and sets no flag while the bit is 1; the first byte or line start after release is taken normally; a zone soft reset is not a restart, so it sets no ``FIELD_SHORT``, and the next byte taken opens a new field of 2,880 bytes, in the same blank too
   * - ``rst_n`` low during an SPI transfer, from its first rising edge of ``spi_sclk`` on
     - the transfer is lost, and the rest of its frame does nothing and keeps ``spi_miso`` at 0 even where ``spi_cs_n`` stays low; the next transfer that ``spi_cs_n`` frames works
   * - SPI write to ``LUM_FORCE`` against a line start
     - the window in Forced luminance decides the first line that the write applies to; no line mixes forced and field words
