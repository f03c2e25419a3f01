Trevally-BLR pad ring
=====================

``blr_chip`` places ``blr_core`` in the middle of a 2,180 um square die, inside a ring of 64 pads for a QFN-64 package with 16 leads a side.
The ring holds 42 signal pads, 8 core supply pads (4 VDD, 4 VSS) and 14 I/O supply pads (7 IOVDD, 7 IOVSS).
The chip has no logic of its own beyond the pads.

The pads of each edge serve the block pins on the same edge, so the wires between them run only in the channel between the pad ring and the block.
The grouping by edge follows the Trevally-BLR design review (R11 and R14).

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
     - ``tcon_frame_start``, ``tcon_line_start``, ``tcon_clk``, ``lum_clk``, ``lum_valid``, ``lum_data[9:0]``
     - 1 IOVSS
   * - east
     - ``lum_data[19:10]``
     - 3 IOVDD, 3 IOVSS
   * - north
     - ``zone_clk``, ``zone_valid``, ``zone_data[7:0]``
     - 1 VDD, 1 VSS, 2 IOVDD, 2 IOVSS
   * - west
     - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``, ``test_mode``, ``scan_en``
     - 3 VDD, 3 VSS, 2 IOVDD, 1 IOVSS

Each edge has 16 pads, and the four edges give 42 signal pads and 22 supply pads.
Within an edge the signals keep the order of the block pins they face, so no two wires cross.
The pads are spread evenly while the block pins are 50 um apart, so wires run from 70 to 840 um.
``tcon_clk`` is the third pad from the west although its pin is in the middle of the block's south edge, and its wire is 577 um long.

Bond order
----------

Lead 1 is the westernmost pad of the south edge, and the leads count counter-clockwise seen from above the die: the south edge west to east, the east edge south to north, the north edge east to west and the west edge north to south.
The package's lead 1 mark goes at the south-west corner.

