Trevally-BLR design review
==========================

The plan was reviewed against the requirements before design work began, by working concrete cases through it.
R1 to R11 come from the first round, on ordinary operation, on limits, errors and mode changes, and on budgets.
R12 to R15 come from a second round on the plan, in which nothing was run.
E1 to E5 come from a reading of the release 1.1 change (forced luminance as a functional ECO) against the requirements, the specification and the release 1.0 RTL, before the change was made.
P1 to P5 come from a reading of the release 2.0 work order (power recovery on a new base) against the requirements, the plan, the release 1.1 repository and the power breakdown of the release 1.0 block, before the work began.
Every finding below was fixed in the plan, and the last column names the test or run that covers it.
The bench runs are ``+test=NAME`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - In scan shift, soft reset bits, reset synchronizer stages and ``spi_cs_n`` high clear flops asynchronously, so chains through them lose data.
     - ``test_mode`` bypasses every reset synchronizer and masks the soft bits and ``spi_cs_n``, so every reset follows ``rst_n``, which the tester holds high. The bypass is listed as a shift-only crossing.
     - scan shift simulation through all eight chains with all-0, all-1 and alternating patterns on the placed block (``make check-scan``, in CI)
   * - R2
     - high
     - An SPI frame reset released through a synchronizer on ``spi_sclk``, which runs only during transfers, loses the first command bits, and a ``spi_cs_n`` reset could clear a command the core has not yet taken.
     - SPI flops are cleared directly by ``spi_cs_n`` high or ``rst_n`` low and released by recovery against ``spi_clk``. Command, address and data are held in the bridge outside the frame reset. Read data is taken on an acknowledge synchronized in the SPI domain during the dummy byte.
     - bench ``spi``: minimum ``spi_cs_n`` to first edge, back-to-back transfers, a transfer right after ``rst_n`` ends, ``spi_cs_n`` rising right after the last bit; sign-off recovery and removal on ``spi_clk``
   * - R3
     - high
     - A short or long burst, a reset mid-burst or one stray byte leaves the level count misaligned in every later frame, and a misaligned engine start lets zone bank writes meet engine reads.
     - Byte phase and level count restart at every frame start. Short fields are discarded, excess bytes and bytes during an engine run are dropped, each with a flag. The zone writer is under the zone soft reset.
     - bench ``zone_rules``: short burst, long burst, ``rst_n`` and zone soft reset mid-burst, a stray byte, each followed by a correct field and the flag read over SPI
   * - R4
     - high
     - Levels that end late in the blank let the vertical pass overwrite the single field buffer, and the residual pass corrects it only about ten lines into the next frame, so those lines show vertical-only values and line 0 misses its latency.
     - The vertical and residual passes are fused tile by tile in the same accumulators, so each field word is written once and final. Line 0 is prepared from line timing.
     - bench ``late_field``: a level transfer ending in line 1110, lines of the next frame checked against the model, line 0 latency measured
   * - R5
     - medium
     - One lit zone on black gives a small negative cubic value beside it, which wraps from -1 to 1023, a bright stripe.
     - Column values keep signed headroom, and pixels are clamped to 0 to 1023 after rounding.
     - bench ``filters`` with the cases ``single_zone`` (every vertical phase, every horizontal phase) and ``step``
   * - R6
     - medium
     - With engine priority and a tap read every cycle, SPI tap writes wait for the whole run and later writes overwrite the held word, so taps are lost.
     - The engine reads one tap word for two taps and leaves every other cycle free. The worst SPI wait is stated.
     - bench ``taps_during_engine``: a full tap load overlapping an engine run, every tap read back, and the next field checked with the new taps
   * - R7
     - medium
     - A two-word window in the residual pass needs two new words in one cycle between tap rows, so the pass stalls or reads wrong operands.
     - The dx order in each tap row is -2, -3, -1, 0, 1, 2, 3.
     - bench ``filters`` with the case ``random_taps``, bit-exact against the model, and ``FIGURE field_cycles`` against 256 x 99 step cycles
   * - R8
     - medium
     - An uncentred vertical formula moves the field by 12 rows, and the horizontal and residual offsets were unwritten.
     - Centred and clamped formulas for all three passes. Clamped rows share one bank read, and rows 30 and 31 are never read.
     - bench ``filters`` with the cases ``impulse_h``, ``impulse_v``, ``impulse_r`` and ``edges``
   * - R9
     - high
     - The luminance pads rise more slowly than they fall, so with a shared tree and 5% OCV hold against ``lum_clk`` at the pins fails at both corners, which only flat chip timing shows.
     - ``lum_clk`` comes from a tree branch about 0.7 ns ahead of the output registers, so data lags the clock by at least 0.5 ns at the pins.
     - flat timing of the assembled chip on final netlists and parasitics (``make flat-timing``, release 1.0): data trails ``lum_clk`` by at least 2.65 ns at slow and 0.94 ns at fast, hold +2.21 and +0.43 ns (Trevally-BLR board timing sheet)
   * - R10
     - high
     - With minimum input delay 0 and about 1.45 ns of insertion at fast, the line and frame start inputs miss hold by about 1.4 ns and the zone port by 0.3 ns, which block budgets counted from the mean arrival would hide.
     - Block port budgets are derived from the chip and timed against the clock pin with the pads' delays, so the block repairs hold at its inputs.
     - ``blr_core`` sign-off with those budgets (hold met at every corner), and flat timing of the assembled chip (release 1.0): line and frame start hold +2.10 ns at slow and +0.83 ns at fast
   * - R11
     - medium
     - Twelve luminance pads and their supplies fill the east edge to its north end, far from the output registers.
     - 13 TCON signals and three I/O supply pads on the south edge, the other 12 luminance pads with their I/O supply pads on the east edge, every block pin facing its pad, the psum stack 40 um from the east edge, and each output register placed at its pin.
     - pin check of the placed block in CI against the pad ring table, the pad list, and flat timing of the luminance outputs (release 1.0: setup +1.00 ns at slow)
   * - R12
     - high
     - Frame start arrives with 1,000 of 2,880 bytes in. The other 1,880 arrive during active lines, are stored as the start of a new field, and the next complete burst then scrambles the field.
     - Bytes are taken only in the blank while the engine is idle, and the byte phase and level count also restart at the start of line 1080.
     - bench ``zone_rules``: that exact sequence, followed by a complete burst whose field is checked line by line
   * - R13
     - medium
     - The first four column values of line 0 are formed after line 1079, before the engine writes the new field, so line 0 starts with columns of the old field.
     - The line-0 columns are formed again whenever the engine completes a field.
     - bench ``late_field``: field A shown, field B completing in line 1110, line 0 checked against field B
   * - R14
     - medium
     - One IOVDD pad serves 22 fast outputs on the south and east edges, so a simultaneous transition of most outputs can dip the I/O supply by several hundred millivolts through one bond wire.
     - I/O supply pads go among the luminance pads on both of their edges: one IOVDD and two IOVSS on the south edge, two of each on the east edge, so ``lum_data[9:8]`` move to the east edge. The east edge's core supply pads move to the west edge.
     - pad list, and the switching estimate with 2 nH a lead and the rail resistance round the ring (``make sso``): worst pad 0.18 V, bound 0.33 V. The same model gives the first plan's ring 0.28 V, where the lumped count of this finding gave 0.65 V
   * - R15
     - high
     - The shift constraints held ``scan_en`` at 1, so no mode timed the capture cycle. In capture (``test_mode`` 1, ``scan_en`` 0) the clock muxes put the zone and SPI domains on ``tcon_clk``, and every crossing becomes a path between two branches of one tree. A crossing whose capture branch is later than its launch branch by more than its data path fails hold, so good dies fail their capture patterns while both modes sign off clean.
     - ``scan_en`` is left free in the shift constraints of both levels, with ``test_mode`` at 1, so one mode times shift and capture. The flow repairs hold in that mode as well as in func, at both corners, in one database.
     - sign-off of the shift mode on both levels, setup and hold at slow and fast (release 1.0: ``blr_core`` hold +0.043 ns at fast, flat chip +0.043 ns); the chip of sign-off 4 failed it by 0.73 ns at slow and 0.51 ns at fast
   * - E1
     - high
     - New flops hung on the nearest clock leaf: near the SPI pins that leaf is ``spi_clk``, which stops between transfers, so ``ENABLE`` never sets; near the output registers it is behind ``u_hinterp/u_output_gate``, which is closed in the line start cycle; and an ungated leaf that already has eight sinks breaks the fanout limit.
     - Each new flop goes on an ungated ``tcon_clk`` leaf with fewer than eight sinks, found by tracing every leaf to the clock pin through buffers only, or on a new leaf buffer on an ungated branch.
     - the ECO record's sink list (12 flops on 8 existing leaves, at most 8 sinks each, and 10 on two new leaf buffers of 5 sinks), and the sign-off clocks and electrical checks of ``blr_core_eco``
   * - E2
     - high
     - Editing ``rtl/`` and ``signoff/blr_core.toml`` in place loses the release 1.0 start and its sign-off, since ``rtl`` would compare the old layout with the new RTL, and a start rebuilt from history fails in a shallow clone.
     - ``rtl/``, ``tb/``, ``tests/``, the constraints, the flow and both release 1.0 configurations stay. The change is a set of patches in ``eco/`` applied to a copy, with configurations of its own whose frozen starts are built in the same run.
     - ``make signoff`` giving SIGNOFF PASS for ``blr_core``, ``blr_chip``, ``blr_core_eco`` and ``blr_chip_eco`` in one run (record release_1_1)
   * - E3
     - medium
     - A write in the cycle of a line start cannot be set up at the ports, because the request crosses a synchronizer and its core cycle moves by one with the phase of ``spi_sclk``.
     - The rule at the ports is a window: a 56th bit 3 core cycles or more before the line start edge applies from that line, one after the edge from the next, and one between from either. The cycle rule stays in the design plan.
     - bench ``force``: the 56th bit swept in one-cycle steps across the window at two ``spi_sclk`` phases, every line wholly forced or wholly field; assertion ``line_forced_state``
   * - E4
     - medium
     - Two points of margin on every density bound cannot be had, because Activ stands at 36.24% against its 35% minimum and the change can only lower it.
     - Two points below the Metal5 maximum only, every other bound met, and the figures of release 1.0 and 1.1 stated.
     - the density figures of the release 1.1 chip in the pad ring document, after the Metal5 fill of the block was spaced wider (record blr_chip_metal5_1)
   * - E5
     - medium
     - Repairs on the new loads resize start drivers, and the legalization then moves them, so frozen placement fails.
     - Repairs add buffers only, with every start net held by dont_touch, and the stage stops if a start cell changed its master or site.
     - the frozen placement check of ``blr_core_eco`` with an empty ``except`` list
   * - P1
     - high
     - A power goal missed after three attempts stands in ``signoff/pending``, so ``blr_core`` is SIGNOFF OPEN, ``blr_chip`` is OPEN through ``levels``, and no ``--release`` run can pass.
     - The outcome of a miss is stated in advance. The block is OPEN on the power row alone, and the README then says that release 2.0 is not signed off for want of its power goal and that release 1.1 remains the signed-off release.
     - the ``goals`` check with ``power_mw`` at most 15.0 mW in ``signoff/blr_core.toml``, passed at 14.01 mW in the release run (record release_2_0), and the README's statement of what is signed off; the goal was met, so no pending row was needed
   * - P2
     - high
     - The 0.7 um Metal5 fill spacing lived only in the ECO stage's fill rules, so a base built the release 1.0 way takes the chip back to 59.05% Metal5 against the 58% aim, while chip DRC still passes.
     - The spacing is the block's own fill setting (``flow/blr_core/fill.json``), and the chip's Metal5 density is measured on the merged base before any power change.
     - the chip's Metal5 density on the merged base (57.85%, record power_1), on the first power build (57.95%) and in the release run (57.87%, record release_2_0)
   * - P3
     - high
     - A drive-1 clock gate clone on eight registers spread over 150 um of wire carries about 45 fF and gives about 190 ps at the clock pins against 150 ps.
     - A clone drives its registers directly only up to 8 registers and 30 fF of estimated load (about eight registers within 40 um). A larger cluster gets one ``sg13g2_buf_2`` for each group of up to 8 registers behind its clone, and any clone whose slew at the slow corner still exceeds 180 ps after the tree gets a buffer too.
     - the sign-off ``clocks`` check at the typical corner (worst 142.4 ps in the release run) and the ``electrical`` check at the slow corner, whose fanout items failed in the first power build on buffers behind clones that drove 16 registers (records power_2 and release_2_0)
   * - P4
     - medium
     - The mutant draw catches 26 of 30 at release 1.1, exactly the bar, and the bench is locked, so a new gate enable drawn and held open changes only power, no run catches it, and ``mutants`` fails.
     - A new gate's enable is its registers' only load condition, idle logic is held by not loading its registers, and each RTL measure passes the mutants check before it lands.
     - ``signoff run --only mutants`` on each RTL measure and in the release run. Release 2.0 changes no RTL (record power_1), so the draw is that of the merged base, and the release run caught 26 of 30 and 19 of 20 control mutants (record release_2_0).
   * - P5
     - medium
     - A clone of release 1.0.1's or 1.1's commit beside release 2.0's locked files fails the lock check on ``tb/blr_tb.sv`` in every configuration, and the chip's ``levels`` check with it.
     - The record of release 2.0 says so and says what a rebuild in a clone of its own gives, and the README gives each commit with its commands.
     - the lock check of clones of da0d44a and f4c81fa beside release 2.0's locked files, seen failing on ``tb/blr_tb.sv`` in all four configurations (record release_2_0), and the README's rebuild commands

Release 2.1 work order: spare cells and block port loads from the chip
----------------------------------------------------------------------

One reviewer, reading only, on the work order, the requirements, the plan, the release 2.0 repository and the sign-off command's help.
Each finding was checked against the files named and the work order was fixed before it was filed.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix in the work order
     - covered by
   * - S1
     - high
     - Chip-derived output loads (about 50 to 70 fF) fall below the sign-off port entry ``"*"`` at 100 fF, which a later entry can only tighten, and ``set_input_transition`` on a block input meets no pad, so the ``sdc`` check fails on every port at CI's first early run.
     - The sign-off port entries follow the same table as the SDCs, ``"*"`` at its smallest load, and the inputs keep ``set_driving_cell`` with a kit buffer chosen against the pad's slew.
     - ``make early-core`` on a placed block with the new constraints before the full build. It failed twice on the drivers: with a driver on ``"*"`` the check held every input to that one driver, whichever way a later entry differed, so ``"*"`` now carries the smallest load (53 fF) and no driver, and every input is named with its own. Then ``sdc`` 24 of 24 passed, and a trial with one entry raised to ``sg13g2_buf_4`` and 56 fF failed it as it should. The first build's block sign-off passed ``sdc`` 24 of 24, and the early run passed it again with the hold-safe drivers that replaced ``sg13g2_buf_1`` (record blr_core_ports_1)
   * - S2
     - high
     - Block and chip bus hold within 0.1 ns cannot hold, since the block's -1.35 ns minimum output delay allows a parent 0.85 ns of ``lum_clk`` lag, and a bus trail tuned on the new loads can cost the chip's setup, whose worst path is on the bus.
     - No agreement target. The budget stays as the block's contract, the record splits the gap per output, and the chip's trail stays at release 2.0's 0.954 ns.
     - the per-output table of record release_2_1. On release 2.0's final block the chip's loads read 0.039 to 0.056 ns more trail than 0.1 pF, because the ``lum_clk`` port buffer is a ``sg13g2_buf_1``, so the ECO stage's bound moved from 1.505 ns. The first build at 1.545 ns, without the ``sg13g2_buf_2`` floor, gave the chip 0.924 ns of trail, setup +0.915 ns and bus hold 0.018 ns lower on ``lum_data[15]``; the bound is now 1.57 ns with the floor kept. The release build's table is still to come
   * - S3
     - high
     - A spare ``sg13g2_slgcp_1`` with its output open reaches the gate cloning of ``cts_pre.tcl``, which walks the loads of every gate output, so the flow stops or the fixed spare is moved to a cluster centre.
     - Every step that selects cells by master or function skips ``spare_*``, and the flow runs to the clock tree on the first floorplan with spares.
     - the flow to the clock tree with spares (record blr_core_spares_1), in which the cloning skipped the six spare gates; the same run stopped in placement repair (RSZ-3006) on a ``dont_touch`` spare flop, which led to spare flops without ``dont_touch``. The project's spare check (``make check-spares``) passed 2,969 items on the first build's final database after failing on a copy without ``spare_g48_sdfrbpq0``
   * - S4
     - high
     - The metal-only fix's ``[frozen]`` setting as first written excepted ``spare_*`` under ``base_layers``: the ``except`` matches no change in a metal-only fix and fails, and one that did match would hide a moved or resized spare.
     - ``keep`` of ``base_layers``, ``pins``, ``pin_order`` and ``outline`` with no ``except``; spares only ever excepted under logical items.
     - the setting in the blr_core integration notes (section Spare cells and metal-only fixes), read against the command's help on ``frozen``; it has not been run, since no fix exists yet
   * - S5
     - medium
     - About 100 ungated spare flops, each with its clock pin and its share of the tree at the full rate, could take 0.5 to 0.9 mW of the 0.99 mW left under the 15.0 mW goal.
     - The number of spare flops is sized against the goal from the tree database's estimate before routing.
     - the clock power of the tree database with and without spares (record blr_core_spares_1): 55 spare flops draw 0.228 mW and their share of the leaf buffers 0.087 mW on the first build's tree database; that build's sign-off gave 14.10 mW against release 2.0's 14.01 mW, and its ``goals`` check passed

Reset faults after release 2.0
------------------------------

Three faults in the reset structure were shown with failing cases at the ports of release 2.0's RTL, which release 2.1 keeps.
Each was checked against the RTL and the constraints named, and the plan's Resets section was fixed before the RTL.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - ``rst_n`` low for 40 ns just after the command byte of a read, with ``spi_cs_n`` held low: the frame reset ended with ``rst_n``, the slave took the rest of the frame as a new command, and a write of 0x22222222 reached tap word 0xAB, which keeps it through every reset. The SPI registers, the bridge's held command, address and data among them, also left reset at ``rst_n`` against a running ``spi_sclk``, and the crossing entry and constraints rested on a promise about ``spi_sclk`` that the interface does not make.
     - A frame validity flag in the slave: ``select_seen``, cleared while ``spi_cs_n`` is high, and ``frame_valid``, cleared by ``rst_n``, let an edge act only if it is a frame's first or follows valid edges with no ``rst_n`` between. In a cut frame every SPI register then either has its reset value at its input or is blocked by the flag, so a release next to an edge changes nothing that acts, which the crossing entry and the SDC note on ``rst_n`` now state. A release from the core domain after a synchronized ``spi_cs_n`` was tried first and dropped, since ``spi_cs_n``'s 21.35 ns input delay on ``spi_clk`` leaves that crossing no bound within the 10 ns limit.
     - bench ``spi`` at both levels and ``make bench-lanes6``: five frames cut by ``rst_n``, each followed in the same frame by a transfer that must do nothing, ``spi_miso`` held at 0 for the rest of each, and the next transfer. On the old RTL it fails with ``address 0x01ab reads 0x22222222, expected 0x11111111``. Sign-off ``crossings`` and ``constrained`` of the build in record blr_core_resets_1
   * - F2
     - medium
     - A zone soft reset (``CONTROL`` = 1, then 0) while the engine runs: ``FIELD_CYCLES`` reads 0 for that field, because the field timer sat under the zone reset and the registers copied it at the field's end.
     - The field timer moves into ``blr_csr`` under ``rst_n`` alone, started by the zone writer's first level pair. No other register that ``rst_n`` alone clears copies a value held under a soft reset; the status flags and ``FIELD_COUNT`` take one-cycle events, which the soft resets clear to 0.
     - bench ``zone_reset_field`` at both levels and with 6 lanes: 31,118 cycles with 8 lanes and 37,455 with 6, within 4 cycles of the same field without the soft reset. On the old RTL it fails with ``FIELD_CYCLES reads 0 after a zone soft reset in the engine run``
   * - F3
     - high
     - ``CONTROL`` = 2 during an active line: the luminance output registers were cleared through the whole engine reset tree, a path that no timing check sees because clear arcs are off, so ``lum_valid`` and the data bits could change inside the TCON's setup window one by one.
     - The output registers stay under the core reset and clear on the engine reset bit at the next clock edge, so the pins change only on timed paths. The zone FIFO pointers are the other soft reset registers that a second domain samples; their samplers are under the same soft reset, which the plan states with its untimed margin.
     - bench ``engine_reset_lum`` and a monitor in every test that allows one change of ``lum_valid`` and ``lum_data`` at each rising edge of ``lum_clk`` and none elsewhere. On the old RTL it fails with ``changes 2 times at the rising edge of lum_clk``. Sign-off ``slack`` at both corners and flat timing of the chip time the bus from its registers
