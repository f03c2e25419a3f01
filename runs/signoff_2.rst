Sign-off 2: both levels on the adopted block
============================================

Whole sign-off runs of both levels, with ``--record``, on the block of the slew trim ECO (record blr_core_eco_3) and the chip streamed and filled around it (record blr_chip_fill_1).
Both ran on 8 threads, the block in 19 minutes and the chip in 13.

.. code-block:: text

   SIGNOFF PASS blr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN blr_chip (not signed off): 28 passed; open: routing, drc; not applicable: frozen, rebuilt, faults, record
   OPEN  routing      5 of 6 items passed, 58 s
           fail top_layer: 42 nets above Metal5: lum_clk on TopMetal2 at 660.000 105.000 um, ...
   OPEN  drc          3 of 4 items passed, 788 s
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1090.00, 1090.00) in blr_chip

.. list-table::
   :header-rows: 1

   * - item
     - sign-off 1
     - sign-off 2
   * - ``blr_core`` verdict
     - OPEN, 28 passed
     - PASS, 29 passed
   * - ``blr_core`` slew over the limit at slow
     - 5 pins, worst 1.173 ns
     - 0
   * - ``blr_core`` setup / hold slack
     - +0.344 / +0.037 ns
     - +0.851 / +0.035 ns
   * - ``blr_core`` IR drop, VDD / VSS
     - 0.04% (worst rail)
     - 0.075% / 0.033%
   * - ``blr_core`` power, workload at typical
     - 20.97 mW
     - 20.97 mW
   * - ``blr_chip`` verdict
     - OPEN, 26 passed
     - OPEN, 28 passed
   * - ``blr_chip`` antenna
     - no data in the LEFs
     - pass
   * - ``blr_chip`` density rules
     - AFil.g, GFil.g, M2Fil.h to M5Fil.h fail
     - GFil.g fails (12.9%)
   * - ``blr_chip`` levels
     - fail, block open
     - pass
   * - ``blr_chip`` IR drop, VDD / VSS
     - 0.11%
     - 0.115% / 0.112%

The port layer item is the ``tool:`` row of the pending list, tried again in this run with the same result.
The figures of both runs are now in ``runs/signoff.csv``.

The project's own checks on the same block and chip all pass: scan shift through the eight chains (39 checks), four-state reset (27), block and chip clock insertion (2.10 ns in the block and 2.84 ns from the chip's pad at slow), utilization, TopMetal2 spacing on both levels, the switching estimate, and flat chip timing (47 checks, figures in the Trevally-BLR board timing sheet).

Sign-off 3 of the chip
----------------------

The fill then gave the band of the bond pads bars of GatPoly alone (record blr_chip_fill_1), which brought GatPoly over the die from 12.9% to 18.6%, and the chip was run again whole with ``--record``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 806 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN blr_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

Only the ``tool:`` row of the port layer stays open.
``make check-layers`` stands in for it: on the chip's routed database none of the 42 signal nets has wiring above Metal5, and each of the 64 port pins above Metal5 lies on a bond pad.
Planted with a TopMetal1 wire on a new net, the same check fails.
Setup slack at the pads is +1.359 ns and hold +0.106 ns in sign-off, which times the block through its Liberty views; flat timing of both levels is in the Trevally-BLR board timing sheet.

Sign-off 4 of both levels
-------------------------

The slew trim ECO was run again with the port diodes at the pins (variant ``trim3``, records blr_core_eco_3 and blr_chip_antenna_1), and both levels were run whole with ``--record`` on the new block.

.. code-block:: text

   SIGNOFF PASS blr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN blr_chip (not signed off): 29 passed; open: routing; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - sign-off 2 and 3
     - sign-off 4
   * - ``blr_core`` setup / hold slack
     - +0.851 / +0.035 ns
     - +0.847 / +0.036 ns
   * - ``blr_core`` IR drop, VDD / VSS
     - 0.075% / 0.033%
     - 0.074% / 0.033%
   * - ``blr_chip`` setup / hold slack
     - +1.359 / +0.106 ns
     - +1.356 / +0.109 ns
   * - ``blr_chip`` IR drop, VDD / VSS
     - 0.115% / 0.112%
     - 0.115% / 0.112%
   * - flat chip timing
     - 47 passed
     - 47 passed
   * - strict antenna probe on the chip GDS
     - 1 net
     - none

The project's own checks were run again on this block and chip and all pass: scan shift (39), four-state reset (27), block insertion 2.10 ns and chip insertion 2.84 ns at slow, utilization, TopMetal2 spacing, signal layers, the switching estimate and flat timing (47).
The board timing sheet carries the flat timing figures of this run.
