blr_core floorplan run 1: core sized for RTL freeze
===================================================

We shrank the core from 1,500 um to a square sized for 53% utilization.
The cells after scan replacement, resizing and detailed placement take 471,098 um2 and the SRAMs 585,579 um2, so 1,056,677 um2 / 0.53 gives 1,993,730 um2, a side of 1,412.0 um.
On the grid that is 2,942 sites of 0.48 um (1,412.16 um) by 374 rows of 3.78 um (1,413.72 um), which gives 52.9%.
The die keeps its margins of 10.08 um and 11.34 um, so the core edges stay on the track grids.

The first run stopped in macro placement:

.. code-block:: text

   [INFO MPL-0062] Found fixed macro zone_bank3/u_macro.
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

Every SRAM is fixed by our own script, but the flow still calls the macro placer afterwards.
The placer subtracts both the SRAMs and the hard blockages that serve as their halos, so each SRAM is counted twice.
On the 1,500 um core that left enough room, on the smaller one it did not.
With the halos deleted in a scratch session the same call passed, at halos of 1 um and at a target utilization of 0.9 it still failed.
We now make the halos in POST_MACRO_PLACE_TCL, after the placer.

.. list-table::
   :header-rows: 1

   * - run
     - core (um)
     - macro placement
     - utilization at global placement
     - floorplan check
   * - before
     - 1,500.00 x 1,500.66
     - passed
     - 46.9%
     - 78 passed
   * - halos in the placer's way
     - 1,412.16 x 1,413.72
     - MPL-0065
     - not reached
     - not run
   * - halos after the placer
     - 1,412.16 x 1,413.72
     - passed
     - 52.8% (bound 55.7%)
     - 78 passed

After detailed placement the block had 33,729 cells and 473,172 um2 of cell area, 53.0% of the core.
This run kept the old SRAM arrangement, whose global route overflowed (run record global route 1).
