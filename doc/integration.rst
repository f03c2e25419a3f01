blr_core integration notes
==========================

``blr_core`` is a hard block of 1,432.32 x 1,436.40 um that holds all logic of Trevally-BLR and its ten SRAMs, on IHP SG13G2 with a 1.2 V core supply.
It has 42 signal pins with the chip's signal names (19 inputs, 23 outputs), three clock inputs (``tcon_clk`` at 100 MHz, ``zone_clk`` at 50 MHz and ``spi_sclk`` at up to 10 MHz) and eight scan chains.
Its supply pins are TopMetal1 straps, and its signals route on Metal2 to Metal5.
``blr_chip`` places it R0 at (373.92, 371.70) um in a 2,180 um die, inside a core ring fed from the pad ring.

Measured figures come from the runs named beside them, on the block of release 2.0 (record release_2_0) unless the run says otherwise, and each sits in a table.
Release 2.0 is a power release with the function of release 1.1, and the sections Release 1.1 and Release 2.0 say what each changed for a parent.
The floorplan, grid and tree inside the block are in the blr_core floorplan and layout notes and are not repeated here.

Outline
-------

The outline and core come from ``DIE_AREA`` and ``CORE_AREA`` in ``flow/blr_core/config.mk``.

.. list-table::
   :header-rows: 1

   * - item
     - value (um)
   * - outline (die of the block)
     - 0, 0 to 1,432.32, 1,436.40
   * - core
     - 10.08, 11.34 to 1,422.24, 1,425.06
   * - margin between outline and core
     - 10.08 west and east, 11.34 south and north
   * - place in ``blr_chip``, orientation
     - 373.92, 371.70, R0, fixed
   * - signal pin grid from the block origin
     - 0.48 in x, 0.42 in y

The parent places the block origin on its 0.48 x 0.42 um grid, so that the pins lie on its Metal3 and Metal4 tracks.
``blr_chip`` makes its tracks on that grid for Metal1 to Metal5 (``flow/blr_chip/floorplan.tcl``).

Pins
----

Each signal pin faces its pad.
``flow/blr_core/io_pins.tcl`` reads the pad ring table ``flow/pad_ring.txt``, the same table from which the chip places its pads, and puts each pin on the edge of its pad at the pad's centre less the block's place in the chip (373.92 um along the north and south edges, 371.70 um along the east and west edges), rounded to the pin grid.
Pins on the north and south edges are on Metal4 and those on the east and west edges on Metal3, each 0.30 x 1.00 um at the outline.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
   * - south, west to east
     - Metal4
     - ``lum_data[0]`` to ``lum_data[3]``, ``tcon_frame_start``, ``tcon_clk``, ``tcon_line_start``, ``lum_clk``, ``lum_valid``, ``lum_data[4]`` to ``lum_data[7]``
   * - east, south to north
     - Metal3
     - ``lum_data[8]`` to ``lum_data[19]``
   * - north, west to east
     - Metal4
     - ``zone_clk``, ``zone_valid``, ``zone_data[0]`` to ``zone_data[7]``
   * - west, south to north
     - Metal3
     - ``scan_en``, ``test_mode``, ``rst_n``, ``spi_miso``, ``spi_mosi``, ``spi_cs_n``, ``spi_sclk``

A pin whose pad centre falls within 20 um of a block corner is held 20 um from it.
With the present table that moves ``lum_data[0]``, ``lum_data[7]``, ``lum_data[8]`` and ``lum_data[19]``, whose chip wires bend by up to 20 um.
The exact pin boxes are in the LEF view.

The pin positions hold only for a parent that places the block where ``blr_chip`` does, against the same pad ring.
For another ring we edit the pad ring table and rebuild the block from its floorplan, since the pins are placed in the flow and not in the views.
The pad list by edge and the bond order are in the Trevally-BLR pad ring (sections Edges and Bond order).

The block's antenna repair sees only the wires inside it.
Each input net therefore has an antenna diode (``sg13g2_antennanp``), placed at the core edge next to the pin unless the net already had one (``flow/blr_core/port_diodes.tcl``), so that the parent's wire meets it on the pin's layer.

Supply pins and grid
--------------------

