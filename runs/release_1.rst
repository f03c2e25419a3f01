Full sign-off from a clean checkout, first run
==============================================

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` ran on a fresh clone of commit fed3dfa with an empty build folder.
It rebuilt ``blr_core`` from the RTL (synthesis, floorplan, placement, tree, routing, the hold ECO and two passes of the electrical ECO), wrote its views, built the chip around it, ran the sign-off command on both levels and then the project's own checks.
The whole run took 2 hours 18 minutes on 8 threads, with other runs sharing the machine.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``blr_core`` sign-off
     - SIGNOFF OPEN, 28 checks passed, open: electrical, record
   * - ``blr_core`` electrical
     - 8 pins over the 1.0 ns slew limit at slow, worst ``u_field_engine/u_field_writer/_1671_/B_N`` at 1.05 ns
   * - ``blr_core`` setup / hold slack
     - +0.320 / +0.030 ns
   * - ``blr_chip`` sign-off
     - SIGNOFF OPEN, 26 checks passed, open: routing (top layer), antenna, drc (density), levels, record
   * - scan shift, four-state reset, insertion (block and chip), utilization, TM2 spacing, switching noise
     - pass
   * - flat chip timing
     - 45 passed, 2 failed: ``spi_miso`` in shift at slow, -0.158 ns

.. code-block:: text

   SIGNOFF OPEN blr_core (not signed off): 28 passed; open: electrical, record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN blr_chip (not signed off): 26 passed; open: routing, antenna, drc, levels, record; not applicable: frozen, rebuilt, faults
   flat_timing: FAIL port scan_out shift slow setup: slack -0.158 ns

The rebuild reached the same state as the adopted block of that commit, which had come from two ECO passes with different versions of the script: every check but the slew limit passed, and the slew misses moved to other nets (8 at most 1.05 ns, against 5 at most 1.17 ns).
So the flow repeats from its committed files, and the slew misses were a matter of the last route, not of the path that made the block.

What followed
-------------

* The ``spi_miso`` miss is a shift-mode strobe that the tester does not need. Both levels' shift constraints now leave ``spi_miso`` unstrobed, like ``lum_clk``.
* The slew misses, the chip's antenna data and the chip's density led to the slew trim ECO (record blr_core_eco_3) and the fill of record blr_chip_fill_1.

Second run
----------

``make signoff`` ran again in the same way on a fresh clone of commit b80bc80, which has the slew trim ECO (with the port diodes still beside the first cell) and the fill over the whole free die.
The main flow now places the port diodes before global routing (``19 input ports got a diode``), and the slew trim ECO ran after the two electrical passes.
It reached the block's sign-off run in 2 hours 23 minutes, with other runs sharing the machine.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 326 s
   PASS  drc          3 of 3 items passed, 1264 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for blr_core: run once with --record, and commit it
   SIGNOFF FAIL blr_core (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check of the rebuilt block passed: setup +0.873 ns, hold +0.026 ns, no slew, capacitance or fanout miss, DRC, LVS, antennas and IR drop.
Only the record check failed, because ``runs/signoff.csv`` was first committed after that commit.
Its figures lie within the 2% of the figures now recorded (cell area 548,580 against 548,990 um2, wire 1,814,100 against 1,816,400 um, setup slack 0.026 ns apart against 0.2 ns).
A FAIL verdict stopped ``make signoff``, so the chip and the project's scripts did not run in this pass. ``make signoff`` now notes a level's FAIL, goes on with the chip and the scripts, and fails at the end.
A run on the final commit of the session was not started, since it would not have ended within the session.
