blr_chip Metal5 density
=======================

The release 1.0 chip has a global Metal5 density of 59.05%, 0.95 points under the kit's maximum of 60% (M5.k) and the closest of its density figures to a limit.
Release 1.1 changes the block and fills it again.
We counted where the chip's Metal5 comes from and gave the block's Metal5 fill a wider spacing for release 1.1.

Sources
-------

The count was made on the release 1.0 chip GDS from the clean build of record release_1_0.
Drawn Metal5 (67/0) and Metal5 fill (67/22) were merged as the kit's density deck merges them and divided by the area inside the EdgeSeal boundary, 2,180 x 2,180 um (4,752,400 um2).
The block's own wires were split into supply, clock and signal nets from its routed database (``6_final.odb``), whose Metal5 shapes match the block's GDS exactly.
No two sources overlap, and their sum is the deck's total.

.. list-table::
   :header-rows: 1

   * - source
     - Metal5 (um2)
     - points of the die
   * - I/O pad cells (64)
     - 760,960
     - 16.01
   * - I/O filler cells
     - 151,840
     - 3.20
   * - I/O corner cells
     - 94,298
     - 1.98
   * - bond pads (64)
     - 313,600
     - 6.60
   * - seal ring
     - 35,472
     - 0.75
   * - chip fill (kit's script) around the block
     - 349,666
     - 7.36
   * - chip fill (kit's script) inside the block outline
     - 14,878
     - 0.31
   * - chip signal routing
     - 0
     - 0
   * - block fill over the SRAMs
     - 138,914
     - 2.92
   * - block fill elsewhere
     - 692,643
     - 14.57
   * - block supply straps and vias over the SRAMs
     - 189,759
     - 3.99
   * - block supply via stacks from the Metal1 rails to TopMetal1
     - 12,884
     - 0.27
   * - block signal nets, wires and via pads
     - 50,317
     - 1.06
   * - block clock nets, wires and via pads
     - 951
     - 0.02
   * - SRAM macros and standard cells, own shapes
     - 0
     - 0
   * - total
     - 2,806,180
     - 59.05

The pad ring gives 28.5 points, because the I/O cells are 81% Metal5 over their own area and the bond pads are solid Metal5.
That part belongs to the kit's cells, and the kit's fill script places its chip fill with fixed distances.
The block's fill is the largest part that the project sets, 831,556 um2 or 17.5 points.
Its Metal5 rule is the Metal3 rule, 2 x 5 um shapes 0.5 um apart, which covers up to 73% wherever it fits.
The fill was added for the 800 um windows over the block (record blr_chip density fill), and on Metal5 those windows now lie far above the kit's 25% minimum.

Fix
---

Release 1.1 places the block's Metal5 fill shapes 0.7 um apart instead of 0.5 um, and changes nothing else.
``flow/blr_core/fill_eco.json`` is ``fill.json`` with that one value changed.
``flow/blr_core/config_eco.mk`` reads ``config.mk`` and points ``FILL_CONFIG`` at the new rules.
A second configuration is needed because ``config.mk`` sets ``FILL_CONFIG`` as an override, which a setting on the make command line cannot change.
Release 1.1 must therefore finish its block with ``DESIGN_CONFIG`` set to ``config_eco.mk``.
The make database of the flow with ``config_eco.mk`` differs from the one with ``config.mk`` in ``DESIGN_CONFIG`` and ``FILL_CONFIG`` alone, and release 1.0 keeps ``config.mk`` and ``fill.json`` as they were.

Trials
------

Each trial took a copy of the release 1.0 block's routed database (``5_route.odb``), ran the flow's finish and GDS stages on it with the trial's rules, and built the chip GDS around the new block GDS with ``make chip-gds`` from a copy of the release 1.0 chip build.
The same steps with ``fill.json`` gave a block database identical to release 1.0 and a block GDS whose records equal release 1.0's apart from their time stamps.
The chip step, run on the release 1.0 block GDS, gave the release 1.0 chip GDS in the same way.
The adopted trial ran with ``config_eco.mk`` itself and gave a block database identical to the 0.7 um trial.

.. list-table::
   :header-rows: 1

   * - Metal5 fill spacing
     - block fill (um2)
     - chip fill inside the block (um2)
     - chip Metal5
   * - 0.5 um, release 1.0
     - 831,556
     - 14,878
     - 59.05%
   * - 0.6 um
     - 799,056
     - 14,880
     - 58.36%
   * - 0.7 um, adopted
     - 746,032
     - 14,839
     - 57.25%

At 0.6 um the chip stays above 58%.
At 0.7 um the gaps between fill shapes are still too narrow for the kit's chip fill, which needs 1.84 um for its smallest square, so the chip fill inside the block does not grow back.
The adopted trial leaves 0.75 points (35,776 um2) under 58%, which is 71% of all the signal wiring that the block has on Metal5.
The block's netlist and extracted parasitics (``6_final.v``, ``6_final.spef``) are the same as with ``fill.json`` apart from the date, so timing does not move.

The kit's deck (density rules only, 3 threads) passed on the release 1.0 chip GDS and on the adopted trial, and its metal slit rule (Slt.i) gave no marker in either.
Window figures are over the kit's 25 windows of 800 um at 400 um steps, the last row and column flush with the top and right edges, counted with KLayout as the deck counts them.
On the adopted trial the deck, run once more with its window minimums raised to 100% so that it reports every window, gave the same windows and the same figures to 0.001 points.

.. list-table::
   :header-rows: 1

   * - rules
     - limits
     - release 1.0
     - 0.7 um trial
   * - AFil.g, AFil.g1, Activ
     - 35% to 55%
     - 36.24%
     - 36.24%
   * - AFil.g2, AFil.g3, Activ windows
     - 25% to 65%
     - 34.51% to 44.57%
     - 34.51% to 44.57%
   * - GFil.g, GatPoly
     - at least 15%
     - 18.60%
     - 18.60%
   * - M1.j, M1.k
     - 35% to 60%
     - 43.94%
     - 43.94%
   * - M2.j, M2.k
     - 35% to 60%
     - 42.55%
     - 42.55%
   * - M3.j, M3.k
     - 35% to 60%
     - 51.79%
     - 51.79%
   * - M4.j, M4.k
     - 35% to 60%
     - 56.10%
     - 56.10%
   * - M5.j, M5.k
     - 35% to 60%
     - 59.05%
     - 57.25%
   * - M1Fil.h, M1Fil.k, windows
     - 25% to 75%
     - 32.52% to 48.90%
     - 32.52% to 48.90%
   * - M2Fil.h, M2Fil.k, windows
     - 25% to 75%
     - 30.17% to 46.07%
     - 30.17% to 46.07%
   * - M3Fil.h, M3Fil.k, windows
     - 25% to 75%
     - 33.00% to 57.34%
     - 33.00% to 57.34%
   * - M4Fil.h, M4Fil.k, windows
     - 25% to 75%
     - 41.93% to 61.09%
     - 41.93% to 61.09%
   * - M5Fil.h, M5Fil.k, windows
     - 25% to 75%
     - 51.46% to 62.79%
     - 47.32% to 60.97%
   * - TM1.c, TM1.d
     - 25% to 70%
     - 50.52%
     - 50.52%
   * - TM2.c, TM2.d
     - 25% to 70%
     - 49.41%
     - 49.41%
   * - LBE.i
     - at most 20%
     - 0%
     - 0%

The lowest Metal5 window moved from (800,400)-(1600,1200) to (800,800)-(1600,1600), both over the block.
The highest moved from (1200,1200)-(2000,2000) to (1380,1200)-(2180,2000), which takes in more of the pad ring.

The block alone, run through the same deck, has 52.76% Metal5 at release 1.0 and 48.60% in the trial.
Both fail the global minimums of Activ, Metal1, Metal2, TopMetal1 and TopMetal2, which only the chip meets, and the block's sign-off does not check density.

Unchecked
---------

* The trials used the release 1.0 block. The figures of release 1.1 come from its own chip, once its block has been changed and filled with ``fill_eco.json``.
* The kit's full rule deck was not run on the trials. Only the spacing between Metal5 fill shapes changed, and it grew.