The supply pins are TopMetal1 straps that run the full core height.
The block has no TopMetal2, and the parent joins the straps from TopMetal2 straps that cross them, with TopVia2 only.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width
     - pitch
     - joins
   * - Metal1
     - follow-pins on the rows
     - 0.44 um
     - 3.78 um
     - cells, to TopMetal1
   * - Metal5
     - straps across each SRAM
     - 2 um
     - 12 um
     - SRAM Metal4 bars (``VDD!``, ``VDDARRAY!``, ``VSS!``), to TopMetal1
   * - TopMetal1 (block supply pins)
     - vertical straps, VDD and VSS alternating
     - 4 um
     - 75.6 um for each net
     - the parent's TopMetal2
   * - TopMetal2 (parent, as in ``blr_chip``)
     - horizontal straps, one VDD and VSS pair
     - 10 um, 10 um apart
     - 95 um for each pair
     - core ring, and the block's TopMetal1 through TopVia2

The block grid comes from ``flow/blr_core/pdn.tcl`` and the chip straps from ``flow/blr_chip/floorplan.tcl``.
``blr_chip`` puts its strap pairs on the pad pitch, so that no strap meets a ring stub of the other net, and any other TopMetal2 pattern that crosses each TopMetal1 strap will do.
A TopMetal2 line wider than 5 um must keep 5 um from a parallel line over a run longer than 50 um (TM2.bR).
Because the kit's deck runs that rule only among its recommended rules, ``make check-tm2`` checks it on the chip GDS and on the block GDS.
The core ring and straps of ``blr_chip`` are described in the Trevally-BLR pad ring (section Die and rings).

Keep-outs, halos and fill
-------------------------

The LEF view blocks the whole outline on Metal1 to TopMetal1.
A parent places nothing inside the outline and routes over it on TopMetal2 only, which carries its supply straps.
Signals reach the pins from outside the edge on the pin layer.
``blr_chip`` keeps its signal wiring at Metal5 and below, and the sign-off command holds the chip to that with its wire length goals for TopMetal1 and TopMetal2.

Each SRAM has a 40 um hard placement blockage as its halo (``flow/blr_core/macro_halos.tcl``), clipped to the core.
The halos lie inside the outline and hold no cells.
The west and east SRAM stacks sit 40 um inside the core edge, and their halos reach the core edge there.

The block brings its metal fill on Metal2 to Metal5, and the parent's metal fill goes around the outline.
Activ and GatPoly are a different matter, because the block alone stays under the kit's global Activ minimum.
``blr_chip`` therefore puts its Activ and GatPoly tiles wherever no cell stands, the margins and SRAM halos of the block included, 1.2 um from any cell outline (record blr_chip density fill).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - Activ / GatPoly over the block
     - 28.7% / 16.2%
     - slew trim ECO, variant ``trim2``, an earlier block (not counted on the release block)
   * - Activ / GatPoly over the ``blr_chip`` die, kit minimum 35% / 15%
     - 36.1% / 18.7%
     - release 2.0 (36.2% / 18.6% in release 1.1)

Clock pin and insertion delay
-----------------------------

``tcon_clk`` is the core clock (100 MHz) and, in shift, the scan clock (25 MHz).
Its pin, near the middle of the south edge, drives one ``sg13g2_buf_16`` placed 15 um inside the edge, which drives the root of the tree at the centre of the block.
The load on the pin is that buffer and the antenna diode of the pin.
``zone_clk`` and ``spi_sclk`` have separate trees behind clock muxes, which select ``tcon_clk`` in test mode.

The insertion budget is 3.5 ns at the slow corner from the ``tcon_clk`` pad to any register or SRAM.
The block's tree may take 2.8 ns of it from its pin, which leaves 0.7 ns outside the block for the pad and the chip's wiring (Trevally-BLR design plan, section Size, outline and budgets).

.. list-table::
   :header-rows: 1

   * - path
     - slow
     - fast
     - run
   * - block pin to the deepest register or SRAM (``make check-insertion``)
     - 2.384 ns
     - 1.098 ns
     - release 2.0
   * - block pin to the deepest register, flow's extraction
     - 2.04 ns
     - 0.88 ns
     - final run 1 (before the ECOs)
   * - chip pad to the deepest register or SRAM, flat (``make check-insertion-chip``)
     - 2.863 ns
     - 1.202 ns
     - release 2.0
   * - left for the pad and parent wiring, 3.5 ns less the block pin figure
     - 1.12 ns
     -
     - release 2.0
   * - taken by the pad and wiring of ``blr_chip``, chip less block figure
     - about 0.48 ns
     -
     - release 2.0

