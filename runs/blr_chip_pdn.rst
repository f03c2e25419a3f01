blr_chip supply grid
====================

The chip's supply grid is the core ring, the TopMetal2 straps over the block, and the vias from those straps onto the block's TopMetal1 straps.
A static drop estimate (``make chip-ir``, PSM fed at the bond pads of the supply pads, the block drawn as one instance of assumed power) showed that the first grid did not do what its script said.

Cause
-----

In the first grid only 11 of the 15 VDD straps and 3 of the 14 VSS straps reached the ring.
The others stopped at the block's outermost pins.

.. code-block:: text

   VSS TopMetal2 x 395.6 1760.4 y 1427.88 1437.88 shape STRIPE
   VSS TopMetal1 x 326.0 338.0 y 328.88 1852.18 shape RING
   VDD TopMetal2 x 280.0 356.0 y 1488.33 1501.66 shape STRIPE

pdngen joins the ring to the pads' supply rails by TopMetal2 stubs at every pad of the east and west edges (the last line above).
A strap that would meet a stub of the other net is cut back to its last via on the block, and without the block's macro grid it is dropped altogether.
The stubs repeat every 95 um and the straps every 50 um, so most straps met one.
``check_power_grid`` still reported every shape connected, because the few whole straps tie everything together.

Fix
---

The straps now come as one VDD and VSS pair every 95 um, on the pad pitch, 10 um wide and 10 um apart, and every pair falls between the stubs.
All 15 pairs reach the ring.

.. list-table::
   :header-rows: 1

   * - grid
     - straps reaching the ring (VDD, VSS)
     - VDD drop, 0.1 W block
     - VSS drop, 0.1 W block
   * - first, a strap every 50 um
     - 11, 3
     - 6.76 mV (0.56 %)
     - 17.5 mV (1.46 %)
   * - final, a pair every 95 um
     - 15, 15
     - 6.44 mV (0.54 %)
     - 6.02 mV (0.50 %)
   * - final, 14 um straps
     - 15, 15
     - 6.14 mV
     - 5.66 mV

Wider straps gain little, so the rest of the drop sits in the pad ring's rails and the stubs.
With 0.2 W in the block the final grid drops 10.1 mV on VDD and 10.7 mV on VSS (0.84 % and 0.89 %), under the chip's limit of 1 %.
PSM also counts 26 mW of the pads' own supply current, which sign-off leaves out.

Unchecked
---------

* The block's power is assumed. Its own power run will give the figure, and ``CORE_POWER_W`` takes it.
* The block's current is spread over its pins here, not drawn where its cells are, and the drop inside the block is its own run's.
* Current density in the stubs and the ring was not checked.
