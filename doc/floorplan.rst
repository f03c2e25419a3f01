blr_core floorplan and layout
=============================

``blr_core`` is placed as a square core of 1,412 um with the ten SRAMs around a central lane region.
The floorplan follows the data flow: zone levels enter at the north, the lanes read the zone and partial-sum banks from both sides, and the field buffer feeds the interpolators and output registers next to the south pins.

Floorplan
---------

The die is 1,432.32 x 1,436.40 um and the core 1,412.16 x 1,413.72 um (2,942 sites of 0.48 um by 374 rows of 3.78 um).
Every SRAM pin lies on Metal2 along one long edge, so the macros are placed R0 (pins down) or MX (pins up) and never rotated.

.. list-table::
   :header-rows: 1

   * - SRAM
     - place
     - orientation
   * - ``zone_bank0`` to ``zone_bank3``
     - west stack, 40 um from the west edge
     - R0, MX, R0, MX from the top
   * - ``psum_bank0`` to ``psum_bank3``
     - east stack, 40 um from the east edge
     - R0, MX, R0, MX from the top
   * - ``tap_mem``
     - north centre, top edge 80 um below the core edge
     - R0
   * - ``field_buf``
     - south centre, 60 um above the core edge
     - R0

Each stack is two pin-facing pairs.
The channel between the pins of a pair is 170 um, which leaves 23 rows for the bank registers between two halos.
The backs of the pairs are 80 um apart, which is two halos.
Between the stacks the lane region is about 500 um wide.
The top edge of every SRAM lies on the row grid, and its left edge on the site grid.

The stacks end above the field buffer.
The lowest bank SRAMs start at y = 441 um and the field buffer ends at y = 408 um, so every wire from the lanes to the south can cross the full width of the core there.
With the stacks beside the field buffer, as on the earlier 1,500 um core, only two 41 um channels were left on this core and global routing overflowed.
The interpolators and output registers sit beside and under the field buffer, below the stacks.

Every SRAM has a hard placement blockage 40 um beyond its outline as its halo, so no cell sits in a channel mouth.
Narrower halos between stacked SRAMs have overflowed in global routing on this kit.
The halos are made after the flow's macro placer, which otherwise counts each SRAM twice (inside its blockage) and stops with MPL-0065.
The 40 um between each stack and the core edge lies inside the halos, so the wires to the east luminance pins pass beside the partial-sum stack.
After global routing, the three rows of each halo next to the SRAM's pin edge are cut around the SRAM input diodes (Repairs), so that only those diodes stand in a halo.

Pins
----

Every signal pin faces its pad.
``flow/blr_core/io_pins.tcl`` reads the pad ring table that the chip's floorplan also reads (Trevally-BLR pad ring, section Edges), and puts each pin opposite its pad's centre with the block at its place in the die, (373.92, 371.70) um.
Pins within 20 um of a block corner keep that distance.
North and south pins are on Metal4, east and west pins on Metal3, on the routing tracks.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - south, west to east
     - ``lum_data[0]`` to ``lum_data[3]``, ``tcon_frame_start``, ``tcon_clk`` (at 666 um, 50 um west of the middle), ``tcon_line_start``, ``lum_clk``, ``lum_valid``, ``lum_data[4]`` to ``lum_data[7]``
   * - east, south to north
     - ``lum_data[8]`` to ``lum_data[19]``, from 20 um to 1,416 um
   * - north, west to east
     - ``zone_clk``, ``zone_valid``, ``zone_data[0]`` to ``zone_data[7]``
   * - west, south to north
     - ``scan_en``, ``test_mode``, ``rst_n``, then ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``

The luminance bus has less than half a cycle from its registers to the TCON, so each output register starts next to its pin after global placement (``flow/blr_core/gpl_post.tcl``) and the detailed placer legalizes it there.
In the first run with these pins the placer had pulled eight of the east edge's output registers to the interpolators, up to 800 um short of their pins.

Power grid
----------

