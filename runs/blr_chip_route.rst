blr_chip routing
================

The chip has 42 signal nets, each from a pad's ``p2c`` or ``c2p`` pin to a block pin, plus the 22 nets between pads and their bond pads, which connect by abutment.
Pads sit at a 95 um pitch and the block pins at 50 um, so most wires run along the channel between the pad ring and the block, under the core ring.
The question for this run was whether that channel (52 to 54 um wide) and Metal1 to Metal5 are enough, and whether the pins, which lie off the track grid on the pad side, can be reached.

Both routed clean.
Global routing used 0.11 % of the resources with no overflow, and the detailed router cleared its first-pass markers in one more iteration.
No signal wire uses Metal1 or Metal5.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal3          367799           903            0.25%             0 /  0 /  0
   Metal4          320114           814            0.25%             0 /  0 /  0
   Total          1738030          1836            0.11%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO PSM-0040] All shapes on net VDD are connected.

.. list-table::
   :header-rows: 1

   * - run
     - block abstract
     - markers after first pass
     - markers at the end
     - wire length (um)
     - vias
   * - first
     - own outline
     - 13
     - 0
     - 13,271
     - 113
   * - final
     - from the block's floorplan
     - 7
     - 0
     - 13,228
     - 115

Unchecked
---------

* Antennas: the block's abstract has no gate areas, so ``check_antennas`` sees no gate on the input nets and its 0 says nothing about the block's input gates. The longest input wire is 667 um (``tcon_frame_start``), the longest wire of all 835 um (``lum_data[19]``, into a pad's ``c2p`` gate). The strict antenna deck was not run.
* Timing: no Liberty view of the block, so setup and hold at the pins and the luminance skew were not timed.
