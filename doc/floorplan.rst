blr_core floorplan and placement
================================

``blr_core`` is placed as a square core of 1,500 um with the ten SRAMs around a central lane region.
The floorplan follows the data flow: zone levels enter at the north, the lanes read the zone and partial-sum banks from both sides, and the field buffer feeds the interpolators and output registers next to the south pins.

Floorplan
---------

The die is 1,520.16 x 1,523.34 um and the core 1,500.00 x 1,500.66 um (3,125 sites of 0.48 um by 397 rows of 3.78 um).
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
     - north centre, top edge 120 um below the core edge
     - R0
   * - ``field_buf``
     - south centre, 150 um above the core edge
     - R0

Each stack is two pin-facing pairs.
The channel between the pins of a pair is 200 um, which leaves 31 rows for the bank registers between two halos.
The backs of the pairs are 80 um apart, which is two halos.
Between the stacks the lane region is about 590 um wide.
The top edge of every SRAM lies on the row grid, and its left edge on the site grid.

Every SRAM has a hard placement blockage 40 um beyond its outline as its halo, so no cell sits in a channel mouth.
Narrower halos between stacked SRAMs have overflowed in global routing on this kit.
The 40 um between each stack and the core edge lies inside the halos, so the wires to the east luminance pins pass beside the partial-sum stack.

Pins
----

Pins face their pads.
North and south pins are on Metal4, east and west pins on Metal3, 50 um apart.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
   * - south, west to east
     - ``tcon_frame_start``, ``tcon_line_start``, ``tcon_clk`` (middle of the edge), ``lum_clk``, ``lum_valid``, ``lum_data[0]`` to ``lum_data[9]``
   * - east, from 100 um up
     - ``lum_data[10]`` to ``lum_data[19]``
   * - north, centred
     - ``zone_clk``, ``zone_valid``, ``zone_data[0]`` to ``zone_data[7]``
   * - west, top to bottom
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso`` from 150 um below the top, then ``rst_n``, ``test_mode``, ``scan_en`` at mid-edge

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
With 585,579 um2 of SRAMs and 1,155,800 um2 of core outside the SRAMs and halos, the cells may therefore take at most 0.70 x 1,155,800 / 1.2 = 674,200 um2 after placement, which is 56% utilization.
The placement check fails above that bound.

The core is fixed at RTL freeze for 53% utilization.
With the cells at detailed placement it would be a square of 1,412 um.

Scan
----

Flops are replaced by scan flops right after the floorplan, ahead of the power grid.
After global placement the scan flops are stitched into eight chains of equal length.
Chain i starts on ``zone_data[i]`` with registers of the zone clock domain, runs through a vertical strip of the core from north to south, and ends on the register that drives ``lum_data[i]``, whose port is the scan output.
The SPI registers stay together behind at least one core register, so a chain never joins the zone and SPI domains directly, and the one falling-edge register comes first in its group.
The scan enable of every chain is ``scan_en``.

Checks
------

``make ci-place`` runs the flow through global placement and then both checks.

* The placement check reads both mode constraints on the placed block and fails on any warning while they are read, an unclocked register or unconstrained endpoint, an illegal or overlapping SRAM, and a supply pin that is not on the grid.
* The floorplan check holds the block to the floorplan above: utilization, halos, SRAM stacks and orientations, pin sides and layers, routing layers, the flow settings for the tree and fill, and the scan chains.

Results
-------

Runs on 8 threads. Global placement peaked at 640 MB.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - cell area (um2)
     - run time
   * - synthesis
     - 30,648 (28,853 without buffers and ties)
     - 408,547
     - 0:33
   * - floorplan, scan replaced
     - 29,977
     - 443,154
     - 0:14
   * - global placement
     - 32,976
     - 466,524
     - 1:38
   * - resizing and detailed placement
     - 33,588
     - 471,098
     - 1:15

After detailed placement the slow corner has no failing setup path, with 1.72 ns of slack on the field buffer read into ``u_vinterp/field_word``.
Hold is not repaired before the clock tree.
An earlier placement of the same floorplan went on through the clock tree (without its timing repair) to global routing, which ended with no overflow and with Metal2 at 44% and Metal3 at 35% of capacity.
