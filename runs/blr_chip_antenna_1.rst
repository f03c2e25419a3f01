blr_chip antennas on the GDS
============================

The sign-off antenna check of the chip reads the LEF views: once the block's abstract carried the gate and diffusion area at each pin (record blr_core_eco_3), it found three pad nets over the limit on the block before its port diodes, and none on the adopted block.

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
           fail nets: 3 nets break an antenna rule: core_scan_en on Metal4 at u_core/scan_en (ratio 385.19, at most 200.00),
           core_spi_cs_n on Metal4 at u_core/spi_cs_n (ratio 346.32, ...), core_spi_mosi on Metal4 at u_core/spi_mosi (ratio 460.27, ...)
   PASS  antenna      1 of 1 items passed

That check trusts the LEF, and the kit's own antenna deck counts a driver's diffusion even where only a higher metal joins it.
As a probe, we ran a stricter copy of the kit's antenna deck on the chip GDS of sign-off 3, in which a diode or a driver counts only where the layers judged so far already join it to the gate.
The copy is made at run time from the kit's deck with three substitutions and is not part of the project.
It took 15 minutes on one thread.

.. code-block:: text

   'Ant.b_Metal3'  polygon: (460.46,1544.305;460.46,1544.725;460.59,1544.725;460.59,1544.305)
   [#m2_ratio] float: 24.3113553114
   [#m3_ratio] float: 198.954212454
   [#sum_m1_m3] float: 227.130952381
   [#has_diode] float: 0

It reports one net, with the same two gates at every layer from Metal3 up: ``spi_mosi``, whose first cell in the block is the hold delay cell ``hold11102`` (``sg13g2_dlygate4sd3_1``).
Its cumulative ratio is 227 against 200, nearly all of it on Metal3, the layer of the block's west pins, where the chip's wire from the pad arrives.
The port diode on that net is joined above Metal3, so this deck does not count it.
No other net of the chip or the block is reported.

Fix
---

The port diodes now go to the core edge next to their pins instead of beside the first cell, so that the route from the pin meets the diode on the pin's own layer.
The slew trim ECO ran again with that change (variant ``trim3``, record blr_core_eco_3), the block passed its whole sign-off run again, and the chip was streamed around it.
The same probe on the new chip GDS reports no net at all:

.. code-block:: text

   items 0   (antenna3.lyrdb, 15 minutes on one thread)

.. list-table::
   :header-rows: 1

   * - chip GDS
     - nets over 200 in the probe
     - sign-off antenna check
   * - sign-off 3, diodes beside the first cell
     - 1 (``spi_mosi``, 227)
     - pass
   * - sign-off 4, diodes at the pins
     - 0
     - pass
