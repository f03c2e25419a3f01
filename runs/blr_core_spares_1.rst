Spare cells: first floorplans and the flow to the clock tree
=============================================================

Release 2.1 adds spare cell groups to the base layers (blr_core floorplan and layout notes, section Spare cells).
These runs placed the first groups, found out how the function, structure and equivalence checks take spares added by the flow, and ran the flow to the clock tree with them before the release build.
All ran on 8 threads on the release 2.0 floorplan and the release 2.0 constraints, since the chip's port loads came later.

Spares in the flow or in the RTL
--------------------------------

The spares could stand in the RTL behind a wrapper, as the SRAMs and clock gates do, or be added by the flow.
We tried the flow first: the first stitched placement with 44 groups (``3_3_place_gp.odb``) was handed to the sign-off command as its final database, with ``--only equiv,rtl,structure``.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 10 s
           note: compared only with scan_en = 0
   PASS  rtl          6 of 6 items passed, 50 s
           note: compared only with scan_en = 0

No setting was needed: spare gates with tied inputs and open outputs raise no structure item, and the spare flops, whose only load is the next scan input, are not compared in functional mode.
In the RTL the spares would have needed a coverage exclusion for a module that never toggles and names under a wrapper instance, so they stay in the flow.
The same check on the unstitched floorplan failed on the undriven scan pins of every flop, as expected before stitching.

Faults found on the way
-----------------------

.. list-table::
   :header-rows: 1

   * - run
     - what was seen
     - cause and fix
   * - first floorplan
     - ``ODB-0383 ... is marked do not touch and will be skipped in global connections`` for every spare, 450 times in each later stage
     - the grid's global connections skip ``dont_touch`` instances, so the spares had no supply. The script now joins their supply pins to ``VDD`` and ``VSS`` itself
   * - first floorplan
     - each spare flop's data pin on the group's tie-high net
     - the tie-high net filled up with every pin in order. Data pins now go last, onto a tie-low net
   * - placement repair
     - ``ODB-1211 InsertBufferBeforeLoads: Load pin 'spare_g14_sdfrbpq0/SCD' is dont_touch`` then ``RSZ-3006 Failed to insert buffer before loads for net u_hinterp/difference2[3]``, and the flow stopped
     - a spare flop's scan input hangs on a design register's output, and the resizer will not buffer a net with a ``dont_touch`` load. Spare flops keep their fixed place without ``dont_touch``, and the spare check compares their masters
   * - clock tree, spare check
     - ``check_spares: 2698 passed, 92 failed``: the 50 flops without ``dont_touch``, and 42 cells 150 to 158 um from the nearest group
     - the check now exempts flops from ``dont_touch`` only. The cover had stopped once its samples, every fifth row and 25 um, lay within 150 um, and points between samples did not. Samples now count as reached within 134 um, which takes 49 groups and 495 cells instead of 44 and 450

The clock tree run (``4_cts.odb``) otherwise went through: the gate cloning left the spare gates alone (213 clones and 376 buffers behind them, against 224 and 369 in release 2.0), and the scan stitching took 3,224 registers into eight chains, 50 of them spares.
The spare check's bad copy, with ``spare_g43_sdfrbpq0`` removed, failed with ``FAIL mix spare_g43 against the common mix: missing spare_g43_sdfrbpq0``.

Power on the tree database
--------------------------

The clock power report (``make clock-power``) read both tree databases with the activity of release 2.0's sign-off workload, at the typical corner on placement parasitics.
Spare pins other than the clock carry no activity, since they are tied or open.

.. list-table::
   :header-rows: 1

   * - tree database
     - total
     - clock network
     - sequential
     - spares
   * - release 2.0
     - 13.7 mW
     - 3.56 mW
     - 5.54 mW
     -
   * - first floorplan with 44 groups, 50 spare flops
     - 13.9 mW
     - 3.51 mW
     - 5.72 mW
     - flops 0.208 mW, their share of the leaf buffers 0.088 mW, gates none

About 6 uW a spare flop with its leaf share, so the 55 flops of the final plan cost about 0.33 mW, which leaves about 0.65 mW of the 0.99 mW under the 15.0 mW goal.
We therefore keep one flop in each common group rather than fewer groups with flops.
The release run's own figure is in record release_2_1.
