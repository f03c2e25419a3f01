blr_chip density fill
=====================

The first whole sign-off run of the chip failed six density rules of the kit's deck:

.. code-block:: text

   AFil.g   ratio_percent : 30.505   limit_percent : 35.000 (min)   area_gap_um2 : 213617.338
   GFil.g   ratio_percent :  7.692   limit_percent : 15.000 (min)   area_gap_um2 : 347301.609
   M2Fil.h  window (400,400)-(1200,1200)   ratio_percent : 21.753   limit_percent : 25.000 (min)

and M3Fil.h, M4Fil.h and M5Fil.h in the same 800 um windows over the block.

Cause
-----

The block was streamed without metal fill, and the kit's fill script, run on the chip, left the routed block at 16 to 19% on Metal2 to Metal4 and 12% on Metal5.
The chip's own Activ and GatPoly tiles covered only the channel between pads and block.
A count of the layers shows where the GatPoly is:

.. list-table::
   :header-rows: 1

   * - part
     - area (um2)
     - Activ
     - GatPoly
   * - block, routed (final 1)
     - 2,057,384
     - 25.7%
     - 13.9%
   * - 256x32 SRAM, as drawn in the kit
     - 49,582
     - 37.0%
     - 19.7%
   * - ``sg13g2_IOPadIn``, ``sg13g2_IOPadOut16mA``
     - 14,623 each
     - 67%, 43%
     - 0.06%, 0.75%

The pad ring takes half of the die and holds almost no GatPoly, so the other half has to carry 30%.

Fix
---

* The block gets metal fill from the project's rules (``flow/blr_core/fill.json``), with shapes of 5 x 2, 3 x 1.2 and 1.6 x 1 um, 0.5 um apart and 0.6 um from other metal. A trial on the routed block added 335,000, 337,000, 567,000 and 783,000 um2 on Metal2 to Metal5.
* The block's row gaps take decaps before detailed routing (record blr_core_eco_3), which raised its Activ to 28.7% and its GatPoly to 16.2%.
* The chip's tiles now go wherever no cell stands inside the seal ring, the block's margins and SRAM halos included, keeping 1.2 um from any cell outline and 12 um from a bond pad. Via cells and the block's metal fill cell are not outlines. Five tile shapes follow each other in the area that is left.
* The band of the bond pads takes bars of GatPoly alone.

The tiles were tried on the chip with the earlier block first:

.. list-table::
   :header-rows: 1

   * - tiles
     - area offered (um2)
     - left untiled
     - Activ
     - GatPoly
   * - ring only (first run)
     -
     -
     - 30.5%
     - 7.7%
   * - whole die, square tiles, 2 um keep-out
     - 819,042
     - 188,028
     - 30.7%
     - 11.6%
   * - long, row, column and small tiles, 1.2 um keep-out, GatPoly bar larger
     - 899,455
     - 123,592
     - 31.9%
     - 12.3%
   * - same, Activ bar larger
     - 899,455
     - 125,488
     - 33.2%
     - 10.7%
   * - same, with the block's decaps
     - 963,496
     - 12,823
     - 36.2%
     - 12.9%
   * - same, and GatPoly alone under the bond pads, adopted
     - 963,496 and 367,488
     - 12,823 and 22,752
     - 36.2%
     - 18.6%

Figures of the trials are merged layer areas over the die, counted with KLayout as the deck counts them.
Every square micron that is free of cells and pads is tiled in the fifth trial, and there a tile with more GatPoly takes Activ away one for one: with Activ at 36.2%, GatPoly ends at 12.9%.

The band of the bond pads was still empty, because Activ keeps 11.2 um from a pad (Pad.d1R, taken as 12 um).
The kit's rule under a pad (Pad.jR) forbids devices, that is GatPoly over Activ, and says nothing of GatPoly alone.
Bars of GatPoly alone, 4.8 um tall and 0.9 um apart, now fill the band from the seal ring to 1.2 um short of the pad cells, up to 10 um beyond each bond pad and so 2 um short of the Activ tiles.
They add 271,000 um2 of GatPoly and bring the die to 18.6%.

Unchecked
---------

The kit's deck was run on the adopted chip GDS only in the whole sign-off runs of the chip (run table); the trials were judged by the layer count above.
