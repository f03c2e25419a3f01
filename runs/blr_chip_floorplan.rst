blr_chip floorplan
==================

The floorplan run places the 64 pads, corners, I/O filler and bond pads, puts ``blr_core`` in the middle as a fixed macro, and builds the core ring and the TopMetal2 straps.
It reads an abstract of the block, since the block's routed views do not exist yet.
The chip runs on our own OpenROAD and KLayout scripts instead of the stock flow's stages, because it has no standard cells to synthesize, place or clock, and the whole flow to a filled GDS takes about 30 s.

Block abstract
--------------

We first drew an outline of our own with the block's pin script and a TopMetal1 strap grid.
pdngen refused a grid with straps and no cells to join (``PDN-0233 Failed to generate full power grid``), and once the straps were joined to Metal1 rails the abstract still carried our guess of the resized outline (1,430.40 x 1,432.62 um).
The block's resized floorplan then appeared, and the abstract is now written from a copy of it with ``write_abstract_lef -bloat_occupied_layers``.
It has the final outline (1,432.32 x 1,436.40 um), every signal pin on Metal3 or Metal4, and the TopMetal1 straps as VDD and VSS pins.
It has no antenna values and no Liberty view.

Netlist
-------

The chip's netlist is the RTL read by Yosys with the pads and the block as black boxes, and no mapping runs.
No pad can therefore become a buffer and no port gets one, so the flow's ``DONT_USE_CELLS`` and ``DONT_BUFFER_PORTS`` settings for pad rings have nothing to act on.
The 22 supply pads have no ports and stay only through their ``keep`` attribute: the netlist holds 19 input pads, 23 output pads, 22 supply pads and the block.

Supply bond pads
----------------

In the first run the I/O supply pads' bond pads landed on nets named after a corner cell:

.. code-block:: text

   [WARNING PAD-0033] Could not find a block terminal associated with net: "IO_CORNER_NORTH_WEST_INST.iovdd_RING", creating now.
   [WARNING PAD-0033] Could not find a block terminal associated with net: "IO_CORNER_NORTH_WEST_INST.vdd_RING", creating now.

``connect_by_abutment`` names the ring nets itself when the pads' supply pins are not yet on a net.
The global connections for ``vdd``, ``vss``, ``iovdd`` and ``iovss`` now come before the pad ring, and ``global_connect`` runs before ``connect_by_abutment``.
The bond pads then sit on VDD, VSS, IOVDD and IOVSS, and each of these nets gets a terminal on every one of its bond pads.

.. list-table::
   :header-rows: 1

   * - run
     - block abstract
     - supply bond pads on
     - block at (um)
   * - first
     - own outline, 1,430.40 x 1,432.62 um
     - ``IO_CORNER_NORTH_WEST_INST.*_RING``
     - (374.88, 373.80)
   * - final
     - from the block's floorplan, 1,432.32 x 1,436.40 um
     - VDD, VSS, IOVDD, IOVSS
     - (373.92, 371.70)

Tool lines
----------

.. code-block:: text

   [INFO PAD-0041] Placed 16 pads in IO_SOUTH.
   [INFO PAD-0041] Placed 16 pads in IO_EAST.
   [INFO PAD-0041] Placed 16 pads in IO_NORTH.
   [INFO PAD-0041] Placed 16 pads in IO_WEST.
   [WARNING PAD-0033] Could not find a block terminal associated with net: "VDD", creating now.
   [INFO MPL-0035] Macro u_core placed. Bounding box (373.920um, 371.700um), (1806.240um, 1808.100um). Orientation R0
   [INFO PDN-0001] Inserting grid: core
   [INFO PDN-0001] Inserting grid: block - u_core

``PAD-0033`` is expected here, because the supply nets have no ports in the RTL and get their terminals from the bond pads.

Unchecked
---------

* pdngen joins the core ring to the pad ring's supply rails with TopMetal2 stubs on the east and west edges only. VDD and VSS on the north edge reach the core ring along the pad ring's rails. Static drop from the pads to the block was not computed, because the abstract carries no current.
* Timing: the block has no Liberty view yet, so no path through the chip was timed.
