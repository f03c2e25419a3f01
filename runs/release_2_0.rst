Release 2.0: power recovery on a new base (in progress)
=======================================================

Release 2.0 keeps release 1.1's function and bench and builds the block with a clock tree for power (records power_1 and power_2).
This record lists what has been run towards the release and what has not.
Release 1.1 remains the signed-off release.

Runs so far
-----------

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - verdict
   * - CI, merged base
     - ``bash .ci/run`` with an empty HOME in fresh clones of 9694531 (merged base) and 7eccaea (power measures)
     - ``ci: 8 passed, 0 failed`` both times, 15 minutes for the second
   * - merged base, first build
     - ``make signoff`` in a clean clone of 9694531
     - stopped in global routing (GRT-0116, 149 overflows), record blr_core_grt_3
   * - merged base
     - ``make signoff SIGNOFF_RECORD=--record`` in a clean clone of 3eade0e, through the block's sign-off run and the chip's GDS; the run was ended before the chip's sign-off run
     - ``blr_core`` SIGNOFF FAIL on one slew net (1.199 ns at slow), 21.69 mW; chip Metal5 57.85% (record power_1)
   * - first power build
     - ``make signoff SIGNOFF_RECORD=--record`` in the development tree with the measures of commit 60bc85c
     - ``blr_core`` SIGNOFF FAIL on clock-net fanout and port skew, 14.39 mW; ``blr_chip`` FAIL on ``levels`` alone, setup +0.894 ns, hold +0.449 ns, Metal5 57.95%, Activ 36.10%, GatPoly 18.69% (record power_2)

No ``make signoff`` from a clean checkout of a release 2.0 commit has run to the end, and ``signoff run --release``, the kit's extra DRC rules on the chip GDS, the board timing sheet and the hand-off of release 2.0 have not run.

Earlier releases beside release 2.0's locked files
--------------------------------------------------

The sign-off command's ``lock`` check compares a checkout with the locked bench, cases and limits that sit beside it.
Release 2.0 locks the bench of release 1.1, which release 1.0.1's commit lacks and release 1.1's commit keeps as a patch in ``eco/``.
We cloned both commits beside a copy of release 2.0's locked files and ran ``signoff run --only lock``:

.. code-block:: text

   da0d44a  blr_core      FAIL  lock  1 of 50 locked files are missing or changed: tb/blr_tb.sv
   da0d44a  blr_chip      FAIL  lock  1 of 50 locked files are missing or changed: tb/blr_tb.sv
   f4c81fa  blr_core_eco  FAIL  lock  1 of 50 locked files are missing or changed: tb/blr_tb.sv
   f4c81fa  blr_chip_eco  FAIL  lock  1 of 50 locked files are missing or changed: tb/blr_tb.sv

A whole run there fails ``lock`` in every configuration, and the chip's ``levels`` check then fails with its block's verdict.
In a clone of its own, with no locked files beside it, the check has nothing to compare and reports N/A for ``blr_core_eco`` of f4c81fa.

A rebuild of either release therefore belongs in a clone of its own. The release runs of records release_1_0_1 and release_1_1 gave SIGNOFF PASS against the locked files of their own time, and the README gives each commit with its commands.
