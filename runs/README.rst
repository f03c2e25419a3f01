Runs
====

One row for each run that decided something.
Slacks are in ns at the slow corner for setup and the fast corner for hold, from the flow's own reports unless the record says otherwise.
Area is standard-cell area without the SRAMs (585,579 um2).

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - synth 1
     - ``blr_core``
     - synthesis, 8 lanes
     -
     -
     -
     -
     -
     - 408,547
     - ``blr_core_synth_1.rst``
   * - place 1
     - ``blr_core``
     - detailed placement, core 1,500 um
     - 0.00 (worst +1.72)
     - 0.00
     - -1.13, ideal clocks, not repaired
     -
     -
     - 471,098
     - ``blr_core_place_1.rst``
   * - mutants 1
     - ``blr_core``
     - RTL as Yosys reads it
     -
     -
     -
     -
     -
     -
     - ``blr_core_mutants_1.rst``
   * - floorplan 1
     - ``blr_core``
     - placement on the 1,412 um core; macro placer stopped (MPL-0065), then fixed
     -
     -
     -
     -
     -
     - 473,172
     - ``blr_core_floorplan_1.rst``
   * - cts 1
     - ``blr_core``
     - clock tree, no repair, 3.57 ns deep
     - +1.55
     - 0
     - -3.15 before repair
     -
     -
     -
     - ``blr_core_cts_1.rst``
   * - cts 2
     - ``blr_core``
     - clock tree option trials
     -
     -
     -
     -
     -
     -
     - ``blr_core_cts_2.rst``
   * - cts 3
     - ``blr_core``
     - tree, repair, luminance bus, shift
     - +0.69
     - 0
     - +0.05
     -
     -
     -
     - ``blr_core_cts_3.rst``
   * - grt 1
     - ``blr_core``
     - global route, old SRAM arrangement, stopped
     -
     -
     -
     - 25,945
     -
     -
     - ``blr_core_grt_1.rst``
   * - cts 4
     - ``blr_core``
     - final tree, gate clones within 200 um
     - +0.54
     - 0
     - +0.05
     -
     -
     - 539,414
     - ``blr_core_cts_4.rst``
   * - grt 2
     - ``blr_core``
     - global route, stacks above the field buffer
     - +1.53
     - 0
     - +0.05
     - 0
     -
     - 541,874
     - ``blr_core_grt_2.rst``
   * - route 1
     - ``blr_core``
     - routed, filled, GDS
     - +0.78
     - 0
     - -0.038 (extracted, one corner)
     - 0
     - 0
     - 543,121
     - ``blr_core_route_1.rst``
   * - hold repair 1, 2
     - ``blr_core``
     - rerouted after hold repair, GDS, views
     - +0.78
     - 0
     - +0.041
     - 0
     - 0
     - 544,469
     - ``blr_core_eco_1.rst``, ``blr_core_final_1.rst``
   * - chip floorplan, route, GDS
     - ``blr_chip``
     - pads, rings, 42 pad nets, seal ring, fill, around the block
     -
     -
     -
     - 0
     - 0 router markers
     -
     - ``blr_chip_floorplan.rst``, ``blr_chip_route.rst``, ``blr_chip_pdn.rst``, ``blr_chip_gds.rst``
   * - sign-off 1
     - ``blr_core``
     - whole ``signoff run`` on final 1: 28 checks pass, electrical fails
     - +0.37 (sign-off)
     - 0
     - +0.017 (sign-off)
     - 0
     - 0
     - 544,469
     - ``blr_core_final_1.rst``
   * - electrical ECO, 2 passes
     - ``blr_core``
     - variant, not adopted: 5 slew misses at 1.17 ns remain
     - +0.34 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0
     -
     - ``blr_core_eco_2.rst``
   * - sign-off 1
     - ``blr_chip``
     - whole ``signoff run``: 22 checks pass; density, antenna data, levels, port layer open
     -
     -
     -
     - 0
     - density rules only
     -
     - ``blr_chip_checks.rst``
   * - release 1
     - both
     - ``make signoff`` from a clean checkout (commit fed3dfa): both levels SIGNOFF OPEN, ``blr_core`` 8 slew misses at 1.05 ns
     - +0.32 (sign-off)
     - 0
     - +0.030 (sign-off)
     - 0
     - 0
     - 548,110
     - ``release_1.rst``
   * - mutants 2
     - both
     - bench step for line 0 after engine soft resets; chip mutant 28 caught
     -
     -
     -
     -
     -
     -
     - ``blr_mutants_2.rst``
   * - slew trim ECO, 7 attempts
     - ``blr_core``
     - port diodes, decaps, full reroute; adopted as ``trim2``: no electrical miss
     - +0.851 (sign-off)
     - 0
     - +0.035 (sign-off)
     - 0
     - 0
     - 548,992
     - ``blr_core_eco_3.rst``
   * - chip fill 1
     - ``blr_chip``
     - block metal fill, FEOL tiles over the free die: Activ 36.2%, GatPoly 12.9%
     -
     -
     -
     -
     - GFil.g only
     -
     - ``blr_chip_fill_1.rst``
   * - sign-off 2
     - ``blr_core``
     - whole ``signoff run --record`` on the adopted block: SIGNOFF PASS, 29 checks
     - +0.851 (sign-off)
     - 0
     - +0.035 (sign-off)
     - 0
     - 0
     - 548,990
     - ``signoff_2.rst``
   * - sign-off 2
     - ``blr_chip``
     - whole ``signoff run --record``: SIGNOFF OPEN, 28 checks; GFil.g and the port layer row open
     - +1.36 (sign-off)
     - 0
     - +0.106 (sign-off)
     - 0
     - GFil.g only
     -
     - ``signoff_2.rst``, ``blr_chip_fill_1.rst``
   * - sign-off 3
     - ``blr_chip``
     - GatPoly under the bond pads; whole ``signoff run --record``: SIGNOFF OPEN, 29 checks, only the ``tool:`` port layer row open
     - +1.36 (sign-off)
     - 0
     - +0.106 (sign-off)
     - 0
     - 0
     -
     - ``signoff_2.rst``, ``blr_chip_fill_1.rst``
   * - antenna probe 1
     - ``blr_chip``
     - stricter copy of the kit's antenna deck on the chip GDS: one net, ``spi_mosi``, at 227 against 200; none after the diodes moved to the pins
     -
     -
     -
     -
     -
     -
     - ``blr_chip_antenna_1.rst``
   * - slew trim ECO, diodes at the pins
     - ``blr_core``
     - variant ``trim3``, adopted: no electrical miss, strict antenna probe clean
     - +0.847 (sign-off)
     - 0
     - +0.036 (sign-off)
     - 0
     - 0
     - 548,990
     - ``blr_core_eco_3.rst``, ``blr_chip_antenna_1.rst``
   * - sign-off 4
     - both
     - whole ``signoff run --record`` on ``trim3``: ``blr_core`` SIGNOFF PASS (29), ``blr_chip`` SIGNOFF OPEN (29, only the ``tool:`` row)
     - +0.847 / +1.356 (sign-off)
     - 0
     - +0.036 / +0.109 (sign-off)
     - 0
     - 0
     - 548,990
     - ``signoff_2.rst``
   * - release 2
     - ``blr_core``
     - ``make signoff`` from a clean checkout (commit b80bc80): every block check passes, record fails (no ``runs/signoff.csv`` at that commit), so the chip did not run
     - +0.873 (sign-off)
     - 0
     - +0.026 (sign-off)
     - 0
     - 0
     - 548,580
     - ``release_1.rst``
   * - flow 2
     - ``blr_core``
     - pins facing the pads, capture timed in shift, repairs in the flow's stages; sign-off 27 passed, slew (34 pins), one SRAM load and luminance output hold missed
     - +0.761 (sign-off)
     - 0
     - -0.141 (sign-off)
     - 0
     - 0
     - 550,380
     - ``blr_core_flow_2.rst``
   * - ECO route probes
     - ``blr_core``
     - cause of DRT-1010 found on copies of ``trim3``; only the touched nets routed again
     -
     -
     -
     -
     - 0
     -
     - ``blr_core_eco_4.rst``
   * - flow 3 with the ECO stage
     - both
     - output registers at their pins and one ECO stage (141 nets routed again); sign-off 27 passed, ``lum_data[16]`` setup, ``lum_data[15]`` hold, slew (9 pins at 1.025 ns) and two SRAM loads missed; the chip around it passed every check but levels and record
     - +0.779 / +0.817 flat (sign-off)
     - 0
     - -0.070 (sign-off)
     - 0
     - 0
     - 551,300
     - ``signoff_3.rst``
   * - release 1.0
     - both
     - ``make signoff`` from a clean checkout of a23516e in 1 h 29 min: SIGNOFF PASS at both levels (29 and 30 checks), every project check passed but the board sheet, then written from the run; ``signoff run --release`` on both levels
     - +0.709 / +1.028 (sign-off)
     - 0
     - +0.043 / +0.440 (sign-off)
     - 0
     - 0
     - 551,740
     - ``release_1_0.rst``
   * - release 1.0.1
     - both
     - ``make signoff`` from a clean checkout of da0d44a in 1 h 49 min, exit status 0: SIGNOFF PASS at both levels, every project check and the hand-off passed, no committed file changed; ``signoff run --release`` passed on both levels
     - +0.709 / +1.028 (sign-off)
     - 0
     - +0.043 / +0.440 (sign-off)
     - 0
     - 0
     - 551,740
     - ``release_1_0_1.rst``
   * - Metal5 trial
     - ``blr_chip``
     - release 1.0 block refilled with 0.7 um between its Metal5 fill shapes, chip rebuilt: Metal5 57.25% of the die against 59.05%
     -
     -
     -
     -
     - 0 density markers
     -
     - ``blr_chip_metal5_1.rst``
   * - ECO force 1
     - ``blr_core``
     - functional ECO of release 1.1 on the routed release 1.0 block: 22 flops and 76 gates by hand, 284 nets routed again; frozen, equiv, scan and the whole sign-off of ``blr_core_eco`` pass
     - +0.691 (sign-off)
     - 0
     - +0.027 (sign-off)
     - 0
     - 0
     - 555,538
     - ``blr_core_eco_force_1.rst``
   * - release 1.1
     - both releases, both levels
     - ``make signoff`` from a clean checkout of a6a9c64 in 2 h 16 min, exit status 0: SIGNOFF PASS for ``blr_core``, ``blr_chip``, ``blr_core_eco`` and ``blr_chip_eco``, every project check on release 1.1 and its hand-off passed, no committed file changed
     - +0.691 / +1.012 (sign-off)
     - 0
     - +0.027 / +0.448 (sign-off)
     - 0
     - 0
     - 555,538
     - ``release_1_1.rst``
   * - merged base, first build
     - ``blr_core``
     - release 1.1's RTL built the release 1.0 way (commit 9694531): global routing stopped with 149 resources over capacity (GRT-0116)
     -
     -
     -
     - 149
     -
     -
     - ``blr_core_grt_3.rst``
   * - merged base
     - both
     - commit 3eade0e in a clean clone, global routing adjustments 0.55, 0.40, 0.05, 0.05: routed with no violation in 39 min; sign-off FAIL on one slew net (1.199 ns at slow), 21.69 mW; chip Metal5 57.85%
     - +0.729 (sign-off)
     - 0
     - +0.039 (sign-off)
     - 0
     - 0
     - 555,925
     - ``power_1.rst``
   * - power build 1
     - ``blr_core``
     - small-buffer tree and gate clones at the registers: 14.39 mW; sign-off FAIL on clock-net fanout (122 pins) and port skew (0.539 ns)
     - +0.579 (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0
     - 513,294
     - ``power_2.rst``
   * - power build 3
     - ``blr_core``
     - gate clones over clusters of up to 24 within 200 um, buffers behind them, port and fanout fixes in the ECO stage: 13.99 mW; sign-off FAIL on 4 slew pins (1.131 ns at slow) and port skew (0.579 ns)
     - +0.587 (sign-off)
     - 0
     - +0.044 (sign-off)
     - 0
     - 0
     -
     - ``power_2.rst``
   * - power build 4, first run
     - ``blr_core``
     - ECO stage: port registers against the clock's mean, slow nets buffered at their driver, bus trail tuned both ways; output hold missed by 0.005 ns after a later repair buffered port nets
     - +0.856 (sign-off)
     - 0
     - -0.005 (sign-off)
     - 0
     - 0
     - 510,733
     - ``power_2.rst``
   * - power build 4, second run
     - ``blr_core``, ``blr_chip``
     - bus nets kept out of the later repairs: both levels SIGNOFF PASS, 14.01 mW, but chip hold +0.437 against +0.448
     - +0.782 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 510,734
     - ``power_2.rst``
   * - power build 4, third run (release 2.0)
     - ``blr_core``, ``blr_chip``
     - every bus port buffer at least ``sg13g2_buf_2``: SIGNOFF PASS at both levels, 14.01 mW, chip setup +1.087 and hold +0.483
     - +0.783 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 510,893
     - ``power_2.rst``, ``release_2_0.rst``
   * - release 2.0 rebuilt (clone of 443639f)
     - ``blr_core``, ``blr_chip``
     - SIGNOFF PASS at both levels with every figure of release 2.0 (``record`` 19 of 19); the chip extraction for the port loads
     - +0.783 (sign-off)
     - 0
     - +0.055 (sign-off)
     - 0
     - 0
     - 510,893
     - ``blr_core_ports_1.rst``, ``release_2_1.rst``
   * - spares 1
     - ``blr_core``
     - clock tree with 44 spare groups; stopped once in placement repair (RSZ-3006) on a ``dont_touch`` spare flop
     -
     -
     -
     -
     -
     - 483,596 (detailed placement, 6,946 of it spares)
     - ``blr_core_spares_1.rst``
   * - release 2.1, first build (feaeda9, global route onward at 8e58194)
     - ``blr_core``, ``blr_chip``
     - SIGNOFF FAIL on block hold (-0.002 ns, one scan input); chip setup +0.915, hold +0.380; 14.10 mW
     - +0.629 (sign-off, a bus output)
     - 0
     - -0.002 (sign-off)
     - 0 (4 before the routing adjustment)
     - 0
     - 518,204
     - ``release_2_1.rst``
   * - release 2.1, release build (2c69f52), ended at the stop
     - ``blr_core``, ``blr_chip``
     - block sign-off: ``slack`` passed, ``clocks`` failed (169.6 ps at four SPI clock pins); chip ``--only slack``: setup +0.959, hold +0.515
     - +0.546 (sign-off, a bus output)
     - 0
     - +0.068 (sign-off)
     - 0
     - 0
     -
     - ``release_2_1.rst``
   * - resets 1, SPI release from the core domain (2216775)
     - ``blr_core``
     - clock tree; stopped there, -14.99 ns from ``spi_cs_n`` into the new synchronizer, then early run ``constrained`` failed for want of a bound within 10 ns
     - -14.99 (flow, clock tree)
     -
     - +0.03 (flow)
     -
     -
     -
     - ``blr_core_resets_1.rst``
   * - resets 2, frame validity flag (da7fd2f)
     - ``blr_core``
     - clock tree; early run passed; stopped there, the step for sinks across a macro had moved a spare flop 240 um and SPI registers onto the SPI root net (0.21 ns of clock slew at slow)
     - +1.70 (flow, clock tree)
     -
     - +0.05 (flow)
     -
     -
     -
     - ``blr_core_resets_1.rst``
   * - resets 3 (4cd0610)
     - ``blr_core``
     - clock tree; stopped there, the zone port's reset synchronizer across zone bank 0 with no tree net in reach (0.148 ns at slow)
     - +1.70 (flow, clock tree)
     -
     - +0.05 (flow)
     -
     -
     -
     - ``blr_core_resets_1.rst``
   * - resets 4 (clean clone of 2068788; ECO stage onward at 674c08f)
     - ``blr_core``, ``blr_chip``
     - SIGNOFF PASS at both levels after the ECO stage's clock pin step (2068788 alone failed ``clocks`` on one pin, 174 ps); every project check passed once the board timing sheet was written from the run
     - +0.395 (sign-off, ``lum_data[13]``)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0
     - 519,299
     - ``blr_core_resets_1.rst``
   * - resets 5 (clean clone of 770810e)
     - ``blr_core``, ``blr_chip``
     - SIGNOFF PASS at both levels from a clean checkout in 1 h 46 min, checkout unchanged, every project check passed; ``signoff run --release`` passed on both levels
     - +0.395 (sign-off, ``lum_data[13]``)
     - 0
     - +0.067 (sign-off)
     - 0
     - 0
     - 519,299
     - ``blr_core_resets_1.rst``
   * - antenna 1, SRAM diodes (clean clone of 9eef6fa)
     - ``blr_core``, ``blr_chip``
     - SIGNOFF PASS at both levels; project checks failed: GDS antenna check (two nets at 200.6 and 203.8 at both levels), spare spread (84 SRAM diodes in the halos) and the board timing sheet
     - +0.406 (sign-off)
     - 0
     - +0.071 (sign-off)
     - 0
     - 0
     - 529,476
     - ``blr_core_antenna_1.rst``
   * - antenna 2, margin diodes (4b65a80, ECO stage onward on antenna 1's detailed route)
     - ``blr_core``, ``blr_chip``
     - SIGNOFF PASS at both levels, chip setup +0.810 ns and hold +0.473 ns; GDS antenna check 0 markers on block and chip; every project check and the hand-off passed once the board timing sheet was written from the run; ``signoff run --release`` passed both levels, ``record`` 19 of 19
     - +0.407 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0
     - 529,705
     - ``blr_core_antenna_1.rst``
