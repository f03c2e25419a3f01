Trevally-BLR pad ring
=====================

``blr_chip`` places ``blr_core`` in the middle of a 2,180 um square die, inside a ring of 64 pads for a QFN-64 package with 16 leads a side.
The ring holds 42 signal pads, 8 core supply pads (4 VDD, 4 VSS) and 14 I/O supply pads (7 IOVDD, 7 IOVSS).
The chip has no logic of its own beyond the pads.

One table, ``flow/pad_ring.txt``, gives every pad's edge and centre.
The chip's floorplan places the pads from it, and the block's pin placement puts each signal pin opposite its pad's centre, so every wire between a pad and the block crosses the channel straight.
The grouping by edge follows the Trevally-BLR design review (R11 and R14).
Release 1.1 changes nothing here: its ECO stays inside the block, and the chip's routed database comes out byte for byte as in release 1.0. Only the density of the fill changes, as given under Die and rings.
Release 2.0 keeps the pad ring, the block's outline and its pins, and changes only the layout inside the block and the fill density.
Release 2.1 keeps them too. Its block carries spare cells and is timed against the loads of this ring's output pads and wires, which its constraints take from the chip's extraction (53 to 55 fF an output, 43.5 fF of it the ``c2p`` pin of ``sg13g2_IOPadOut16mA``).

Pad cells
---------

.. list-table::
   :header-rows: 1

   * - cell
     - pads
     - use
   * - ``sg13g2_IOPadIn``
     - 19
     - every input
   * - ``sg13g2_IOPadOut16mA``
     - 23
     - ``lum_clk``, ``lum_valid``, ``lum_data[19:0]``, ``spi_miso``
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 4 + 4
     - core supply, 1.2 V
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 7 + 7
     - I/O supply, 3.3 V

The outputs drive 10 pF on the board.
Into that load the kit's I/O Liberty gives the 16 mA pad a 10 to 90 % rise of 2.45 ns at the typical corner, a quarter of the 10 ns ``lum_clk`` period.
The 4 mA pad needs 9.2 ns, which leaves no time for the data to settle.
The 30 mA pad would save about 0.8 ns of edge for roughly twice the current slope on the I/O supplies, and is not needed.

Every pad has its own bond pad (``bondpad_70x70``) on its outer side.

Edges
-----

.. list-table::
   :header-rows: 1

   * - edge
     - signals
     - supplies
   * - south
     - ``tcon_frame_start``, ``tcon_clk``, ``tcon_line_start``, ``lum_clk``, ``lum_valid``, ``lum_data[7:0]``
     - 1 IOVDD, 2 IOVSS
   * - east
     - ``lum_data[19:8]``
     - 2 IOVDD, 2 IOVSS
   * - north
     - ``zone_clk``, ``zone_valid``, ``zone_data[7:0]``
     - 1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS
   * - west
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``, ``test_mode``, ``scan_en``
     - 3 VDD, 3 VSS, 2 IOVDD, 1 IOVSS

Each edge has 16 pads on a 95 um pitch, the first centred 375 um from the die's south-west corner.
The south edge holds 13 TCON signals and three I/O supply pads, so ``lum_data[9:8]`` go round the corner to the east edge, whose 12 luminance pads and four I/O supply pads fill it.
``tcon_clk`` is the eighth pad of the south edge, 50 um west of the die's middle, between the two line and frame start inputs, which switch once a line at most.
The block's clock pin faces it, so its chip wire only crosses the channel.
Block pins within 20 um of a block corner keep that distance, which bends the wires of the two corner pads of the south edge and the northernmost east pad by up to 20 um.

Bond order
----------

Lead 1 is the westernmost pad of the south edge, and the leads count counter-clockwise seen from above the die: the south edge west to east, the east edge south to north, the north edge east to west and the west edge north to south.
The package's lead 1 mark goes at the south-west corner.
Centres are in um along the edge from the die's south-west corner.

