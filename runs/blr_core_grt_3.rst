blr_core global route run 3: the merged base of release 2.0
===========================================================

The first build of the merged base (release 1.1's RTL with forced luminance, built the release 1.0 way, commit 9694531) stopped in global routing:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          121939         64319           52.75%             1 /  2 / 24
   Metal3          225481        104689           46.43%             3 /  0 / 47
   Metal4          298412         62652           21.00%             0 /  3 / 36
   Metal5          381205         50131           13.15%             2 /  1 / 42
   Total          1027037        281791           27.44%             6 /  6 / 149
   [ERROR GRT-0116] Global routing finished with congestion.

Release 1.0 routed the same floorplan with no overflow and 254,843 units of demand, against 281,791 here.
The placement had changed more than 22 flops explain.
Its wirelength after global placement was 1,448,533 um against 1,346,712 um in release 1.0, and the units moved:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0, centre (um)
     - merged base, centre (um)
   * - ``u_hinterp``
     - (1119, 123)
     - (655, 157), split in two groups on either side of the field buffer
   * - ``u_lum_out``
     - (1258, 263)
     - (1019, 437), with the new line-start shadow registers at the field buffer's north-east corner
   * - ``u_vinterp``
     - (202, 119)
     - (142, 202)

The overflow lay in two places: under the field buffer between the two groups of the horizontal interpolator (x 500 to 600 um, y 0 to 100 um, horizontal), and at the mouth of the pocket between the field buffer's north-east corner and the lowest partial-sum bank (x 800 to 1000 um, y 300 to 500 um), where the forced luminance nets from the CSR pass down to the output stage.
About half of the overflowing cells there have no capacity at all, because they lie over a macro corner.

Three changes that left the placement alone did not help, each judged on the same clock tree database:

.. list-table::
   :header-rows: 1

   * - global route of the merged base
     - total overflow
   * - adjustments 0.65, 0.50, 0.15, 0.15 (release 1.0)
     - 149
   * - Metal3 at 0.45
     - 145
   * - 100 congestion iterations instead of 30
     - 133 to 189 between iterations 10 and 50, stopped
   * - the other global router (``-use_cugr``), on the placement
     - 119

Placement fences for the output stage made the global placer diverge (GPL-0305) or stop in its buffering (RSZ-2008), and a lower placement density (0.55) or a placement without timing weights split the interpolator the same way (207 and 26 overflows on the placement).
A global route of the placement alone, with the clock nets not yet buffered, tells the placements apart: release 1.0's gives no overflow, the merged base's 113.

With the layer adjustments at 0.55, 0.40, 0.05 and 0.05 the merged base's placement routes globally with no overflow in 17 s.
The clean-clone build of commit 3eade0e then routed the merged base with no overflow:

.. code-block:: text

   Total          1202714        270917           22.53%             0 /  0 /  0

Detailed routing ended with no violation (10,337, 3,358, 3,016, 112, 17, 0 against 9,110, 2,496, 2,086, 64, 1, 0 in release 1.0), but took 39 minutes against 23, since the guides are more crowded.
The first build of the power measures on the same placement routed the same way in 33 minutes.
The adjustments are in ``flow/blr_core/routing_layers.tcl`` (commit 3eade0e).
We did not find a placement setting that keeps the horizontal interpolator in one group, and the extra wire under the field buffer stays.
