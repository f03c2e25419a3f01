blr_core global route run 1: overflow beside the field buffer
=============================================================

The first global route of the 1,412 um core (floorplan run 1, the clock tree of clock tree run 3) never converged.
After 25 of the 30 extra iterations the congestion report still held 3,066 overflowing edges, and the router had started to drop the non-default rules of clock nets:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_field_engine\/lane_clk_clone9

We stopped it after 14 minutes.
Binned by 100 um, almost all overflow lay between y = 300 and 500 um, with a smaller patch at the tops of the north SRAMs:

.. code-block:: text

   y (um)    x = 0    100 ...  400   500   600   700   800   900
   400       1939     0       1677   118  2707   144  2727    70
   300       2140     0       1904  5367   311   165  2971  1335

Most entries had a capacity of 0, which means that wires were forced across the field buffer and the lowest bank SRAMs.
The stacks kept their height from the 1,500 um core, so their lowest SRAMs ended at y = 339 um, beside the field buffer, which reached up to y = 490 um.
Between them only two channels of 41 um and the two 40 um strips along the core edges were left for every wire from the lanes to the south, against 85 um channels on the larger core.
No layer adjustment or pin spreading can recover that, so we changed the arrangement instead of the routing settings.

The stacks now end above the field buffer, which moves down:

.. list-table::
   :header-rows: 1

   * - size
     - run 1
     - run 2
   * - band above the top SRAMs
     - 120 um
     - 80 um
   * - channel between a pin-facing pair
     - 200 um (31 rows for registers)
     - 170 um (23 rows for registers)
   * - band below the field buffer
     - 150 um
     - 60 um
   * - lowest bank SRAM bottom
     - 338.6 um
     - 440.7 um
   * - field buffer top
     - 490.2 um
     - 408.2 um
   * - overflow after 25 extra iterations
     - 25,945 (3,066 edges)
     - see global route run 2

The interpolators and output registers now sit beside and under the field buffer, below the stacks, where the old arrangement had no room.
The layer adjustments (0.65, 0.5, 0.15, 0.15) were not changed, so a comparison with run 2 is direct.