====  =====  ======  ======================  ===================  ====================
lead  edge   centre  instance                cell                 net
====  =====  ======  ======================  ===================  ====================
1     south  375     u_pad_lum_data_0        sg13g2_IOPadOut16mA  ``lum_data[0]``
2     south  470     u_pad_lum_data_1        sg13g2_IOPadOut16mA  ``lum_data[1]``
3     south  565     u_pad_iovss_1           sg13g2_IOPadIOVss    IOVSS
4     south  660     u_pad_lum_data_2        sg13g2_IOPadOut16mA  ``lum_data[2]``
5     south  755     u_pad_lum_data_3        sg13g2_IOPadOut16mA  ``lum_data[3]``
6     south  850     u_pad_iovdd_0           sg13g2_IOPadIOVdd    IOVDD
7     south  945     u_pad_tcon_frame_start  sg13g2_IOPadIn       ``tcon_frame_start``
8     south  1040    u_pad_tcon_clk          sg13g2_IOPadIn       ``tcon_clk``
9     south  1135    u_pad_tcon_line_start   sg13g2_IOPadIn       ``tcon_line_start``
10    south  1230    u_pad_iovss_0           sg13g2_IOPadIOVss    IOVSS
11    south  1325    u_pad_lum_clk           sg13g2_IOPadOut16mA  ``lum_clk``
12    south  1420    u_pad_lum_valid         sg13g2_IOPadOut16mA  ``lum_valid``
13    south  1515    u_pad_lum_data_4        sg13g2_IOPadOut16mA  ``lum_data[4]``
14    south  1610    u_pad_lum_data_5        sg13g2_IOPadOut16mA  ``lum_data[5]``
15    south  1705    u_pad_lum_data_6        sg13g2_IOPadOut16mA  ``lum_data[6]``
16    south  1800    u_pad_lum_data_7        sg13g2_IOPadOut16mA  ``lum_data[7]``
17    east   375     u_pad_lum_data_8        sg13g2_IOPadOut16mA  ``lum_data[8]``
18    east   470     u_pad_iovdd_3           sg13g2_IOPadIOVdd    IOVDD
19    east   565     u_pad_lum_data_9        sg13g2_IOPadOut16mA  ``lum_data[9]``
20    east   660     u_pad_lum_data_10       sg13g2_IOPadOut16mA  ``lum_data[10]``
21    east   755     u_pad_iovss_4           sg13g2_IOPadIOVss    IOVSS
22    east   850     u_pad_lum_data_11       sg13g2_IOPadOut16mA  ``lum_data[11]``
23    east   945     u_pad_lum_data_12       sg13g2_IOPadOut16mA  ``lum_data[12]``
24    east   1040    u_pad_lum_data_13       sg13g2_IOPadOut16mA  ``lum_data[13]``
25    east   1135    u_pad_iovdd_4           sg13g2_IOPadIOVdd    IOVDD
26    east   1230    u_pad_lum_data_14       sg13g2_IOPadOut16mA  ``lum_data[14]``
27    east   1325    u_pad_lum_data_15       sg13g2_IOPadOut16mA  ``lum_data[15]``
28    east   1420    u_pad_lum_data_16       sg13g2_IOPadOut16mA  ``lum_data[16]``
29    east   1515    u_pad_iovss_5           sg13g2_IOPadIOVss    IOVSS
30    east   1610    u_pad_lum_data_17       sg13g2_IOPadOut16mA  ``lum_data[17]``
31    east   1705    u_pad_lum_data_18       sg13g2_IOPadOut16mA  ``lum_data[18]``
32    east   1800    u_pad_lum_data_19       sg13g2_IOPadOut16mA  ``lum_data[19]``
33    north  1800    u_pad_iovss_3           sg13g2_IOPadIOVss    IOVSS
34    north  1705    u_pad_vss_2             sg13g2_IOPadVss      VSS
35    north  1610    u_pad_iovdd_2           sg13g2_IOPadIOVdd    IOVDD
36    north  1515    u_pad_zone_data_7       sg13g2_IOPadIn       ``zone_data[7]``
37    north  1420    u_pad_zone_data_6       sg13g2_IOPadIn       ``zone_data[6]``
38    north  1325    u_pad_zone_data_5       sg13g2_IOPadIn       ``zone_data[5]``
39    north  1230    u_pad_zone_data_4       sg13g2_IOPadIn       ``zone_data[4]``
40    north  1135    u_pad_zone_data_3       sg13g2_IOPadIn       ``zone_data[3]``
41    north  1040    u_pad_zone_data_2       sg13g2_IOPadIn       ``zone_data[2]``
42    north  945     u_pad_zone_data_1       sg13g2_IOPadIn       ``zone_data[1]``
43    north  850     u_pad_zone_data_0       sg13g2_IOPadIn       ``zone_data[0]``
44    north  755     u_pad_zone_valid        sg13g2_IOPadIn       ``zone_valid``
45    north  660     u_pad_zone_clk          sg13g2_IOPadIn       ``zone_clk``
46    north  565     u_pad_iovdd_1           sg13g2_IOPadIOVdd    IOVDD
47    north  470     u_pad_vdd_2             sg13g2_IOPadVdd      VDD
48    north  375     u_pad_iovss_2           sg13g2_IOPadIOVss    IOVSS
49    west   1800    u_pad_vss_3             sg13g2_IOPadVss      VSS
50    west   1705    u_pad_vdd_3             sg13g2_IOPadVdd      VDD
51    west   1610    u_pad_iovdd_6           sg13g2_IOPadIOVdd    IOVDD
52    west   1515    u_pad_spi_sclk          sg13g2_IOPadIn       ``spi_sclk``
53    west   1420    u_pad_spi_cs_n          sg13g2_IOPadIn       ``spi_cs_n``
54    west   1325    u_pad_spi_mosi          sg13g2_IOPadIn       ``spi_mosi``
55    west   1230    u_pad_spi_miso          sg13g2_IOPadOut16mA  ``spi_miso``
56    west   1135    u_pad_iovdd_5           sg13g2_IOPadIOVdd    IOVDD
57    west   1040    u_pad_vss_1             sg13g2_IOPadVss      VSS
58    west   945     u_pad_vdd_1             sg13g2_IOPadVdd      VDD
59    west   850     u_pad_rst_n             sg13g2_IOPadIn       ``rst_n``
60    west   755     u_pad_test_mode         sg13g2_IOPadIn       ``test_mode``
61    west   660     u_pad_scan_en           sg13g2_IOPadIn       ``scan_en``
62    west   565     u_pad_iovss_6           sg13g2_IOPadIOVss    IOVSS
63    west   470     u_pad_vss_0             sg13g2_IOPadVss      VSS
64    west   375     u_pad_vdd_0             sg13g2_IOPadVdd      VDD
====  =====  ======  ======================  ===================  ====================