Release 1.1 gave 2.106 and 1.027 ns at the block pin and 2.545 and 1.155 ns from the chip pad. The tree of small buffers in release 2.0 is slower and draws a fifth of the power.
The two figures of each release are measured separately, the block figure with a ``sg13g2_buf_2`` driving the pin, and their difference is an estimate.
With this block a parent has more than the 0.7 ns for its pad and wiring at the slow corner, but a block rebuilt up to its 2.8 ns budget would leave only 0.7 ns.
The port budgets below count from the clock pin of the block, and the parent's clock delay to that pin moves the input and output windows with it (Trevally-BLR design review, R10).

Forwarded clock lum_clk
-----------------------

``lum_clk`` is ``tcon_clk`` forwarded to the TCON, which samples ``lum_valid`` and ``lum_data`` on its rising edge.
It is taken from the net of the root buffer at the ``tcon_clk`` pin, ahead of the tree to the output registers (``flow/blr_core/cts_post.tcl``), and leaves its pin ahead of them.
Delay cells between each output register and its port buffer make the bus trail ``lum_clk`` at the block pins by the minimum output delay and a margin at the fast corner, because the luminance pads rise more slowly than they fall (Trevally-BLR design review, R9).
The reasons for the branch are in the blr_core floorplan and layout notes (section Clock tree).

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - run
   * - ``lum_clk`` at its block pin, ahead of the output registers
     - 0.64 ns
     - 0.32 ns
     - final run 1 (before the ECOs)
   * - earliest change of the bus after ``lum_clk`` at the chip pins
     - 2.858 ns
     - 0.954 ns
     - release 2.0, flat (Trevally-BLR board timing sheet)
   * - latest change of the bus after ``lum_clk`` at the chip pins
     - 4.837 ns
     - 2.032 ns
     - release 2.0, flat (Trevally-BLR board timing sheet)

The parent must define ``lum_clk`` as a clock generated from ``tcon_clk`` (divide by 1) on its ``lum_clk`` port and time the bus against it, as ``constraints/blr_chip_func.sdc`` does.
The Liberty views give ``lum_clk`` as a plain output with one rising-edge arc from ``tcon_clk``.
``make flow-abstract`` removes the falling-edge arc that the model writer adds, because with it the chip took the rising edge of ``lum_clk`` from the falling edge of ``tcon_clk``, 5 ns early (record blr_chip sign-off 1).
The parent's pads and wiring may delay a luminance output by up to 0.65 ns more than ``lum_clk``, and ``lum_clk`` by up to 0.85 ns more than a luminance output, which is the gap between the block and chip budgets below.

Port budgets
------------

