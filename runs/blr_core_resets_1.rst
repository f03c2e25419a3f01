Reset repairs: SPI release, field timer and luminance outputs
=============================================================

Three faults in the reset structure of release 2.0's RTL, which the release 2.1 base keeps, were repaired in the RTL and constraints and built into one new layout at both levels (Trevally-BLR design review, rows F1 to F3).
The rest of the design is the release 2.1 base as it stood: spares, port loads and drivers, ECO stage, pad ring and grid are unchanged.

Faults and fixes
----------------

* An SPI frame cut by ``rst_n`` went on as a new command, because the frame reset was ``rst_n & (~spi_cs_n | test_mode)`` and ended with ``rst_n`` while ``spi_cs_n`` stayed low. The slave now keeps a frame validity flag: ``select_seen`` is cleared while ``spi_cs_n`` is high, ``frame_valid`` by ``rst_n``, and an edge acts only if it is a frame's first or follows valid edges with no ``rst_n`` between. In the rest of a cut frame no request, address strobe or read data comes out, and every SPI register, the bridge's held command, address and data included, either has its reset value at its input or is blocked by the flag, so the release of ``rst_n`` next to a running ``spi_sclk`` edge changes nothing that acts. The interface adds one host rule: the first ``spi_sclk`` edge of a transfer at least 50 ns after ``rst_n`` rises, as after ``spi_cs_n`` falls.
* ``FIELD_CYCLES`` read 0 after a zone soft reset during the engine run, because the field timer sat in ``blr_zone_writer`` under the zone reset. It now sits in ``blr_csr`` under ``rst_n`` alone, started by the zone writer's ``first_pair``. The other registers that ``rst_n`` alone clears take only one-cycle events from the soft reset domains (status flags, ``FIELD_COUNT``), or nothing.
* The luminance output registers were cleared through the engine reset tree, an untimed path to the pins. They are now under the core reset and clear on the engine reset bit at the next clock edge, so every change at the pins is a clocked one.

The crossing entry for ``rst_n`` into the SPI domain and the SDC note on ``rst_n`` now give that reason for taking the release without a removal check, in place of the promise that ``spi_sclk`` never runs while ``rst_n`` rises.

The first repair released the SPI domain from a core domain register once a synchronizer had seen ``spi_cs_n`` high.
Its first build read -14.99 ns at the clock tree on the path from ``spi_cs_n`` into that synchronizer, where the port's 21.35 ns input delay on ``spi_clk`` counted against the 10 ns bound between the clocks, and the early sign-off run then failed ``constrained`` with every exception we could write within the 10 ns limit on ``set_max_delay``:

.. code-block:: text

   fail crossings/func: spi_clk to core_clk: no bound on the paths to u_spi_bridge/u_select_sync/stage1$_DFF_PN0_/D
   fail limits/func: set_max_delay: 26 (at most 10)

The frame validity flag keeps the whole repair in the SPI domain, and no new crossing remains.

Bench
-----

The bench gained the cases at both levels and a six-lane run of them (``make bench-lanes6``).
With the frame validity flag, ``blr_core`` and ``blr_chip`` passed their benches 17 of 17 (``signoff run --only bench``) and ``make bench-lanes6`` 3 of 3 on the final RTL.
On release 2.0's RTL the new checks fail with these lines, the same at both levels:

.. code-block:: text

   BENCH FAIL spi_reset: first read after a read command cut by rst_n and a write in its frame: address 0x01ab reads 0x22222222, expected 0x11111111
   BENCH FAIL zone_reset_field: FIELD_CYCLES reads 0 after a zone soft reset in the engine run, the bench saw 30828 to 31515
   BENCH FAIL engine_reset_lum: lum_valid or lum_data changes 2 times at the rising edge of lum_clk at 1682750.000 ns

On the repaired RTL ``FIELD_CYCLES`` reads 31,118 with 8 lanes, the same as the undisturbed reference field, and 37,455 with 6.
In zero-delay simulation an asynchronous clear lands in the time step of the edge that starts it, so the luminance check sees it as a second change at that edge, and only where consecutive words differ (3 of the 4 trials on the old RTL).
The gate-level runs use cell functions without delays, so they show the same and no more.

Mutants
-------

The RTL change moved the mutant draw of ``blr_core``.
``make function-core`` on the final RTL caught 27 of 30 in the whole draw and 18 of 20 in the control draw, both over the bar.
Four survivors are release 2.0's (numbers 8, 16, 26 and 109 here, 8, 16, 27 and 111 in record blr_mutants_2), with the same faults and the same reading.
One is new to the draw, number 112, ``u_csr.tap_req`` stuck at 1.
It makes the tap memory port repeat the last host access in every cycle that the engine leaves free, which rewrites the same word with the same data or reads it again, so no value at the ports changes; the bench has no way to see it, and it stays listed.
