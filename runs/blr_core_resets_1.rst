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

Clock pins across a macro
-------------------------

The release build of release 2.1 failed the block's ``clocks`` check on four SPI register clock pins, 169.6 ps against 150 ps at the typical corner (``u_spi_slave/transmit_shift[24]`` worst), and this build has to pass it.
On a rebuild of that base to the clock tree, ``u_spi_slave/transmit_shift[16]`` and ``[24]`` hung on a leaf whose ``sg13g2_buf_4`` stood at y = 1,176 um with two more loads beside it, while they sat at y = 1,391 and 1,395 um, north of the tap memory (y = 1,223 to 1,342 um, x = 508 to 924 um).
The placement estimate gave them 126 ps at the slow corner, the router had to take their wire round the SRAM, and that is the difference to the 170 ps at typical once routed.

``flow/blr_core/cts_post.tcl`` now finds every register whose leaf driver lies across a macro (both in the macro's span on one axis and on opposite sides of it on the other) and moves it to the nearest leaf of its own tree on its own side with room for it, within 100 um.
Registers with no such leaf get an ``sg13g2_buf_4`` at their centre, fed from the nearest net of their tree on their side, or else from their own leaf, so that only the buffer's input takes the long way round; the 150 ps limit is for register clock pins.
On the rebuild the two SPI registers moved to a leaf 11 and 25 um away and read 65 ps at slow.
The first version of the step took any tree net at any distance and moved a spare flop 240 um and two SPI registers onto the SPI root net, 0.21 ns at slow, so it was stopped at the clock tree; the second left the zone port's reset synchronizer, south of zone bank 0 with its whole tree north of it, at 0.148 ns, and was stopped too.
In the final build the step gave:

.. code-block:: text

   [INFO FLW-1024] clock_side_buffer0 drives 2 sinks of clknet_4_6__leaf_zone_port_clk from clknet_4_6__leaf_zone_port_clk, 289.6 um away.
   [INFO FLW-1024] clock_side_buffer1 drives 2 sinks of clknet_5_17_0_spi_clk from clknet_0_spi_clk, 30.3 um away.
   [INFO FLW-1023] 0 clock sinks moved off leaves that cross a macro, 2 side buffers added.

The zone port's reset synchronizer then read 46 ps and the two SPI registers 49 ps at the slow corner on placement estimates, the side buffers' inputs 142 and 177 ps.

That build's block sign-off still failed ``clocks`` on one pin:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 849 s
           fail slew/func/typ_1p20V_25C: 174.09 ps (at most 150), u_lum_out/forced_value[1]$_DFFE_PN0P_/CLK; 1 of 3231 pins over

The register hung on ``clknet_5_14__leaf_tcon_clk``, a net that also drove four leaf buffers and a clock gate over about 300 um, and read 0.266 ns at the slow corner in the flow's extraction, against 0.200 ns for the next pin.
Its neighbours ``u_lum_out/forced`` and ``forced_value[0]`` sat on a leaf 13 um away.
The ECO stage now moves every register over 0.21 ns of clock slew at the slow corner to the nearest leaf of its own tree within 100 um that drives only registers and has room (``flow/blr_core/route_eco.tcl``, section CLOCK PIN SLEW); on that routed database it moved this one register.

Mutants
-------

The RTL change moved the mutant draw of ``blr_core``.
``make function-core`` on the final RTL caught 27 of 30 in the whole draw and 18 of 20 in the control draw, both over the bar.
Four survivors are release 2.0's (numbers 8, 16, 26 and 109 here, 8, 16, 27 and 111 in record blr_mutants_2), with the same faults and the same reading.
One is new to the draw, number 112, ``u_csr.tap_req`` stuck at 1.
It makes the tap memory port repeat the last host access in every cycle that the engine leaves free, which rewrites the same word with the same data or reads it again, so no value at the ports changes; the bench has no way to see it, and it stays listed.

Build and sign-off
------------------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit 2068788 on 8 threads.
The block's sign-off failed ``clocks`` alone (the pin above), the chip's failed ``levels`` for that reason with setup +0.825 ns and hold +0.441 ns, and every project check passed but the board timing sheet's.
Commit 674c08f adds the ECO stage's clock pin step and changes nothing that an earlier stage reads, so its build was not started again from synthesis.
A second clone of 674c08f took the first clone's block build, and the same ``make signoff`` there reran the ECO stage, the views, both sign-offs, the chip and the project checks in 1 hour 11 minutes:

.. code-block:: text

   [INFO FLW-1027] u_lum_out/forced_value[1]$_DFFE_PN0P_/CLK read 0.275 ns of clock slew, moved from clknet_5_14__leaf_tcon_clk to clknet_leaf_147_tcon_clk, 13.1 um away.
   PASS  clocks       16 of 16 items passed, 886 s
   SIGNOFF PASS blr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   board_timing: 3 passed, 1 failed

The board timing sheet still held release 2.0's figures, so ``make board-timing`` wrote it from that run's flat timing, and the sheet and ``runs/signoff.csv`` from the run were committed (41e2559); ``make check-board-timing`` then passed 4 of 4 on the same build.
A plain ``signoff run`` of ``blr_core`` and then ``blr_chip`` in the same clone at that commit gave SIGNOFF PASS again, 30 and 31 checks passed, ``record`` 19 of 19 at each level against the committed file.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 release build (2c69f52)
     - this build
   * - ``blr_core`` verdict
     - FAIL, ``clocks`` (169.6 ps at four SPI pins)
     - PASS
   * - ``blr_core`` setup, hold (sign-off)
     - +0.546 ns, +0.068 ns
     - +0.395 ns at ``lum_data[13]``, +0.067 ns
   * - ``blr_core`` worst clock pin slew at typical
     - 169.6 ps
     - 130.8 ps
   * - ``blr_core`` power on the workload
     - not reached
     - 14.20 mW (clock network 3.63 mW)
   * - ``blr_chip`` setup, hold
     - +0.959 ns, +0.515 ns (``--only slack``)
     - +0.819 ns, +0.439 ns
   * - chip Metal5 density
     - not reached
     - 57.52%
   * - clock insertion from the chip's ``tcon_clk`` pad, slow
     - not reached
     - 3.251 ns (block 2.687 ns)
   * - flat timing of the chip
     - not reached
     - 47 passed, bus setup +0.764 ns, data 0.966 ns behind ``lum_clk`` at fast
   * - mutants, ``blr_core`` whole and control draws
     - not reached
     - 27 of 30 and 18 of 20

The ECO stage landed the bus between 1.572 ns (``lum_data[12]``) and 1.679 ns (``lum_data[9]``) behind ``lum_clk`` at fast against its 1.57 ns bound, so the block's setup on the bus is lower than release 2.0's; it passes, and finer trims were not tried.
The chip's hold of +0.439 ns is below release 2.0's +0.483 ns and passes.

Clean-checkout run and release bars
-----------------------------------

``make signoff SIGNOFF_RECORD=--record`` then ran once without a break in a fresh clone of commit 770810e beside the locked files, with ``build`` linked to an empty folder and the flows on 8 threads.
That commit differs from 674c08f only in documents, records, the board timing sheet and ``runs/signoff.csv``.
It exited 0 after 1 hour 46 minutes, and ``git status`` showed no change in the checkout, so the sheet and the figures it wrote equal the committed ones.

.. code-block:: text

   SIGNOFF PASS blr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan_shift: 39 passed, 0 failed        reset_xcheck: 27 passed, 0 failed
   bench-lanes6: 3 passed, 0 failed       clock_insertion: 7 passed, 0 failed (block and chip)
   flat_timing: 47 passed, 0 failed       board_timing: 4 passed, 0 failed
   check_spares: 2969 passed, 0 failed    handoff: 14 passed, 0 failed
   Elapsed (wall clock) time (h:mm:ss or m:ss): 1:46:22

Every figure of the block's sign-off report equals that of the second clone above.
Of the files that the report lists as inputs, only the synthesized netlist (source paths in its attributes) and the GDS differ by hash, and the chip GDS equals the second clone's once the library and structure dates are set to zero.
``signoff run --release`` then ran on both levels in the same clone, each with its own ``--out``:

.. code-block:: text

   SIGNOFF PASS blr_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blr_chip: 31 passed; not applicable: frozen, rebuilt, faults

The kit's whole DRC deck (``run_drc.py`` with its default tables, 4 parts) ran on the second clone's chip GDS, which the clean run reproduced, in 58 minutes.
It found the same rules and counts as releases 1.0 and 2.0, compared by rule and count and not marker by marker:

.. code-block:: text

   Violated rules are : {'Pad.fR_M5', 'Pad.fR_TM2', 'Pad.fR_M4', 'Pad.fR_M2', 'Pad.kR', 'Pad.fR_M3', 'Pad.d1R', 'metal1_pin_Offgrid', 'Pad.fR_TM1'}
   Pad.fR_M2 503   Pad.fR_M3 64   Pad.fR_M4 64   Pad.fR_M5 64   Pad.fR_TM1 64   Pad.fR_TM2 97
   Pad.kR 576   Pad.d1R 4   metal1_pin_Offgrid 5120

CI (``bash .ci/run`` with an empty HOME in a fresh clone of 4dbb140, whose files differ from 770810e only in the interface specification's wording) gave ``ci: 9 passed, 0 failed``.

Not run
-------

* A timed check of the zone FIFO pointers' clear against their synchronizers' (plan, section Resets); the bench covers the zone soft reset in traffic.