* Metal1 follow-pins on every row.
* TopMetal1 straps, 4 um wide at a pitch of 75.6 um, VDD and VSS alternating; they are the block's supply pins, joined at the chip level from TopMetal2.
* Metal5 straps across every SRAM, 2 um wide at a pitch of 12 um, joined to the SRAM's Metal4 bars (``VDD!``, ``VDDARRAY!``, ``VSS!``) and to the TopMetal1 straps.

Signals route on Metal2 to Metal5.
The block has no TopMetal2.

Utilization
-----------

We take utilization as cell and SRAM area over core area.
The clock tree and timing repair add up to 20% of cell area, and about 70% cell density in the area outside the halos is the most that routes on four signal layers.
The placement check holds the cells to 0.70 of the core outside the SRAMs and halos divided by 1.2, which is 55.7% utilization on this core.

The core was fixed at RTL freeze for 53% utilization.
After scan replacement, resizing and detailed placement on the 1,500 um core the cells took 471,098 um2, so with the SRAMs the block needs

   (471,098 + 585,579) um2 / 0.53 = 1,993,730 um2, a square of 1,412.0 um.

On the grid that is 2,942 sites (1,412.16 um) by 374 rows (1,413.72 um), 1,996,399 um2.
The die keeps margins of 10.08 um (21 sites) and 11.34 um (3 rows), so rows start on a multiple of the row height from the die origin and the core edges lie on the track grids.
At detailed placement on the new core the cells take 473,172 um2, 53.0% of the core.

Scan
----

Flops are replaced by scan flops right after the floorplan, ahead of the power grid.
After global placement the scan flops are stitched into eight chains of equal length.
Chain i starts on ``zone_data[i]`` with registers of the zone clock domain, runs through a vertical strip of the core from north to south, and ends on the register that drives ``lum_data[i]``, whose port is the scan output.
The SPI registers stay together behind at least one core register, so a chain never joins the zone and SPI domains directly, and the one falling-edge register comes first in its group.
The scan enable of every chain is ``scan_en``.

Spare cells
-----------

From release 2.1 the base layers carry spare cells, so that a small fix to the function can be made in the metal layers alone.
The flow adds them right after the rows are cut around the halos (``flow/blr_core/spare_cells.tcl``, ``POST_TAPCELL_TCL``), from the plan in ``flow/blr_core/spare_plan.txt``, so they are fixed before global placement and the placer works around them.

We size the mix from the fixes that this design is likely to need.

.. list-table::
   :header-rows: 1

   * - fix
     - cells it takes
   * - a new CSR register bit with reset, and its read-back bit
     - one scan flop (reset tie lifted onto the core reset), one ``mux2`` for the load enable, one ``nor2`` or ``nand2`` on an existing address decode, one ``a22oi`` into the read-back OR and one inverter
   * - a status flag set in the output stage or engine control and cleared by a write
     - one scan flop, one ``a21oi`` and one inverter for set and hold, one ``nand2`` for the clear decode, and the read-back as above
   * - an extra term in a load or valid condition, or its polarity
     - one ``nand2`` or ``nor2`` with an inverter, an ``a21oi`` or ``o21ai``, or an ``xor2``, and a ``buf_2`` or ``buf_4`` where the new term's net is long