====  =====  ======================  ===================  ====================
lead  edge   instance                cell                 net
====  =====  ======================  ===================  ====================
1     south  u_pad_tcon_frame_start  sg13g2_IOPadIn       ``tcon_frame_start``
2     south  u_pad_tcon_line_start   sg13g2_IOPadIn       ``tcon_line_start``
3     south  u_pad_tcon_clk          sg13g2_IOPadIn       ``tcon_clk``
4     south  u_pad_lum_clk           sg13g2_IOPadOut16mA  ``lum_clk``
5     south  u_pad_lum_valid         sg13g2_IOPadOut16mA  ``lum_valid``
6     south  u_pad_lum_data_0        sg13g2_IOPadOut16mA  ``lum_data[0]``
7     south  u_pad_lum_data_1        sg13g2_IOPadOut16mA  ``lum_data[1]``
8     south  u_pad_lum_data_2        sg13g2_IOPadOut16mA  ``lum_data[2]``
9     south  u_pad_lum_data_3        sg13g2_IOPadOut16mA  ``lum_data[3]``
10    south  u_pad_lum_data_4        sg13g2_IOPadOut16mA  ``lum_data[4]``
11    south  u_pad_iovss_0           sg13g2_IOPadIOVss    IOVSS
12    south  u_pad_lum_data_5        sg13g2_IOPadOut16mA  ``lum_data[5]``
13    south  u_pad_lum_data_6        sg13g2_IOPadOut16mA  ``lum_data[6]``
14    south  u_pad_lum_data_7        sg13g2_IOPadOut16mA  ``lum_data[7]``
15    south  u_pad_lum_data_8        sg13g2_IOPadOut16mA  ``lum_data[8]``
16    south  u_pad_lum_data_9        sg13g2_IOPadOut16mA  ``lum_data[9]``
17    east   u_pad_lum_data_10       sg13g2_IOPadOut16mA  ``lum_data[10]``
18    east   u_pad_iovss_1           sg13g2_IOPadIOVss    IOVSS
19    east   u_pad_lum_data_11       sg13g2_IOPadOut16mA  ``lum_data[11]``
20    east   u_pad_lum_data_12       sg13g2_IOPadOut16mA  ``lum_data[12]``
21    east   u_pad_iovdd_0           sg13g2_IOPadIOVdd    IOVDD
22    east   u_pad_lum_data_13       sg13g2_IOPadOut16mA  ``lum_data[13]``
23    east   u_pad_lum_data_14       sg13g2_IOPadOut16mA  ``lum_data[14]``
24    east   u_pad_iovss_4           sg13g2_IOPadIOVss    IOVSS
25    east   u_pad_lum_data_15       sg13g2_IOPadOut16mA  ``lum_data[15]``
26    east   u_pad_lum_data_16       sg13g2_IOPadOut16mA  ``lum_data[16]``
27    east   u_pad_iovdd_3           sg13g2_IOPadIOVdd    IOVDD
28    east   u_pad_lum_data_17       sg13g2_IOPadOut16mA  ``lum_data[17]``
29    east   u_pad_lum_data_18       sg13g2_IOPadOut16mA  ``lum_data[18]``
30    east   u_pad_iovss_5           sg13g2_IOPadIOVss    IOVSS
31    east   u_pad_lum_data_19       sg13g2_IOPadOut16mA  ``lum_data[19]``
32    east   u_pad_iovdd_4           sg13g2_IOPadIOVdd    IOVDD
33    north  u_pad_iovss_3           sg13g2_IOPadIOVss    IOVSS
34    north  u_pad_vss_2             sg13g2_IOPadVss      VSS
35    north  u_pad_iovdd_2           sg13g2_IOPadIOVdd    IOVDD
36    north  u_pad_zone_data_7       sg13g2_IOPadIn       ``zone_data[7]``
37    north  u_pad_zone_data_6       sg13g2_IOPadIn       ``zone_data[6]``
38    north  u_pad_zone_data_5       sg13g2_IOPadIn       ``zone_data[5]``
39    north  u_pad_zone_data_4       sg13g2_IOPadIn       ``zone_data[4]``
40    north  u_pad_zone_data_3       sg13g2_IOPadIn       ``zone_data[3]``
41    north  u_pad_zone_data_2       sg13g2_IOPadIn       ``zone_data[2]``
42    north  u_pad_zone_data_1       sg13g2_IOPadIn       ``zone_data[1]``
43    north  u_pad_zone_data_0       sg13g2_IOPadIn       ``zone_data[0]``
44    north  u_pad_zone_valid        sg13g2_IOPadIn       ``zone_valid``
45    north  u_pad_zone_clk          sg13g2_IOPadIn       ``zone_clk``
46    north  u_pad_iovdd_1           sg13g2_IOPadIOVdd    IOVDD
47    north  u_pad_vdd_2             sg13g2_IOPadVdd      VDD
48    north  u_pad_iovss_2           sg13g2_IOPadIOVss    IOVSS
49    west   u_pad_vss_3             sg13g2_IOPadVss      VSS
50    west   u_pad_vdd_3             sg13g2_IOPadVdd      VDD
51    west   u_pad_iovdd_6           sg13g2_IOPadIOVdd    IOVDD
52    west   u_pad_spi_sclk          sg13g2_IOPadIn       ``spi_sclk``
53    west   u_pad_spi_cs_n          sg13g2_IOPadIn       ``spi_cs_n``
54    west   u_pad_spi_mosi          sg13g2_IOPadIn       ``spi_mosi``
55    west   u_pad_spi_miso          sg13g2_IOPadOut16mA  ``spi_miso``
56    west   u_pad_iovdd_5           sg13g2_IOPadIOVdd    IOVDD
57    west   u_pad_vss_1             sg13g2_IOPadVss      VSS
58    west   u_pad_vdd_1             sg13g2_IOPadVdd      VDD
59    west   u_pad_rst_n             sg13g2_IOPadIn       ``rst_n``
60    west   u_pad_test_mode         sg13g2_IOPadIn       ``test_mode``
61    west   u_pad_scan_en           sg13g2_IOPadIn       ``scan_en``
62    west   u_pad_iovss_6           sg13g2_IOPadIOVss    IOVSS
63    west   u_pad_vss_0             sg13g2_IOPadVss      VSS
64    west   u_pad_vdd_0             sg13g2_IOPadVdd      VDD
====  =====  ======================  ===================  ====================