Budgets are in ns, minimum to maximum input or output delay, from the edge of the port's clock at the clock pin of the level.
The chip budgets are the board's (Trevally-BLR board timing sheet), and the block budgets add the delays of the ``blr_chip`` pads and wiring to them.
The block constraints take each port's load and driver from the chip (``constraints/blr_core_ports.tcl``, written by ``make port-loads`` from the sign-off extraction of the release 2.0 chip).
An output carries its chip wire and the ``c2p`` pin of its pad, the larger of the slow and fast corner each, plus 10%, which is 53 to 55 fF.
An input is driven by the weakest kit buffer whose output slew at its load is no slower than the pad's ``p2c`` slew at the fast corner, on both edges, so that the block's own repair of input hold is not flattered: ``sg13g2_buf_8`` for the line and frame starts, the zone data and valid, ``spi_cs_n`` and ``scan_en``, and ``sg13g2_buf_4`` for the three clocks, ``spi_mosi``, ``rst_n`` and ``test_mode``, whose block loads are heavier.
The first build of release 2.1 took the strongest buffer no faster than the pad instead, ``sg13g2_buf_1`` for most inputs, and the chip then read +0.380 ns of hold on ``spi_cs_n`` against +0.483 ns in release 2.0.
Release 2.0 and earlier loaded every output with 100 fF and drove every input with a ``sg13g2_buf_2``.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - block budget
     - chip budget at the pads
   * - ``tcon_line_start``, ``tcon_frame_start`` (in)
     - func
     - ``core_clk`` (``tcon_clk``)
     - -0.25 to 5.85
     - 0 to 4.5
   * - ``zone_valid``, ``zone_data[7:0]`` (in)
     - func
     - ``zone_clk``
     - -0.25 to 11.35
     - 0 to 10
   * - ``spi_cs_n``, ``spi_mosi`` (in)
     - func
     - ``spi_clk``, falling edge
     - -0.25 to 21.35
     - 0 to 20
   * - ``spi_miso`` (out)
     - func
     - ``spi_clk``
     - 0 to 26.1
     - 0 to 20
   * - ``lum_valid``, ``lum_data[19:0]`` (out)
     - func
     - ``lum_clk``
     - -1.35 to 4.65
     - -0.5 to 4.0
   * - ``zone_data``, ``zone_valid``, ``tcon_line_start``, ``tcon_frame_start``, ``spi_mosi``, ``spi_cs_n``, ``scan_en`` (in)
     - shift
     - ``scan_clk`` (``tcon_clk``)
     - -0.25 to 11.35
     - 0 to 10
   * - ``lum_valid``, ``lum_data[19:0]`` (out)
     - shift
     - ``scan_clk``
     - 0 to 15.4
     - 0 to 10
   * - ``lum_clk``, ``spi_miso`` (out)
     - shift
     - ``scan_clk``
     - 0, not strobed
     - 0, not strobed

``rst_n`` has no budget.
Its paths are bounded to 10 ns from the pin in both modes, with no hold or removal check, since it asserts asynchronously and is released inside the block.
``test_mode`` is held at 0 in func and at 1 in shift, and ``scan_en`` at 0 in func and left free in shift, so that shift also times the capture cycle (Trevally-BLR design review, R15).
A parent with other pads or longer wires must keep the difference between a port's path and its clock's path inside the gap between the two budget columns, or time the assembly flat.

The budgets live in the constraints, not in the Liberty views.

* ``constraints/blr_core_func.sdc`` and ``constraints/blr_core_shift.sdc`` hold the block budgets, and the ``[[timing.port]]`` entries of ``signoff/blr_core.toml`` give the sign-off command the same figures, checked at the pin.
* ``make handoff`` writes both block constraints again with the block netlist linked, as ``blr_core_func.sdc`` and ``blr_core_shift.sdc``.
* The Liberty views hold the block's arcs: setup and hold at each input against its clock pin, clock to output at each output, and the minimum and maximum insertion of the three clock pins. They are written in functional mode, and ``test_mode`` and ``scan_en`` carry no arc.
* The LEF view holds no timing.
* The chip budgets are in ``constraints/blr_chip_func.sdc`` and ``constraints/blr_chip_shift.sdc``.

The block meets its budgets in both modes at all corners, with a worst setup slack of +0.783 ns and a worst hold slack of +0.055 ns over all its paths (release 2.0, against +0.691 ns and +0.027 ns in release 1.1).
The figures at the chip pins for each interface are in the Trevally-BLR board timing sheet.

Scan and test ports
-------------------

Eight scan chains run from north to south through the block.
Chain i (0 to 7) takes its scan input on ``zone_data[i]`` and drives its scan output on ``lum_data[i]``.
``lum_data[19:8]``, ``lum_valid``, ``lum_clk`` and ``spi_miso`` carry no scan data.

.. list-table::
   :header-rows: 1

   * - port
     - in use
     - shift
     - capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``tcon_clk``
     - core clock, 100 MHz
     - scan clock, 25 MHz
     - scan clock
   * - ``zone_clk``, ``spi_sclk``
     - running
     - held low
     - held low
   * - ``rst_n``
     - reset
     - held high
     - held high

