blr_chip own checks
===================

Two checks of our own cover what the kit's decks and sign-off leave out: TopMetal2 spacing beside wide lines, and the bounce of the I/O supplies when the luminance outputs switch.

TopMetal2 spacing
-----------------

``scripts/check_tm2_spacing.py`` merges TopMetal2 and its fill, keeps the parts wider than 5 um by an opening, and reports every pair of edges closer than 5 um over a projection longer than 50 um between any TopMetal2 shape and a wide part.
Its test layout (``--draw``) holds two bad and three good cases.

The first version missed the plainest bad case, two 10 um lines 4 um apart over 100 um, and found only the narrow line beside a 20 um strap.
KLayout's separation check is shielded by default, and each wide line is also in the metal layer, where its own edge hides its neighbour.
The check now runs unshielded and reports each pair once.

.. list-table::
   :header-rows: 1

   * - input
     - first version
     - final version
   * - test layout, 2 bad cases
     - 1 violation found, exit 1
     - 2 violations found, exit 1
   * - chip GDS with fill
     - not run
     - 399 wide shapes, 0 violations, exit 0
   * - missing file
     - not run
     - exit 1

.. code-block:: text

   violation: 4.000 um apart along 100.0 um at (0.000, 10.000) to (100.000, 14.000)
   violation: 4.500 um apart along 60.0 um at (847.821, 20.000) to (912.179, 24.500)
   check_tm2_spacing: 4 passed, 3 failed
   /work/main/build/blr_chip/blr_chip.gds: cell blr_chip, 15295 TopMetal2 shapes, 399 wider than 5.0 um
   check_tm2_spacing: 399 passed, 0 failed

The block's GDS did not exist yet, so the check has not run on it.
The block has no TopMetal2 of its own, so it will report 0 wide shapes there.

Simultaneous switching
----------------------

``scripts/sso_estimate.py`` fails the original pad arrangement and passes the interleaved one, both on the fast corner's edges.

.. code-block:: text

   arrangement original: 22 outputs, 1 IOVDD, 2 IOVSS, 2.0 nH a lead, bound 0.33 V
   fast 3.6 V   IOVDD     1.730     23.0   14.70         22.0     0.647 FAIL
   fast 3.6 V   IOVSS     1.614     24.7   16.89         11.0     0.372 FAIL
   sso_estimate: 2 passed, 2 failed
   arrangement interleaved: 22 outputs, 3 IOVDD, 4 IOVSS, 2.0 nH a lead, bound 0.33 V
   fast 3.6 V   IOVDD     1.730     23.0   14.70          7.3     0.216 ok
   fast 3.6 V   IOVSS     1.614     24.7   16.89          5.5     0.186 ok
   sso_estimate: 4 passed, 0 failed

At the typical corner the original arrangement stays under the bound (0.297 V on IOVDD), so the fast corner decides.
The model and what it leaves out are described in the Trevally-BLR pad ring notes (Simultaneous switching).