Supplies
--------

* The 22 luminance outputs (``lum_clk``, ``lum_valid``, ``lum_data[19:0]``) switch together on every ``lum_clk`` edge, so the I/O supply pads go among them.
  The east edge interleaves its 3 IOVDD and 3 IOVSS pads with the 10 outputs, and every east output has a supply pad as a neighbour.
  The south IOVSS pad sits between ``lum_data[4]`` and ``lum_data[5]``, in the middle of the 12 south outputs.
* The south edge has no IOVDD pad, because its 15 signals and one supply fill it.
  The south outputs draw their rising current along the pad ring's IOVDD rail from the east edge, whose nearest IOVDD pad is the fifth pad from the south-east corner.
* The core supply pads sit on the north and west edges only, 4 pairs for a block that is fed over its TopMetal1 straps from a core ring.
  The west edge spreads its 3 pairs over the bottom, middle and top of the edge.
* The north edge puts its supply pads in two groups of three at its ends, so ``zone_clk`` has an IOVDD pad as its western neighbour.
* ``spi_miso``, the only output on the west edge, has an IOVDD pad beside it.
* Pads are spread evenly at a 95 um pitch, so every pad has at least 15 um of I/O filler on both sides.
  Some of the kit's supply pads break its layout rules where they abut another pad.

Scan
----

In shift mode (``test_mode`` and ``scan_en`` high) the eight scan chains use data pads.
Chain i (0 to 7) takes its scan input from ``zone_data[i]`` on the north edge and drives its scan output on ``lum_data[i]`` on the south edge, as the chains run from north to south through the block.
``lum_data[19:8]``, ``lum_valid`` and ``lum_clk`` carry no scan data.
``tcon_clk`` is the scan clock, and ``test_mode``, ``scan_en`` and ``rst_n`` sit together on the west edge.

Simultaneous switching
----------------------

We estimate the supply bounce when all 22 luminance outputs switch in the same direction at once.
Each output charges or discharges 10 pF with a triangular current pulse whose length matches the pad's 10 to 90 % edge from the I/O Liberty (the edge is 0.553 of the pulse length).
The pulse peaks at 2 C V / T after T / 2, which gives the current slope.
The outputs share the bond wires and leads of the IOVDD pads (rising edges) or IOVSS pads (falling edges) on the south and east edges, and the bounce is the slope of their summed current through the parallel lead inductance.
``scripts/sso_estimate.py`` holds the figures and fails when any bounce exceeds the bound.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - load
     - 10 pF
   * - inductance of one supply lead with its bond wire
     - 2 nH
   * - bound on the bounce
     - 0.33 V (10 % of 3.3 V)
   * - rise, fall at typical (3.3 V)
     - 2.446 ns, 2.264 ns
   * - rise, fall at fast (3.6 V)
     - 1.730 ns, 1.614 ns

The fast corner, with the steepest edges, sets the result.

.. list-table::
   :header-rows: 1

   * - arrangement
     - IOVDD, IOVSS pads among the outputs
     - outputs per pad
     - IOVDD bounce
     - IOVSS bounce
     - result
   * - original (one IOVDD)
     - 1, 2
     - 22, 11
     - 0.647 V
     - 0.372 V
     - fails
   * - interleaved
     - 3, 4
     - 7.3, 5.5
     - 0.216 V
     - 0.186 V
     - passes

The estimate leaves out the mutual inductance between leads, the on-die capacitance between IOVDD and IOVSS, the skew between bits, and the resistance and inductance of the pad ring's rails.
The supply pads on the north and west edges also help and are not counted.
The rail from the east edge to the south outputs is the weakest part of the arrangement.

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
