blr_chip pad ring 2: one table for pads and pins
===============================================

The pad ring of sign-off 4 left three faults that the pad list itself showed.

* ``tcon_clk`` was the third pad from the west of the south edge, while its block pin was in the middle of the edge, so its chip wire ran 577 um along the channel.
* The block pins were 50 um apart and the pads 95 um, so the chip wires between them ran from 70 to 840 um along the channel.
* The twelve south outputs had no IOVDD pad on their edge and drew their rising current along the ring's rail from the east edge.

Fix
---

``flow/pad_ring.txt`` gives every pad's edge and centre.
The chip's floorplan places each pad from it with ``place_pad``, and the block's ``io_pins.tcl`` puts each signal pin opposite its pad's centre, 20 um from a corner at most.
``scripts/check_floorplan.tcl`` reads the same table and checks every pin's side, layer and position against it, and that ``tcon_clk``'s pad is the one nearest the middle of the south edge (placed block of flow 2: 78 checks passed, ``tcon_clk`` at 666.24 um, its pad 50 um west of the die's middle).

The south edge now holds ``tcon_clk`` as its eighth pad between the line and frame start inputs, one IOVDD and two IOVSS pads among its ten outputs, and ``lum_data[9:8]`` went round the corner to the east edge, which keeps two IOVDD and two IOVSS pads.
The pad instances in ``blr_chip.sv`` follow the table's order, which changes no connection.

Switching estimate
------------------

The estimate now splits each output's current among all supply pads of its rail through the resistance of the I/O rails round the ring, taken from the kit's pad cells and the technology LEF's sheet resistances (Trevally-BLR pad ring, section Simultaneous switching).

.. code-block:: text

   edge   outputs IOVDD IOVSS worst IOVDD V worst IOVSS V  verdict
   south       10     1     2         0.148         0.151  ok
   east        12     2     2         0.169         0.179  ok
   north        0     2     2         0.077         0.082  ok
   west         1     2     1         0.056         0.068  ok
   sso_estimate: 28 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - ring
     - worst pad, fast corner
     - verdict
   * - pad table
     - 0.179 V (IOVSS at 755 um, east)
     - passes
   * - ring of sign-off 4
     - 0.220 V
     - passes
   * - ring of the first plan (one IOVDD among the outputs)
     - 0.282 V
     - passes
   * - pad table with six IOVDD pads made VDD
     - 0.676 V
     - fails, as ``make sso`` requires

The first plan's ring, which the lumped count had failed at 0.65 V, passes under this model, because the rail carries part of every output's current to the supply pads of the other edges.
The estimate therefore no longer fails on that arrangement, and ``make sso`` shows its own failure on the ring with one IOVDD pad instead.
The rails' and the leads' inductance in the split, and the mutual inductance of neighbouring leads, are left out.

Result
------

The chip with this ring passed its whole sign-off in the release run (record release_1_0), with 2,285 um of signal wire between pads and block pins in all, against 13,228 um on the old ring (sign-off 4).
The flat insertion from the ``tcon_clk`` pad fell from 2.842 to 2.533 ns at slow.
