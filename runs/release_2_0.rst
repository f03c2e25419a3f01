Release 2.0: power recovery on a new base
=========================================

Release 2.0 keeps release 1.1's function and bench and builds the block with a clock tree for power and an ECO stage that closes the port, slew and luminance bus items of the power builds (records power_1 and power_2).
Both levels signed off from a clean checkout, with the block at 14.01 mW against the 15.0 mW goal.

Clean-checkout run
------------------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit 304947e, beside the locked files, with ``build`` linked to an empty folder.
It rebuilt the block from the RTL to GDS with its ECO stage, wrote its views, rebuilt the chip around them, ran the sign-off command on both levels, then the project's checks and the hand-off.
The flows ran on 8 threads and the sign-off runs on 6, with the block's sign-off and the chip's build side by side.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   SIGNOFF PASS blr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan_shift: 39 passed, 0 failed        reset_xcheck: 27 passed, 0 failed
   clock_insertion: 7 passed, 0 failed    (block and chip)
   flat_timing: 47 passed, 0 failed       board_timing: 4 passed, 0 failed (sheet matches)
   handoff: 14 passed, 0 failed
   make signoff exit 0 after 7688 s

The run took 2 hours 8 minutes: the block's flow to its routed, filled database in 51 minutes, its ECO stage in 25, the block's sign-off run in 25 beside the chip's build, the chip's in 17, and the project's checks and the hand-off in 5.
Its ``record`` check is N/A because ``--record`` writes the figures instead of comparing them.
The run wrote ``runs/signoff.csv``, which at 304947e still held release 1.1's figures, and ``git status`` showed that file alone changed. The written file equals the one from the development build's runs of the same steps, and it was committed after the run.
Every figure of both sign-off reports equals that of the development build from which the board timing sheet was written, and the block's routed database, netlist, LEF and slow Liberty view are equal byte for byte; the GDS files differ only in their record dates.

Release bars
------------

``signoff run --release`` ran on both levels in the same clone after ``make signoff``, each with its own ``--out``, and passed; the ``record`` check now compared the run's figures with the ``runs/signoff.csv`` that ``make signoff`` had written.

.. code-block:: text

   SIGNOFF PASS blr_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blr_chip: 31 passed; not applicable: frozen, rebuilt, faults

CI (``bash .ci/run`` with an empty HOME in a fresh clone of 304947e) gave ``ci: 8 passed, 0 failed`` in 1,153 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 2.0
   * - block power on the workload, typical corner
     - 21.41 mW
     - 14.01 mW (goal at most 15.0 mW)
   * - clock / sequential / combinational / SRAM power
     - 11.22 / 5.68 / 2.37 / 2.42 mW (merged base)
     - 3.64 / 5.58 / 2.37 / 2.42 mW
   * - chip power on the workload (block and pads)
     - 37.92 mW
     - 30.53 mW
   * - setup at slow, block / chip
     - +0.691 / +1.012 ns
     - +0.783 / +1.087 ns
   * - hold at fast, block / chip
     - +0.027 / +0.448 ns
     - +0.055 / +0.483 ns
   * - clock pin slew at typical (at most 150 ps)
     - 
     - 142.4 ps
   * - port skew of ``core_clk`` at slow (at most 0.5 ns)
     - 
     - 0.432 ns
   * - insertion at slow, block (2.8 ns) / from the chip's pad (3.5 ns)
     - 2.106 / 2.545 ns
     - 2.384 / 2.863 ns
   * - static drop, VDD (2% block, 1% chip)
     - 0.086% / 0.117%
     - 0.042% / 0.077%
   * - chip density Activ / GatPoly / Metal5
     - 36.24 / 18.58 / 57.23%
     - 36.09 / 18.71 / 57.87%
   * - cell area of the routed block
     - 555,538 um2
     - 510,893 um2
   * - mutants caught, block draw / control draw
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - flat timing, scan shift, four-state reset checks
     - 47 / 39 / 27 passed
     - 47 / 39 / 27 passed
   * - bus behind ``lum_clk`` at the chip pins, fast corner, earliest
     - 0.943 ns
     - 0.954 ns

Release 1.1's clock pin slew and port skew were not recorded in its record, so the cells are empty.

Layout rules beyond sign-off
----------------------------

The sign-off command runs the kit's deck without its extra rules on a design of this size, so the whole deck (``run_drc.py`` with its default tables and 4 parts) ran once on the chip GDS of the development build that the clean-checkout run reproduced, in 93 minutes.
That GDS and the clean-checkout run's differ only in the dates of the library and cell records: with those fields blanked, both hash the same, and so do the two block GDS files.

.. code-block:: text

   Violated rules are : {'Pad.fR_M2', 'Pad.fR_TM2', 'Pad.d1R', 'Pad.fR_M5', 'metal1_pin_Offgrid', 'Pad.fR_TM1', 'Pad.kR', 'Pad.fR_M3', 'Pad.fR_M4'}
   Pad.fR_M2 503   Pad.fR_M3 64   Pad.fR_M4 64   Pad.fR_M5 64   Pad.fR_TM1 64   Pad.fR_TM2 97
   Pad.kR 576   Pad.d1R 4   metal1_pin_Offgrid 5120

Every rule and every count equals those of the run on release 1.0's chip GDS, whose markers all lay inside the kit's pad and SRAM cells (Trevally-BLR pad ring, section Layout rules beyond sign-off). The places were not compared marker by marker.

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

Earlier runs of this release
----------------------------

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
   * - power builds 1 to 4
     - development trees, from the clock tree step or the routed block on
     - record power_2
