Release 1.0: make signoff from a clean checkout
===============================================

``make signoff SIGNOFF_RECORD=--record`` ran at 8 threads in a fresh clone of commit a23516e, with ``build`` linked to an empty folder.
It rebuilt the block from the RTL through the flow and its one ECO stage, wrote the block's views, built the chip around them, ran the sign-off command on both levels and then the project's checks.
It took 5,349 s (1 hour 29 minutes) and ended with SIGNOFF PASS at both levels.

.. code-block:: text

   SIGNOFF PASS blr_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blr_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
   board_timing: FAIL sheet doc/board_timing.rst differs from flat timing in 194 lines
   make signoff rc=2 elapsed=5349 s

Every project check passed but one: the board timing sheet at that commit still held the figures of the previous chip, so its check failed as it must, and ``make signoff`` stopped before the hand-off.
In the same clone we then wrote the sheet from that run's flat timing (``make board-timing``), ran ``make check-board-timing`` (4 passed) and ``make handoff`` (14 passed), and committed the sheet and ``runs/signoff.csv`` of the run.
The design in that run is the design of this release, since the later commits change only documents, records and pictures.

Block
-----

The flow routed with no violation, and the ECO stage routed 371 nets again.
Its digest lists 245 other nets with a new wire, neighbours that the router moved to clear its own violations and the nets that received the 40 diodes of the antenna repair after its route.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup, slow, worst over both modes
     - +0.709 ns, ``lum_data[13]`` against ``lum_clk``
   * - hold, fast, worst over both modes
     - +0.043 ns, ``fb_wr_data[15]`` into ``field_buf``
   * - shift with capture, setup at slow and hold at fast
     - +3.394 ns and +0.043 ns
   * - slew, capacitance, fanout
     - no miss
   * - power on the workload, typical corner
     - 21.22 mW, of which 11.13 mW in the clock
   * - static drop, VDD and VSS (limit 2%)
     - 0.086% and 0.040%
   * - cell area without SRAMs, wire length
     - 551,740 um2, 1.878 m

Worst paths of each mode:

.. code-block:: text

   func slow setup   u_lum_out/lum_data[13]$_DFF_PN0_ -> lum_data[13] (output port clocked by lum_clk)   0.7089
   func fast hold    u_field_engine/u_field_writer/fb_wr_data[15]$_DFFE_PN0P_ -> field_buf/u_macro          0.0428
   shift slow setup  rst_n (input port clocked by scan_clk) -> u_field_engine/g_lane[1].u_lane/product_sum[38]  3.3942
   shift fast hold   u_field_engine/u_field_writer/fb_wr_data[15]$_DFFE_PN0P_ -> field_buf/u_macro          0.0428

The worst setup path carries the luminance bus through four ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_dlygate4sd1_1`` from its register at the pin, so that it trails ``lum_clk`` at the fast corner, and those cells cost 3.2 ns at the slow corner.
With the register beside the pin, the delay that holds the bus behind ``lum_clk`` now lies in cells that slow down 2.3 to 3.2 times from the fast to the slow corner, where the earlier block had part of it in wire.
That leaves the block 0.14 ns short of the +0.847 ns of sign-off 4, which was the goal of this round.
It is no sign-off miss, and the chip's flat setup on the bus is +0.999 ns.

Chip
----

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup at slow, hold at fast, worst over both modes
     - +1.028 ns, +0.440 ns
   * - static drop (limit 1%)
     - 0.116%
   * - DRC with the density deck
     - 0 (856 markers where a bond pad meets its I/O cell are inside the kit's cells and not counted); Activ 36.24%, GatPoly 18.60%, Metal5 59.05% against its 60% maximum
   * - signal wire on TopMetal1 and TopMetal2
     - 0 um
   * - signal wire in all, pads to block pins
     - 2,285 um
   * - die
     - 2,180 x 2,180 um

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift through all eight chains
     - 39 passed
   * - four-state reset
     - 27 passed
   * - block insertion from its pin, slow and fast (budget 2.8 ns)
     - 2.096 ns, 1.020 ns
   * - chip insertion from the ``tcon_clk`` pad, slow and fast (budget 3.5 ns)
     - 2.533 ns, 1.149 ns
   * - utilization of the placed block (bound 56%)
     - 53.00%
   * - TopMetal2 spacing on drawn bad cases, then on the chip GDS
     - the bad cases fail (3 items), the chip passes 431
   * - switching estimate
     - fails on the ring with one IOVDD pad, passes the first plan's ring and the pad table
   * - flat timing, both modes, slow and fast
     - 47 passed; func setup +0.999 ns, hold +0.043 ns; shift setup +3.095 ns, hold +0.043 ns
   * - board timing sheet
     - failed at the commit, passed once written from this run
   * - hand-off views and readback
     - 20 views, 14 passed, after failing on the bad copy

Release bars
------------

``signoff run --release`` then ran on the clone's databases, each with an output folder of its own, and passed at both levels.

.. code-block:: text

   SIGNOFF PASS blr_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS blr_chip: 31 passed; not applicable: frozen, rebuilt, faults

The record check, which the recording run had written rather than compared, passed in both release runs against the committed ``runs/signoff.csv``.

Not run
-------

* The kit's extra DRC rules, which the sign-off command leaves out of a release over 10,000 cells.
* A second clean-checkout run after the sheet was written, which would pass its check from the start.
* Any run on silicon or a tester.