Supplies
--------

* The 23 outputs (``lum_clk``, ``lum_valid``, ``lum_data[19:0]`` and ``spi_miso``) can switch together on a ``lum_clk`` edge, so I/O supply pads sit among them on both edges that carry them.
  The south edge has IOVSS between ``lum_data[1]`` and ``lum_data[2]``, IOVDD next to ``lum_data[3]``, and IOVSS between ``tcon_line_start`` and ``lum_clk``.
  The east edge interleaves two IOVDD and two IOVSS pads with its 12 outputs, and no output there is more than three pads from a supply pad.
* The core supply pads sit on the north and west edges only, 4 pairs for a block that is fed over its TopMetal1 straps from a core ring.
  The west edge spreads its 3 pairs over the bottom, middle and top of the edge.
* The north edge puts its supply pads in two groups of three at its ends, so ``zone_clk`` has an IOVDD pad as its western neighbour.
* ``spi_miso``, the only output on the west edge, has an IOVDD pad beside it.
* Every pad has at least 15 um of I/O filler on both sides, because some of the kit's supply pads break its layout rules where they abut another pad.

Scan
----

In shift mode (``test_mode`` and ``scan_en`` high) the eight scan chains use data pads.
Chain i (0 to 7) takes its scan input from ``zone_data[i]`` on the north edge and drives its scan output on ``lum_data[i]`` on the south edge, as the chains run from north to south through the block.
``lum_data[19:8]``, ``lum_valid`` and ``lum_clk`` carry no scan data.
``tcon_clk`` is the scan clock, and ``test_mode``, ``scan_en`` and ``rst_n`` sit together on the west edge.

