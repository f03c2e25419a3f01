blr_core detailed route run 1
=============================

Detailed routing started from global route run 2 (no overflow, timing met in the flow session, no antenna violation left) on 8 threads.
It converged in four iterations and 6:48:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 8785.
   [INFO DRT-0199]   Number of violations = 2316.
   [INFO DRT-0199]   Number of violations = 1889.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1797925 um.

The flow's antenna check after routing found 5 nets over the limit, where the routed wires ran longer than their guides.
One round of repair put 11 more diodes in and routed again (three iterations, 167 violations down to 0), after which both checks were clean:

.. code-block:: text

   [INFO GRT-0012] Found 5 antenna violations.
   [INFO GRT-0015] Inserted 11 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

.. list-table::
   :header-rows: 1

   * - quantity
     - global route run 2
     - detailed route run 1
   * - wire length
     - 2,398,456 um (estimate)
     - 1,797,925 um
   * - Metal2 / Metal3 / Metal4 / Metal5
     - 52% / 44% / 16% / 9% of capacity
     - 488,681 / 702,943 / 346,715 / 259,546 um
   * - vias
     -
     - 236,172
   * - router violations
     -
     - 0
   * - antenna violations
     - 0
     - 0 after one repair round
   * - diodes
     - 135
     - 146
   * - run time
     - 2:15
     - 10:59 with the repair round, peak 2.9 GB

Signals use Metal2 to Metal5 only, and Metal1 holds the cell pins alone.
The margin of 20% at global routing was not enough for 5 nets. Not checked here: the kit's own antenna deck on the GDS, and the stricter deck for the top level's inputs.
