Release 1.1: forced luminance as a functional ECO
=================================================

Release 1.1 adds ``LUM_FORCE`` (address 0x0007) and ``ID`` revision 2 to the signed-off release 1.0 block, as a change after hand-off is made on a real block.
The RTL and bench changes are patches in ``eco/``, the logic goes into the routed release 1.0 block as a gate-level patch (record blr_core_eco_force_1), and the chip is rebuilt around the new block views.
Release 1.0 stays buildable and signed off from the same checkout.

The run
-------

``make signoff SIGNOFF_RECORD=--record`` ran in a fresh clone of commit a6a9c64, with ``build`` linked to an empty folder.
It rebuilt release 1.0 at both levels, applied the patches to a copy and synthesized it, ran the ECO stage on the routed release 1.0 block, wrote its views, rebuilt the chip around them, ran the sign-off command on all four configurations, then the project's checks on release 1.1 and its hand-off.
The flows ran on 8 threads, the ECO stage on 4, and two branches ran side by side once the release 1.0 block was built.
It took 8,190 s (2 hours 16 minutes) and exited 0.

.. code-block:: text

   SIGNOFF PASS blr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS blr_core_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS blr_chip_eco: 31 passed; not applicable: rebuilt, faults, record

Every figure of the run equals that of the earlier run of the release 1.1 steps from which the committed board timing sheet and ``runs/signoff.csv`` were written, so the clone's ``git status`` stayed clean afterwards.
CI (``bash .ci/run`` with an empty HOME in a fresh clone of the same commit) passed 9 steps in 1,270 s, the function checks of ``blr_core_eco`` on the patched copy among them.

Release bars
------------

``signoff run --release`` passed on both ECO configurations (31 and 32 checks).
It ran on the databases of the earlier run of the release 1.1 steps, not in this clone. Those databases equal this run's byte for byte: the ECO block's ``5_route.odb``, ``6_final.odb``, netlist and LEF, the chip's routed database, and the sign-off netlists of both ECO configurations, compared by digest.

.. code-block:: text

   SIGNOFF PASS blr_core_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS blr_chip_eco: 32 passed; not applicable: rebuilt, faults

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - ``blr_core``
     - ``blr_core_eco``
     - ``blr_chip``
     - ``blr_chip_eco``
   * - setup at slow, worst over both modes (ns)
     - +0.709
     - +0.691
     - +1.028
     - +1.012
   * - hold at fast, worst over both modes (ns)
     - +0.043
     - +0.027
     - +0.440
     - +0.448
   * - shift with capture, setup at slow (ns)
     - +3.394
     - +3.374
     - +8.877
     - +8.877
   * - power on the workload (mW)
     - 21.22
     - 21.41
     - 37.73
     - 37.92
   * - static drop, VDD (limit 2% block, 1% chip)
     - 0.086%
     - 0.086%
     - 0.116%
     - 0.117%
   * - cells at synthesis
     - 30,628
     - 30,710
     -
     -
   * - cell area routed (um2)
     - 551,737
     - 555,538
     -
     -
   * - wire (um)
     - 1,878,397
     - 1,932,200
     - 2,285
     - 2,285
   * - frozen
     - not applicable
     - 171 cells added, 0 removed, resized or moved
     - not applicable
     - netlist, placement, pins, pin order, outline and the TopMetal layers as in the release 1.0 floorplan

``equiv`` proved the 3,174 registers of the ECO netlist equal to the synthesis of the patched RTL, and ``rtl`` matched the patched RTL, both with ``scan_en`` at 0.
The bench, now with the run ``force``, passed on the patched RTL and on both netlists in ``gatesim``, and the mutants check passed (26 of 30 and 19 of 20 caught in the block's draw).

Effect of the ECO on the targets
--------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - release 1.1
   * - setup at slow, block and chip
     - +0.709, +1.028 ns
     - +0.691, +1.012 ns
   * - hold at fast, block and chip
     - +0.043, +0.440 ns
     - +0.027, +0.448 ns
   * - insertion from the chip's ``tcon_clk`` pad, slow and fast (3.5 ns)
     - 2.533, 1.149 ns
     - 2.545, 1.155 ns
   * - static drop, chip VDD and VSS (1%)
     - 0.116%, 0.113%
     - 0.117%, 0.114%
   * - port budgets in flat timing, both corners and modes
     - 47 passed
     - 47 passed
   * - signal wire on TopMetal1 and TopMetal2
     - 0 um
     - 0 um
   * - chip Metal5 density (at most 60%)
     - 59.05%
     - 57.23%
   * - chip Activ and GatPoly density (at least 35% and 15%)
     - 36.24%, 18.60%
     - 36.24%, 18.58%

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all eight chains of the ECO block
     - 39 passed
   * - four-state reset on the synthesis of the patched RTL
     - 27 passed
   * - block insertion, slow and fast (2.8 ns)
     - 2.106 ns, 1.027 ns
   * - chip insertion, flat, slow and fast (3.5 ns)
     - 2.545 ns, 1.155 ns
   * - utilization of the placed block (56%)
     - 53.00%, on the release 1.0 placement that the ECO keeps
   * - TopMetal2 spacing on the chip, and none in the block
     - 431 passed; no TopMetal2 shape in the block
   * - switching estimate
     - fails on the ring with one IOVDD pad, passes the pad table (0.179 V)
   * - flat timing, both modes, slow and fast
     - 47 passed
   * - board timing sheet
     - matches the run
   * - chip routing against release 1.0
     - the routed database and DEF equal release 1.0's byte for byte, after failing on a DEF with one pad moved
   * - hand-off of release 1.1
     - 20 views, 14 reads passed after failing on the bad copy; at fast, hold +0.027 ns in the block and +0.448 ns in the chip

The chip insertion check first ran with the block database in its sessions, because a make command line exports ``INSERTION_ODB``, and failed; ``scripts/clock_insertion.py`` now drops such settings.

Not run
-------

* The kit's extra DRC rules on the release 1.1 chip GDS (they ran on release 1.0's, record release_1_0_1).
* Test patterns for the longer scan chains, and any run on silicon or a tester.