Simultaneous switching
----------------------

We estimate the bounce on the I/O supplies when all 23 outputs switch in the same direction at once.
Each output charges or discharges 10 pF with a triangular current pulse whose length matches the pad's 10 to 90 % edge from the I/O Liberty (the edge is 0.553 of the pulse length).
The pulse peaks at 2 C V / T after T / 2, which gives the current slope.

A rising output draws its current from the IOVDD rail and a falling one returns it to the IOVSS rail.
Both rails run round the whole ring through the pads, the I/O fillers and the corner cells, and reach the package only at the supply pads of their net.
We split the current of each output among those pads with a resistive network of the rail round the ring, in which each supply pad is tied to the package through 0.1 ohm of bond wire and lead.
The bounce of a pad is its lead inductance times the sum of its shares of the outputs' current slopes.
``scripts/sso_estimate.py`` reads the ring from the pad table, solves the network for both rails and fails when any pad exceeds the bound at either corner.
``make sso`` first runs it on a copy of the table in which six of the seven IOVDD pads are core supply pads, where it must fail (0.68 V on the south edge's IOVDD pad).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - load
     - 10 pF
   * - inductance of one supply lead with its bond wire
     - 2 nH
   * - resistance of one supply lead with its bond wire, for the split
     - 0.1 ohm
   * - bound on the bounce
     - 0.33 V (10 % of 3.3 V)
   * - rise, fall at typical (3.3 V)
     - 2.446 ns, 2.264 ns
   * - rise, fall at fast (3.6 V)
     - 1.730 ns, 1.614 ns

The rails are the bands of the supply pins of the kit's pad cells, and the kit's GDS shows the same bands in the pad cells, in the 5, 10 and 20 um fillers and in the corner cell.
Metal3 to TopMetal2 run in parallel and are joined by vias in every pad cell.
We take the maximum sheet resistances of the kit's technology LEF: 103 mohm on Metal3 to Metal5, 21 mohm on TopMetal1 and 14.5 mohm on TopMetal2.
A corner cell turns each band through an L of 2 (180 - d) um, where d is the depth of the band's centre, and we leave out the cell's 45 degree chamfer.

.. list-table::
   :header-rows: 1

   * - rail
     - Metal3 to TopMetal1
     - TopMetal2
     - resistance
     - a corner
   * - IOVDD
     - 2 x 25.5 um
     - 2 x 22.5 um
     - 0.143 ohm/mm
     - 24 mohm
   * - IOVSS
     - 2 x 25.5 um and 8 um
     - 2 x 22.5 um and 5 um
     - 0.125 ohm/mm
     - 30 mohm

The fast corner sets the result, and the typical corner gives about half of its bounce.
The table gives the worst pad of each edge at the fast corner for this ring and for the ring of the first plan, which had one IOVDD and two IOVSS pads among the luminance outputs and the other I/O supply pads on the north and west edges.

.. list-table::
   :header-rows: 1

   * - ring
     - edge
     - outputs
     - IOVDD, IOVSS pads
     - IOVDD bounce
     - IOVSS bounce
   * - pad table
     - south
     - 10
     - 1, 2
     - 0.148 V
     - 0.151 V
   * -
     - east
     - 12
     - 2, 2
     - 0.169 V
     - 0.179 V
   * -
     - north
     - 0
     - 2, 2
     - 0.077 V
     - 0.082 V
   * -
     - west
     - 1
     - 2, 1
     - 0.056 V
     - 0.068 V
   * - first plan
     - south
     - 12
     - 0, 1
     -
     - 0.236 V
   * -
     - east
     - 10
     - 1, 1
     - 0.282 V
     - 0.231 V
   * -
     - north
     - 0
     - 2, 2
     - 0.092 V
     - 0.100 V
   * -
     - west
     - 1
     - 4, 3
     - 0.114 V
     - 0.086 V

The pad table's worst pad is the IOVSS pad at 755 um on the east edge, at 54 % of the bound.
The ring of the first plan passes too, at 85 % of the bound on its one east IOVDD pad, because the rail carries part of every output's current to the supply pads of the other edges.
The lumped count that this estimate replaces took only the supply pads among the outputs and failed that ring at 0.65 V.
With every output at its peak current, the resistive drop from the package to the worst output is 17.8 mV on IOVDD and 16.3 mV on IOVSS.

The estimate leaves out:

* the leads' inductance in the split, which spreads the current more evenly than the resistance does
* the rails' own inductance, which works the other way
* the mutual inductance between neighbouring leads
* the on-die capacitance between IOVDD and IOVSS
* the skew between bits
* the lower sheet resistance at the fast corner's -40 C

Die and rings
-------------

The die size follows from the block and the pad ring.

* The block is 1,432.32 x 1,436.40 um.
* 40 um a side for the core ring brings the larger side to 1,516.4 um.
* The pad ring takes 320 um a side: 70 um for the seal ring, 70 um for the bond pad and 180 um for the pad.
* That gives 2,156.4 um, which we round up to 2,180 um. The spare 24 um widens the channel for the wires between pads and block pins.

The pad rows run from 320 um to 1,860 um, and the block sits at (373.92, 371.70) um, the nearest point of the cells' grid to the middle of the die.

The core ring has VDD inside and VSS outside, each 12 um wide on TopMetal1 (vertical sides) and TopMetal2 (horizontal sides), 6 um apart.
It joins the pad ring's VDD and VSS rails by TopMetal2 stubs at every pad of the east and west edges.
TopMetal2 straps, one VDD and VSS pair every 95 um, run over the block from the west side of the ring to the east side and drop onto the block's TopMetal1 straps through TopVia2.
They are 10 um wide and 10 um apart, and they follow the pad pitch, so that no strap meets a stub of the other net.
With 0.2 W in the block, the static drop from the supply pads to the block's pins is 0.84 % on VDD and 0.89 % on VSS, against the chip's limit of 1 %.
Every TopMetal2 line here is wider than 5 um, so parallel lines keep at least 6 um apart.
``scripts/check_tm2_spacing.py`` checks the layout rule TM2.bR (5 um between TopMetal2 lines when one is wider than 5 um and they run side by side for more than 50 um), which the kit's deck runs only among its recommended rules.

Signals may use Metal1 to Metal5 and pass under the ring.
The seal ring comes from the kit's generator and lies within the outer 70 um of the die.
The block brings its own metal fill on Metal2 to Metal5, and the kit's fill script fills Metal1 to TopMetal2 around it.
Activ and GatPoly fill is our own tiling (``flow/blr_chip/fill.py``), because the kit's script takes too long on a whole chip.
The tiles go wherever no cell stands inside the seal ring: the channel between pads and block, and inside the block its margins and the 40 um halos around the SRAMs.
Each tile holds one Activ and one GatPoly bar, 1.2 um apart, and long tiles go first, then shorter and thinner ones in what is left.

The kit asks for 35% Activ and 15% GatPoly over the whole die (AFil.g, GFil.g).
The pad ring covers half of the die and holds almost no GatPoly, and the rows of the block are full of cells and decaps, so the free area cannot lift both layers to their minimums.
The tiles there give Activ the larger bar.
The band of the bond pads, where Activ must keep 11.2 um from a pad (Pad.d1R), takes bars of GatPoly alone: without Activ they form no device, which is what the kit forbids under a pad (Pad.jR).
That gives 36.2% Activ and 18.6% GatPoly over the die.

The global densities of the chip, from the kit's density deck in sign-off, are below.
Release 2.0 keeps the 0.7 um Metal5 fill spacing as the block's own setting, and release 2.1 widens it to 0.8 um, because its block routes less on Metal5 and the chip reached 58.39% at 0.7 um in its first build.
Release 1.1 changed the block and filled it again, with its Metal5 fill shapes 0.7 um apart instead of 0.5 um, because the chip's Metal5 stood 0.95 points under its maximum in release 1.0.
The pad ring gives 28.5 of those 59.05 points and the block's own fill 17.5 (record blr_chip_metal5_1).

.. list-table::
   :header-rows: 1

   * - layer
     - bounds
     - release 1.0
     - release 1.1
     - release 2.0
     - release 2.1, first build
   * - Activ
     - 35% to 55%
     - 36.24%
     - 36.24%
     - 36.09%
     - 36.10%
   * - GatPoly
     - at least 15%
     - 18.60%
     - 18.58%
     - 18.71%
     - 18.67%
   * - Metal1
     - 35% to 60%
     - 43.94%
     - 43.94%
     - 43.93%
     - 43.92%
   * - Metal2
     - 35% to 60%
     - 42.55%
     - 42.49%
     - 42.44%
     - 42.32%
   * - Metal3
     - 35% to 60%
     - 51.79%
     - 51.72%
     - 51.99%
     - 51.92%
   * - Metal4
     - 35% to 60%
     - 56.10%
     - 55.99%
     - 56.39%
     - 57.03%
   * - Metal5
     - 35% to 60%
     - 59.05%
     - 57.23%
     - 57.87%
     - 58.39%
   * - TopMetal1
     - 25% to 70%
     - 50.52%
     - 50.52%
     - 50.52%
     - 50.52%
   * - TopMetal2
     - 25% to 70%
     - 49.41%
     - 49.41%
     - 49.41%
     - 49.41%

Activ has 1.09 points above its minimum in release 2.0, whose block has 8% less cell area than release 1.1's.
The first build of release 2.1 still had its Metal5 fill 0.7 um apart; its release build has 0.8 um, and its densities are still to come.

Fill does lie under the bond pads, on two layers.
A bond pad is solid metal from Metal2 to TopMetal2, so the kit's metal fill keeps those layers clear of it but fills Metal1 below it, about half of the pad's area.
The GatPoly bars of the band run under the pads too, about two thirds of their area, and no Activ lies under any pad.
The kit's pad rules allow both: Pad.jR forbids devices under a pad, that is a gate of GatPoly over Activ, or a MIM capacitor, and no rule limits metal or GatPoly alone there.

Layout rules beyond sign-off
----------------------------

The sign-off command runs the kit's deck without its extra rules on a design of more than 10,000 cells.
We ran the whole deck once on the final chip GDS of release 1.0 (``run_drc.py`` with its default tables, 4 parts, extra rules on one thread, 95 minutes), which the design of release 1.0.1 reproduces, and again on the final chip GDS of release 2.0 (93 minutes).
Release 2.0 gave the same rules with the same number of markers as release 1.0, rule by rule; its markers were counted, not placed one by one.
The first build of release 2.1, with its spare cells, gave the same again (89 minutes), and so did the chip GDS of the reset repairs (58 minutes, record blr_core_resets_1).
Every marker of release 1.0 lies inside a kit cell.

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - where and why
     - can a block change move it
   * - Pad.fR (Metal2 to TopMetal2)
     - 856
     - where each bond pad meets its I/O cell, inside the kit's cells; sign-off notes these and does not count them
     - no, they follow the pad ring
   * - Pad.kR
     - 576
     - inside the kit's bond pad cell, in its own layout (extra rules)
     - no
   * - Pad.d1R
     - 4
     - inside the kit's ``bondpad_70x70``, four identical markers in the cell's own frame (extra rules)
     - no
   * - metal1_pin_Offgrid
     - 5,120
     - Metal1 pin shapes at 1 nm coordinates inside the kit's SRAM bit-line driver cell (``RM_IHPSG13_1P_BLDRV``), 512 in each SRAM
     - only by the number of SRAMs, not by their places or the block's logic

The short Metal3 and Metal4 stubs below minimum area that the first chip showed at the block's pins (M3.d, M4.d) are gone, since the block's own pin metal now joins them.
A block change can still add markers of the extra rules inside the block's own layout, which sign-off reads only with the main rules, so the deck is run again on each release's chip GDS where time allows.
