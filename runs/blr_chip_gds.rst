blr_chip GDS, seal ring and fill
================================

The GDS is streamed from the routed DEF with the flow's merge script, then the kit's seal ring generator adds the seal ring, and a fill script of our own runs the kit's metal fill and tiles Activ and GatPoly.
The block is still an abstract, so its cell in the GDS is empty and is allowed to be (``GDS_ALLOW_EMPTY``).
Every result below describes the pad ring, the rings, the wires and the fill, not the block.

Stream
------

The layer file lists its LEF files with absolute paths.
Paths relative to the DEF's folder break silently when a DEF is streamed from elsewhere, and the build folder is a symbolic link, which makes relative paths fragile anyway.

Fill
----

Two runs of the fill script went wrong before the third was right.

* The first placed no Activ or GatPoly tiles. The free ring was the chip minus every instance outline, taken after the kit's metal fill, which adds its own arrays as instances over the whole chip. The outlines are now taken before the kit's fill.
* The second tiled Activ and GatPoly, and put Metal1 to TopMetal1 fill, over the whole block. The block's empty cell has no bounding box, so both its keep-out and its no-fill markers were empty. The routed database now writes the block's outline to a file, and the fill script takes it from there.

.. list-table::
   :header-rows: 1

   * - layer, share of the die
     - drawn
     - fill, second run
     - fill, final run
   * - Activ
     - 15.93 %
     - 22.29 %
     - 3.44 %
   * - GatPoly
     - 0.65 %
     - 6.78 %
     - 1.05 %
   * - Metal1
     - 15.42 %
     - 35.50 %
     - 14.14 %
   * - Metal2
     - 11.28 %
     - 37.66 %
     - 16.31 %
   * - Metal3 to Metal5
     - 28.4 to 28.6 %
     - 26.3 to 26.6 %
     - 6.8 to 7.2 %
   * - TopMetal1
     - 30.54 %
     - 23.03 %
     - 4.86 %
   * - TopMetal2
     - 33.82 %
     - 15.13 %
     - 15.59 %

The free ring between pads and block is 0.45 mm2 of the 4.75 mm2 die.
Stream, seal ring and fill take 3 s, 3 s and 4 s.

Layout rules
------------

The kit's deck ran on the filled GDS with 4 threads: the main rules in 6 to 7 minutes, density in 20 s and the extra rules in 8 to 11 minutes.
It ran once on the first supply grid and again on the final one, with the same markers both times.
On the final GDS the extra rules first stopped at their start with a KLayout segmentation fault (exit status 11), and a plain rerun of the same command went through.
The main rules found nothing but Pad.fR, where each bond pad meets its I/O cell, which sign-off notes and does not count.

.. code-block:: text

   Pad.fR_M2         503
   Pad.fR_TM2         97
   Pad.fR_M3          64
   Pad.fR_M4          64
   Pad.fR_M5          64
   Pad.fR_TM1         64

The extra rules add markers of two kinds.

* Pad.kR (576) and Pad.d1R (4) lie inside the kit's bond pad and I/O cells.
* M3.d (1) and M4.d (3) are the router's short stubs onto the block's pins, at the block's west and north edges. The block's empty cell leaves each stub alone below the minimum area, and the block's own pin metal will join it.

Density fails, as it must while the block is empty: the global rules AFil.g, GFil.g, M1.j and M2.j, and 77 of the 800 um windows (AFil.g2 and M1Fil.h to M5Fil.h).
With 15.9 % of Activ and 0.65 % of GatPoly in the pads and 3.4 % and 1.05 % from the tiles, the block must bring 15.6 % of the die in Activ (36 % of its own area) and 13.3 % in GatPoly (31 % of its own area) to pass AFil.g and GFil.g.
GatPoly is the harder one, and it may need fill inside the block.

``check_tm2_spacing`` passes on this GDS (431 TopMetal2 shapes wider than 5 um, no violation).

Unchecked
---------

* LVS and the strict antenna deck were not run.
* Density with the block's layout, and metal fill inside the block, which the no-fill markers keep out until the block's GDS is merged. A stand-in block GDS with only its pins and outline went through the merge and the fill without error.