A parent must tie or drive ``test_mode`` and ``scan_en`` low in use.
In test mode the clock muxes put all domains on ``tcon_clk`` and the reset synchronizers are bypassed.
A parent that times shift through the Liberty views must hold ``zone_clk`` and ``spi_sclk`` at 0, as ``constraints/blr_chip_shift.sdc`` does, because the views cannot see the clock muxes.
The views hold no shift arcs, and shift and capture are timed flat (``make flat-timing``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - scan flops in each chain
     - 396 in chains 0 and 4, 397 in the others (397 in chains 0 to 5 and 396 in chains 6 and 7 in release 1.1)
     - release 2.0
   * - checks of the scan shift simulation through all chains (``make check-scan``)
     - 39 passed
     - release 2.0

The pads that carry scan are listed in the Trevally-BLR pad ring (section Scan), and the ports in the Trevally-BLR interface specification (section Ports).

Resets
------

``rst_n`` asserts asynchronously in all domains, whether or not the clocks run, and the block releases the core and zone domains through two-stage synchronizers.
The SPI domain takes ``rst_n`` without a synchronizer.
A frame that ``rst_n`` cuts does nothing for the rest of its bits, even with ``spi_cs_n`` held low, and the first ``spi_sclk`` edge of a transfer comes at least 50 ns after ``rst_n`` rises.
The parent passes ``rst_n`` straight to the pin, with no synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n`` low
     - 40 ns
   * - ``spi_cs_n`` high between transfers
     - 50 ns
   * - ``spi_cs_n`` falling to the first rising edge of ``spi_sclk``
     - 50 ns
   * - ``rst_n`` rising to the first rising edge of ``spi_sclk``
     - 50 ns
   * - ``CONTROL.ZONE_RESET``, ``CONTROL.ENGINE_RESET``
     - set by one SPI write, cleared by the next

Counting from the first rising edge at least 1 ns after ``rst_n`` rises, the core takes a line start at the third edge of ``tcon_clk`` or later, and the zone port a byte at the third edge of ``zone_clk`` or later.
When another rising edge comes less than 1 ns after the rise, each can come at the second edge, and never earlier.
The zone domain stays in reset while ``zone_clk`` is stopped.
The release rules are in the Trevally-BLR design plan (section Resets) and the SPI timing in the Trevally-BLR interface specification (section SPI).

Power and supply drop
---------------------

The static drop budget is 3% per rail, shared as 1% for the parent's ring and straps and 2% for the grid of the block (Trevally-BLR design plan, section Size, outline and budgets).

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - block power, workload bench (``test=workload``) at the typical corner
     - 14.01 mW (21.41 mW in release 1.1)
     - release 2.0
   * - window of the workload bench over which power is taken
     - 1.306 ms to 2.367 ms
     - release 2.0
   * - part of the block power in the clock
     - 3.64 mW of 14.01 mW (11.22 mW of 21.41 mW in release 1.1)
     - release 2.0
   * - block static drop, VDD / VSS, budget 2%
     - 0.042% / 0.028%
     - release 2.0
   * - chip static drop, VDD / VSS, budget 1%
     - 0.077% / 0.075%
     - release 2.0
   * - chip grid drop with 0.2 W assumed in the block, VDD / VSS
     - 0.84% / 0.89%
     - blr_chip supply grid

The last row shows that a grid like that of ``blr_chip`` keeps under 1% with about ten times the block's measured power.
``make chip-ir`` takes the block's power from ``CORE_POWER_W`` and spreads its current over the block's supply pins.

Views and how to rebuild them
-----------------------------

The block is rebuilt to its final database with ``make flow-final`` and ``make flow-route-eco``, in the order that ``make signoff`` runs them.
``FLOW_VARIANT`` selects the variant (``base`` by default).
Releases 1.0.1 and 1.1 are rebuilt from clones of their own commits, as the README gives.

``make flow-abstract`` writes the LEF and the three Liberty views under ``build/blr_core/views`` from the final database and its parasitics (``flow/blr_core/write_views.tcl``).
Each corner runs in a session with only that corner loaded, from the functional constraints without a driving cell on the clock ports, because the model would add the driver's delay to each arc.
The LEF is written with each occupied layer blocked over the whole outline, and each signal pin then gets the gate and diffusion area of the cell pins that its net reaches.
``flow/blr_core/view_lum_arc.py`` then removes the falling-edge arc of ``lum_clk``, and fails unless it finds one rising and one falling arc there.

``make handoff`` collects the views of both levels under ``build/handoff`` and reads them back (``mk/handoff.mk``).
It stops if any input view is missing or empty, and ``CORE_VARIANT`` and ``HANDOFF_THREADS`` (3 by default) select the block variant and the thread count.
``make signoff`` ends with it.

.. list-table::
   :header-rows: 1

   * - file under ``build/handoff/blr_core``
     - contents
     - made by
   * - ``blr_core.gds``
     - layout with metal fill
     - the flow
   * - ``blr_core.lef``
     - abstract with antenna areas
     - ``make flow-abstract``
   * - ``blr_core_slow.lib``, ``blr_core_typ.lib``, ``blr_core_fast.lib``
     - timing views
     - ``make flow-abstract``
   * - ``blr_core.v``
     - netlist for timing and simulation, without fill, decap and tap cells, with the antenna diodes
     - ``scripts/handoff_views.tcl``
   * - ``blr_core.pg.v``
     - netlist with supply pins
     - ``scripts/handoff_views.tcl``
   * - ``blr_core_typ_1p20V_25C.spef``, ``blr_core_slow_1p08V_125C.spef``, ``blr_core_fast_1p32V_m40C.spef``
     - parasitics from the kit's extraction rules, coupling and ground capacitance scaled by 1.00, 1.12 and 0.88, nominal resistance
     - ``scripts/handoff_views.tcl``
   * - ``blr_core_func.sdc``, ``blr_core_shift.sdc``
     - block constraints
     - ``scripts/handoff.py``

``MANIFEST.tsv`` at the top of the folder lists each file with its size and SHA-256.
The readback first runs on a copy with the LEF cut in half and a chip SPEF with a net that the netlist lacks, and must fail there.
It then checks the manifest, the LEF pins against the netlist ports, the GDS, the supply netlist, and timing of each level, mode and corner with its SPEF.
In the clone of the release 1.0.1 run, ``make handoff`` wrote 20 views and passed all 14 reads, after the check had failed on the bad copy (record release_1_0_1), and the fast reads give hold as well as setup. The release 1.1 and 2.0 runs built and read the views of their releases (records release_1_1 and release_2_0).

Release 1.1
-----------

Release 1.1 adds ``LUM_FORCE`` (address 0x0007) and raises the revision in ``ID`` to 2 (Trevally-BLR interface specification, section Forced luminance).
It was made as a functional ECO on the routed block of release 1.0: 22 flops and their logic in free sites, no start cell moved, resized or removed, and only the touched nets routed again (record blr_core_eco_force_1).
For a parent:

* The outline, pins and LEF are those of release 1.0; the LEF came out byte for byte the same, and so did the routed database of ``blr_chip`` built around it.
* The Liberty views change by the new paths inside the block only. The worst slacks at the block pins are in the table above.
* The GDS changes inside the block, including its Metal5 fill, which is spaced wider to keep the chip's Metal5 density at 57.23% against its 60% maximum.
* The scan chains are three or two flops longer, and a tester's patterns must be regenerated.

Release 2.0
-----------

Release 2.0 is a power release with the function of release 1.1, built the way release 1.0 was, with a new clock tree and layout (records power_1 and power_2).
For a parent:

* The outline, pins, macro places and pad ring are those of release 1.1. The signal pin shapes of the LEF equal those of release 1.1, compared shape by shape.
* The block draws 14.01 mW on the workload instead of 21.41 mW, 3.64 mW of it in the clock network.
* The insertion delay from the block pin is 0.28 ns longer at slow (2.384 ns), still within the 2.8 ns budget, and the chip's 2.863 ns from the pad is within 3.5 ns.
* The Liberty views, SPEF and netlist change with the new layout. The worst slacks at the block pins are in the table above, and the luminance bus still trails ``lum_clk`` by more than 0.5 ns at the chip pins at both corners.
* The scan chains hold the same 3,174 flops in a new order, and a tester's patterns must be regenerated.

Spare cells and metal-only fixes
--------------------------------

From release 2.1 the block carries 495 spare cells in 49 groups, placed by the plan in the blr_core floorplan and layout notes (section Spare cells).
``make handoff`` writes their list as ``blr_core_spares.tsv``: name, master, group, mix, place, orientation, the tie net of every input, and for each spare flop its scan chain and position.

.. list-table::
   :header-rows: 1

   * - group mix
     - groups
     - cells of each group
   * - common
     - 43
     - ``sg13g2_sdfrbpq_1``, ``inv_2``, ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``mux2_1``, ``buf_2``, one ``tiehi``, one ``tielo``
   * - control
     - 6 (two below the tap memory, two in the lane region, one each side of the field buffer)
     - two ``sg13g2_sdfrbpq_1``, two ``inv_1``, two ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``a22oi_1``, ``o21ai_1``, ``mux2_1``, ``xor2_1``, ``buf_4``, ``slgcp_1``, one ``tiehi``, three ``tielo``

Every spare input is tied to a tie cell of its own group, and gate outputs are open.
Spare flops are clocked by the ungated ``tcon_clk`` tree, their resets are tied inactive, and each sits in one of the eight scan chains, so a tester's patterns include them.

A metal-only fix keeps every cell's master and place, the spares included, and changes only Metal1 to Metal5 and the vias between them.
The diffusion, poly, implant and contact layers, the TopMetal1 grid, the pins and the outline stay as they are, so the fix needs new masks only for the metal and via layers.
The fix is made as a script on the routed database of release 2.1, like the block's ECO stage: it takes each spare input that the fix needs off its tie net, connects the spare's pins to the design's nets, and routes only the touched nets again.
A flop that needs its reset lifts the ``RESET_B`` tie onto the synchronized core reset, and a new gated group uses the spare ``slgcp_1`` with its ``CLK`` tie lifted onto a branch of the tree.
The RTL and bench change as patches in ``eco/`` applied to a copy, and the fix's own sign-off configuration proves the result against the patched RTL.

The fix's configuration holds the base with a ``[frozen]`` table against release 2.1's final database:

.. code-block:: toml

   [frozen]
   start = "build/blr_core/results/ihp-sg13g2/blr_core/base/6_final.odb"
   keep = ["base_layers", "pins", "pin_order", "outline"]
   reason = "metal-only fix on the spare cells of release 2.1"

The table has no ``except``.
``base_layers`` demands the same cells in the same places, so it fails on any spare that was moved, resized or removed, which is what a metal-only fix must never do.
An ``except`` that matches no change fails, and one on ``spare_*`` would hide exactly such a spare, because the command applies the list to every kept item.
The logical items (``netlist``, ``logic``, ``clock_tree``) are left out of ``keep``, because the fix rewires spares and the design's nets around them; the ``equiv`` and ``rtl`` checks against the patched RTL judge that part.
This reading of the table follows the sign-off command's help (section frozen); no fix has been made on this base yet.

Release 2.1
-----------

Release 2.1 is the base-layer revision of release 2.0 with spare cells, and the block's port loads taken from the chip (record release_2_1).
For a parent:

* The outline, pins, macro places and pad ring are those of release 2.0.
* The block's constraints load its outputs with 53 to 55 fF and drive its inputs with ``sg13g2_buf_8`` or ``sg13g2_buf_4``, as above. The budgets are unchanged.
* The scan chains hold 55 spare flops besides the design's 3,174, and a tester's patterns must be regenerated.
* The Liberty views, SPEF and netlist change with the new layout.

What the views do not cover
---------------------------

* The SRAM timing in all views rests on the kit's Liberty models, which the project has not characterized. The kit's fast SRAM model is at -55 C, against -40 C for the standard cells.
* The Liberty views are abstracts of the final block, written at all three corners from the flow's extraction with one nominal RC corner, not from the sign-off extraction. They hold functional arcs only, with no shift or capture timing, no paths inside the block and no power data.
* The LEF antenna areas sum the gate and diffusion area that the net of each pin reaches and give it on Metal1. The stricter antenna check of the GDS (``make check-antenna-gds``, which also sees the gates and wire inside the SRAMs and pads) is not part of any view.
* The block budgets assume the ``blr_chip`` pads (``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``) and its short wires, and the switching estimate covers only that pad ring.
* Power is recorded for one workload at the typical corner. The chip's drop estimate spreads the block's current over its pins, and current density in the chip's stubs and ring was not checked.
* The block GDS holds the kit's SRAM layout as the kit delivers it, with its bit-cell kit cells (``RM_IHPSG13_1P_BITKIT_*``) empty.
* The handoff parasitics scale one nominal extraction model for each corner, and are not those of the sign-off command.
