Release 1.0.1: make signoff passes at its own commit
====================================================

Release 1.0 was stated from a run that failed at its commit.
Its ``make signoff`` rebuilt and signed off both levels, but ``make check-board-timing`` failed because the sheet named its data by a SHA-256 of the final netlists and SPEF files.
Each SPEF holds its extraction time in its ``*DATE`` line, so every rebuild gave a new digest and the committed sheet could never match a rebuild of the commit that held it.

Fix
---

* Flat timing now digests the content of the netlists and parasitics without the SPEF ``*DATE`` lines and without the files' paths, and the sheet names that content digest. The check still compares every figure, and its self-test still fails on a copy of the sheet with one figure edited.
* The sheet's digest was the only place where a committed file named a build product by digest, date or path.
* ``check_tm2_spacing.py --none`` checks the block GDS. It prints that the block has no TopMetal2 shape, as its plan requires, and fails on any TopMetal2 shape. It was seen failing on the drawn cases (10 shapes).
* The hand-off readback reports hold beside setup at every corner.

The design, constraints and flow are those of release 1.0.

The run
-------

``make signoff SIGNOFF_RECORD=--record`` ran at 8 threads in a fresh clone of commit da0d44a, with ``build`` linked to an empty folder, while other work shared the machine.
It took 6,533 s (1 hour 49 minutes) and exited 0.

.. code-block:: text

   SIGNOFF PASS blr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   board_timing: PASS sheet doc/board_timing.rst matches flat timing
   handoff: 14 passed, 0 failed
   make signoff rc=0 elapsed=6533 s

The clone's ``git status`` was clean afterwards, so the run wrote no committed file: ``runs/signoff.csv`` came out identical to that of release 1.0, and the sheet's content digest (``47ada9a4f2f0``) equals the one written from the release 1.0 databases.
Every figure equals release 1.0's.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift, four-state reset
     - 39 passed, 27 passed
   * - insertion, block and chip
     - 7 passed each
   * - utilization
     - 53.00%, passed
   * - TopMetal2 on the chip, then none on the block
     - 431 passed; the block holds no TopMetal2 shape
   * - flat timing, board timing sheet
     - 47 passed; sheet matches
   * - hand-off readback at fast, block and chip
     - hold +0.043 ns and +0.440 ns, setup +2.661 ns and +3.620 ns

Release bars
------------

``signoff run --release`` then ran on the clone's databases, each level with an output folder of its own, and passed.

.. code-block:: text

   SIGNOFF PASS blr_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blr_chip: 31 passed; not applicable: frozen, rebuilt, faults

Extra DRC rules
---------------

The kit's whole deck ran once on the final chip GDS of release 1.0, which this run reproduces, in 95 minutes (extra rules on one thread).
It found 856 Pad.fR, 576 Pad.kR and 4 Pad.d1R markers inside the kit's bond pad and I/O cells, and 5,120 metal1_pin_Offgrid markers on pin shapes inside the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``.
None lies in the project's own layout; the Trevally-BLR pad ring gives each kind and whether a block change could move it.

Not run
-------

* A second clean-checkout run at the commit that holds this record, which changes only documents.