Two mixes follow from that.
A common group has one ``sg13g2_sdfrbpq_1`` (the design's own scan flop with reset), one each of ``inv_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``mux2_1`` and ``buf_2``, and two tie cells, 9 cells and 36 um of row.
A control group takes a register fix with its read-back and a new gated register group: two scan flops, two ``inv_1``, two ``nand2_1``, one each of ``nor2_1``, ``a21oi_1``, ``a22oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``buf_4`` and ``slgcp_1``, and four tie cells, 18 cells in two rows of up to 45 um.

* Every input of a spare is tied. A group's ``sg13g2_tiehi`` takes the flops' reset pins and fills up to eight loads with gate inputs, and ``sg13g2_tielo`` cells take the rest and the flops' data pins, eight loads each, so no tie net passes the Liberty fanout limit. A fix lifts a tie with a metal edit.
* Gate outputs are left open.
* Spare flops are clocked from the ``tcon_clk`` root, ahead of every clock gate, so the tree builder gives them leaves of the ungated tree and a fix finds a clock already there. The scan stitching picks them up like any other scan flop, so shift tests them and full scan holds.
* Cells are named ``spare_gNN_KINDk``, for example ``spare_g07_nand20``, and tie nets ``spare_gNN_tie_hi0`` and ``spare_gNN_tie_loK``.

Control groups go first, two below the tap memory (CSR and SPI bridge, whose cells the placer put around (593, 1183) um in release 2.0), two at the centre of the lane region between the second SRAMs of each stack (engine control), and one on each side of the field buffer (interpolators and output stage).
Common groups then cover the rest by a greedy cover of sample points on the free rows, every fifth row and every 25 um: each group goes where it reaches the most points still out of reach, until every sample lies within 134 um of a group's centre.
Any point of a row lies within 16 um of a sample, so every place where a cell can stand is then within 150 um of a group.
In the first run with spares the cover stopped at 150 um on the samples themselves, and the spare check found 42 cells between 150 and 158 um from a group.
That distance keeps a fix's new wire well under a millimetre.
Groups keep 15 um from the core edge and stay out of the halos and out of the mouth of each channel between two halos of a stack, 50 um either side of its open end, where the bank registers' wires leave.
The standard cell area is split by the halos into the lane region, four bank channels, the north strip and the two regions beside the field buffer, and each needs its own groups, so the cover takes 43 common groups where an open area of the same size would take about 25.
That gives 49 groups and 495 cells, 1.6% of the 30,710 cells of synthesis against the usual 1%, and 55 spare flops.
We keep the 150 um rather than fewer groups, because the channels and strips are where a fix would otherwise need the longest new wires.
The spare check holds every placed logic cell to that reach. Antenna diodes are left out, because they carry no function for a fix to change, and the SRAM input diodes stand in the halos, up to 171.4 um from a group (record blr_core_antenna_1).

Every spare is placed ``FIXED``.
Gates, tie cells and tie nets are also ``dont_touch``, so no repair, resize, buffering or ECO step changes them.
Spare flops cannot be: a spare flop's scan input hangs on a register output that the design also uses, and the resizer stopped (RSZ-3006) rather than buffer such a net with a ``dont_touch`` load in the first run with spares.
They keep their fixed place, no step in the flow selects them for sizing, and the spare check compares their masters and places at the end.
The supplies of the spares are joined in the same script, because the grid's global connections skip ``dont_touch`` instances.

Every flow step that selects cells by master or function was read for the spares:

.. list-table::
   :header-rows: 1

   * - step
     - what it does with spares
   * - clock gate cloning (``cts_pre.tcl``)
     - skips ``spare_*``, since a spare gate has no loads and is fixed
   * - scan stitching (``scan_stitch.tcl``)
     - stitches the spare flops with the others, by place
   * - repairs in every stage and the ECO stage
     - leave ``dont_touch`` spares alone; spare flops sit on no timing path of the functional mode
   * - leaf slew fix (``cts_post.tcl``)
     - looks only at clock nets, which no spare gate drives
   * - port register and bus steps of the ECO stage
     - trace from the ports, so reach no spare; spare flops count in the mean register arrival, as in sign-off
   * - clock power report (``clock_power.tcl``)
     - skips ``spare_*`` gates
   * - floorplan and scan checks, scan shift simulation
     - count spare flops as scan registers in their chains

Clock tree
----------

One tree runs from ``tcon_clk`` to every register, clock gate and SRAM.
The zone and SPI trees hang behind their clock muxes, which select ``tcon_clk`` in test mode.
The budget for the block's tree is 2.8 ns at the slow corner, from the pin to the deepest register or SRAM.

* Before the tree is built, the port buffer of ``lum_clk`` is taken off the ``tcon_clk`` net, because the tree builder skips a root net that already drives a buffer (CTS-0105).
* Clock gates are cloned, one clone at the centre of each cluster of at most 24 registers within 200 um (width plus height), 224 clones in all. A kit gate has drive strength 1, so a clone drives its registers with no buffer only where there are at most 8 (the Liberty fanout limit) and their clock pins and an estimate of the wire stay within 30 fF (about eight registers within 40 um, or six within 75 um), which holds the slew near 125 ps at the typical corner. Otherwise the clone drives one ``sg13g2_buf_2`` for each group of up to 8 registers, and those switch only while the gate is open. The tree builder leaves all these nets alone (``set_cts_config -skip_nets``).
* The tree above the gates is built with clusters of 8 (Liberty's fanout limit) within 100 um, 200 um between branch buffers, no latency balancing, no obstruction avoidance and no dummy loads. The balancing strung ``delaybuf`` chains of up to 2.4 ns in front of the zone clock mux, and the avoidance lined the branch buffers up along a halo.
* The builder's buffer list holds ``sg13g2_buf_2``, ``_4`` and ``_8``. Branches take ``sg13g2_buf_8`` and leaves the smallest buffer whose capacitance limit covers the cluster. Left to its default, the builder took ``sg13g2_buf_16`` for every leaf and branch, which drew half the block's power (record power_1).
* A ``sg13g2_buf_16`` at the ``tcon_clk`` pin drives the builder's root at the centre of the block, which takes 0.15 ns off every sink.
* ``lum_clk`` is taken from that root buffer's net. It then leaves its port about 1.0 ns ahead of the output registers at the slow corner. Each luminance output gets delay cells between its register and its port buffer until it trails ``lum_clk`` by 1.55 ns at the fast corner, against the 1.40 ns that the minimum output delay and hold uncertainty require.
* Each SRAM gets an ``sg13g2_buf_4`` of its own at its clock pin, because a leaf of small buffers gave up to 230 ps of slew there at the typical corner. The SRAMs come out of the tree ahead of the mean register, which helps the read paths and SRAM input hold. An SRAM whose buffer is less than 0.55 ns ahead is moved to an earlier branch within 150 um, if one lands within 0.3 ns of 0.8 ns ahead of the registers.
* After the tree is built, a leaf buffer whose output slew at the slow corner exceeds 180 ps is sized up a step, and a gate clone over that slew gets a buffer, so that the clock pins keep a margin under the 150 ps that sign-off allows at the typical corner.
* A port register more than 0.3 ns ahead of the mean of the 23 port registers at the slow corner gets ``sg13g2_buf_2`` cells in front of its clock pin. Sign-off's bound on port skew is 0.5 ns from the mean of all registers of the clock, which the ECO stage takes on extracted wires (below).

We choose the root branch for ``lum_clk`` because every delay in the bus window grows about 2.3 times from the fast to the slow corner.
A branch 0.85 ns ahead of the output registers needed 104 delay cells and left 0.27 ns of setup at the slow corner, and the root branch needs 73 and leaves 0.69 ns.

Timing repair
-------------

The tree step repairs timing itself, after the tree is built (SKIP_CTS_REPAIR_TIMING = 1 and POST_CTS_TCL).

#. The functional SDC is read again with propagated clocks, since the port budgets count from the clock pin.
#. ``repair_timing`` repairs setup and hold at both corners, with a hold margin of 0.05 ns.
#. The luminance bus is delayed as above. The flow SDC keeps the bus out of repair, because with both corners in one session the generated ``lum_clk`` takes its slow latency at the fast corner too.
#. The shift constraints replace the functional ones, and ``repair_timing`` repairs shift hold (the zone and SPI trees behind the muxes) with a setup margin of 0.3 ns for ``spi_miso``, which leaves on the falling edge. The functional constraints are then read again.
#. Detailed placement legalizes the new cells.

Hold repair at ``tcon_line_start`` and ``tcon_frame_start`` is expected, since their budgets count from the clock pin and the registers see the clock about 1 ns later at the fast corner.

The tree step also splits the zone clock root, whose 16 leaf buffers are twice the Liberty fanout limit, into two buffers of eight leaves each, and gives every SRAM pin more than 50 um from its tie cell a tie cell of its own.

After global routing (``grt_post.tcl``) the repairs run once more on the global routes, which read closer to the routed wires than placement estimates do:

* SRAM read data nets above 40 fF and SRAM inputs slower than 0.3 ns get a buffer at the macro pin, against limits of 64 fF and 0.38 ns.
* ``repair_design`` repairs slew and capacitance with margins of 25%, because sign-off extraction reads slews up to 11% above the flow's and detailed routing adds detours.
* ``repair_timing`` repairs hold in func and in the shift mode with ``scan_en`` free, at twice the 0.05 ns margin, since a new route moves hold slack by up to 0.06 ns.
* Every SRAM input on a signal or clock net, 1,544 in all, gets an ``sg13g2_antennanp`` in one of the three rows next to the macro's pin edge, straight across from its pin where the row is free, and every gate that an SRAM output drives gets one beside it (``sram_diodes.tcl``), once the repairs above have put their buffers at the SRAM pins. ``check_antennas`` takes an SRAM pin as the area that the macro's LEF gives there and does not see the gates and wire inside the macro, where the LEF puts up to 70 of the limit of 200 (``ANTENNAMAXAREACAR`` of ``A_ADDR[5]``). The repair after global routing can therefore pass a net that breaks the rule on the GDS. A diode that the route meets on the pin's layer or the next one up protects such a net whatever its length. The router can still join a diode only through Metal4, which leaves the net as it was (record blr_core_antenna_1).
* The halo blockage in those three rows is cut into pieces around the input diodes, which are ``FIRM``, since the detailed placer counts a cell inside a blockage as off its rows. The halo has no fill cells and a diode's NWell reaches 0.24 um past its sides, so two diodes in rows that share an NWell stand within one site of each other or at least three sites apart. Two sites would leave 0.48 um of NWell spacing against the 0.62 um rule.
* ``repair_antennas`` works 20% under the limit, after every input port has an ``sg13g2_antennanp`` at the core edge next to its pin (``port_diodes.tcl``, before global routing). The abstract LEF reports the gate and diffusion area that each pin reaches, so the chip's antenna check has data for the pad nets.

Decap cells (``sg13g2_decap_8`` and ``_4``) take every gap in the rows that they fit just before detailed routing (``drt_pre.tcl``), since placed later as fill they break the Metal1 spacing rules.
They bring the Activ and GatPoly that the chip's global density needs.

The routed tree is faster than the placement estimates, and more so on the short branch of ``lum_clk`` than on the tree to the output registers, and routed wires still differ from their global routes.
One ECO stage on the routed block (``make flow-route-eco``) takes on what is left:

#. A session of its own extracts the block and writes a SPEF. Extraction rewrites every wire in memory in an order that the detailed router cannot read back (DRT-1010, non-orthogonal wires, then some 277,000 false shorts), which is why earlier ECOs had to route the whole block again.
#. The ECO session reads that SPEF and repairs slew and capacitance with a margin of 30%. A net that still reads over 0.75 ns of slew at a load gets an ``sg13g2_buf_4`` at its driver, because ``repair_design`` rebuffers against its own estimate of the wire and left two output-stage nets of 146 fF at 1.13 ns in the third power build.
#. A port register more than 0.4 ns ahead of the mean arrival of all ``core_clk`` registers at the slow corner gets ``sg13g2_buf_2`` cells in front of its clock pin, one for each 0.13 ns beyond that. Sign-off holds port registers within 0.5 ns of that mean (1.975 ns in the third power build), which lies about 0.4 ns later than the port registers' own mean.
#. Hold is repaired in both modes with a margin of 0.08 ns.
#. Every luminance output must trail ``lum_clk`` by 1.57 ns at the fast corner on this extraction, with the chip's port loads, which keeps the chip's trail at release 2.0's (record blr_core_ports_1). An output short of that gets ``sg13g2_dlygate4sd1_1`` cells in front of its port buffer. One that trails by more takes, one step at a time, the smaller delay cell or larger port buffer that leaves it least above the bound, since the tree step's delay cells come in steps of 0.25 ns at the fast corner and each 0.1 ns of excess trail costs about 0.26 ns of setup at the slow corner. Every port buffer of the bus is made at least an ``sg13g2_buf_2`` first, because the pad's delay grows with the slew at its input, which the block's port load does not model: in the first build of release 2.1, without this floor, outputs behind an ``sg13g2_buf_1`` lost 0.06 to 0.08 ns more setup from the block to the chip than the others. The bus cells and nets are then left out of the rest of the stage's repairs.
#. After the late repair on placement estimates, and after each fanout round below, the stage reads its SPEF again and repairs hold in both modes once more, because that repair can size up a register (record release_2_1).
#. Each SRAM diode goes back to its pin's or its gate's net where a repair buffer now stands at an SRAM pin, and a new gate behind an SRAM output gets a diode of its own.
#. Every standard-cell input that ``check_antennas`` puts above 90% of its limit on a layer that joins no diffusion yet gets a diode beside it (``margin_diodes.tcl``), and its net is routed again. The flow's repair after detailed routing works to the limit itself, and the GDS check below reads a little more on the same wire (200.6 against 199.6 on one gate, record blr_core_antenna_1). An SRAM pin above 90% is only listed in the log, since its halo has no room beside it.
#. Only new and resized cells are placed. The fill and decap cells come back wherever they still fit, and plain fill cells take the rest of the gaps.
#. Only the nets whose pins changed or whose cells moved are routed again. The non-default rules of the clock nets are lifted during that route, because the router reads the routed clock wires back without their tapers and holds their pin vias to the doubled spacing, and the kept clock wires are put back afterwards.
#. The antenna repair of that route, five rounds at most, puts a diode beside each gate input of a long net, and a diode is a load. Any net that this pushes over a fanout of 8 (in the first build, the enables of the gate clones) is split and routed again, twice at most.
#. A digest of every net's wire before and after lists any net whose wire changed without being touched.

Release 1.1 added ``LUM_FORCE`` as a functional ECO on the routed block of release 1.0 (record blr_core_eco_force_1), with its own stage, patches and configurations, which stay at release 1.1's commit.
From release 2.0 the change is part of ``rtl/`` and the block is built from it the way release 1.0 was, with the ECO stage above as its only ECO.

Routing
-------

* Global routing leaves Metal2 65% and Metal3 50% of their tracks, Metal4 and Metal5 85%, on the cells' own track grid.
* Antennas are repaired after global routing with a ratio margin of 20% and diodes (``sg13g2_antennanp``), again after detailed routing by the flow, and in the ECO stage, which first gives a diode to every gate input above 90% of its limit. A few nets still route longer than their guides and need the later rounds.
* Fill cells after routing are ``sg13g2_fill_1`` and ``sg13g2_fill_2`` only. Decaps go in before detailed routing, as above.
* Metal fill on Metal2 to Metal5 follows the project's rules (``flow/blr_core/fill.json``), with shapes down to 1.6 x 1.0 um besides the kit's 5 x 2 um, so that the chip's 800 um windows over the block reach 25% coverage on each layer. Metal5 fill also covers the SRAMs, which use Metal4 and below.
* Metal5 fill keeps 0.8 um from other fill, where the lower layers keep 0.5 um, so that the chip stays two points under the 60% Metal5 maximum (record blr_chip_metal5_1). Release 1.1 took 0.7 um for its ECO only, and release 2.0 made it the block's own setting. Release 2.1 widened it to 0.8 um after its first build, which routes 13% less wire on Metal5 than release 2.0 and so leaves more room for fill, gave the chip 58.39%.

Checks
------

``make ci-place`` runs the flow through global placement and then both checks.

* The placement check reads both mode constraints on the placed block and fails on any warning while they are read, an unclocked register or unconstrained endpoint, an illegal or overlapping SRAM, and a supply pin that is not on the grid.
* The floorplan check holds the block to the floorplan above: utilization, halos, SRAM stacks and orientations, pin sides and layers, routing layers, the flow settings for the tree and fill, and the scan chains.

``make check-antenna-gds`` checks antennas on the GDS of the block and of the chip, with the gates and wire inside the SRAMs and pads, which the sign-off command's antenna check (``check_antennas`` on the LEF views) does not see.
It runs a copy of the kit's antenna deck, written into the build folder at run time, in which a driver's or a diode's diffusion counts for a layer only where the layers up to that one already join it to the gate; the kit's own deck counts it even where only a higher metal joins it.
Every marker fails the check, and so does a copy that cannot be made because the kit's deck has changed.
The copy first runs on three small layouts of its own, a gate under a Metal3 plate at a ratio of 400 with no diode, with a diode joined on Metal1 and with one joined only by Metal4, and must fail the first and the last.

``make stage-report REPORT_ODB=4_cts.odb`` reads timing and clock arrivals of a stage with one corner loaded, for each of slow and fast.
``make flow-abstract`` writes the LEF and one Liberty view for each of the slow, typical and fast corners under ``build/blr_core/views``, each in a session with only that corner loaded and from the functional SDC without a driving cell on the clock ports.

Results
-------

Runs on 8 threads, on the final floorplan.
Timing is read with one corner loaded and the mode's sign-off constraints, on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - run time
   * - synthesis
     - 30,648 (28,853 without buffers and ties)
     - 408,547
     - 0:21
   * - detailed placement
     - 33,694
     - 472,642
     - 2:38
   * - clock tree and repair
     - 35,674
     - 539,414
     - 5:25
   * - global route
     - 35,942
     - 541,874
     - 2:18
   * - detailed routing
     - 36,073
     - 543,121
     - 16:17
   * - hold repair on extracted wires, routing and GDS (second round)
     - 36,195
     - 544,469
     - 13:44
   * - slew trim ECO: repair, port diodes, decaps, routing and GDS
     - 36,649
     - 548,992
     - 42:00 on 6 threads

.. list-table::
   :header-rows: 1

   * - routed block
     - slow
     - fast
   * - setup WNS, functional
     - 0.78 ns
     - 2.92 ns
   * - hold WNS, functional
     - 0.118 ns
     - 0.041 ns
   * - setup / hold WNS, shift
     - 0.49 / 0.119 ns
     - 2.58 / 0.028 ns
   * - deepest register from ``tcon_clk``
     - 2.04 ns
     - 0.88 ns
   * - SRAM clock pins
     - 0.93 to 1.36 ns
     - 0.40 to 0.60 ns
   * - ``lum_clk`` ahead of the output registers at the pins
     - 0.64 ns
     - 0.32 ns

Detailed routing ends with no router or antenna violation, 1,806,012 um of wire on Metal2 to Metal5, and 56.6% utilization with the SRAMs.
The figures above are the flow's own, before the electrical ECOs.
On the adopted block after the slew trim ECO, sign-off reads setup +0.847 ns and hold +0.036 ns over both modes and all corners, with no slew, capacitance or fanout miss, and 56.8% utilization with the SRAMs (cells without fill and decaps).
The worst clock slew at a register or SRAM pin is 129 ps at the typical corner.

The table above is the run before the pins faced their pads.
The block of release 1.0 (record release_1_0) came from the flow with its repairs in the stages and the one ECO stage, on 8 threads:

.. list-table::
   :header-rows: 1

   * - stage
     - run time
   * - synthesis
     - 0:30
   * - global placement, with the output registers moved to their pins
     - 1:11
   * - clock tree and repair in both modes
     - 5:48
   * - global route and its repairs
     - 4:14
   * - detailed routing, with decaps placed before it
     - 22:13
   * - ECO stage: extraction in its own session, then repair and the route of 371 nets
     - 2:39 and 12:29
   * - final report
     - 2:16

Its sign-off gives setup +0.709 ns at slow and hold +0.043 ns at fast over both modes, no slew, capacitance or fanout miss, and 2.096 ns from the clock pin to the deepest register at slow.
