blr_core slew trim, port diodes and decaps
==========================================

The block adopted after two passes of the electrical ECO (record blr_core_eco_2) left five pins over the 1.0 ns slew limit at the slow corner in sign-off:

.. code-block:: text

   u_hinterp/_4329_/A                      1.000000    1.172693   -0.172693 (VIOLATED)
   u_vinterp/_3165_/X                      1.000000    1.168169   -0.168169 (VIOLATED)
   u_field_engine/g_lane[1].u_lane/place7311/X    1.000000    1.067843   -0.067843 (VIOLATED)

Both nets are long and weakly driven: ``second_column[3]`` runs 550 um from an ``sg13g2_mux2_1`` to one inverter (185 fF), and a lane's ``net7309`` 250 um from an ``sg13g2_buf_1`` (169 fF).
The chip also needed two things from the block: antenna data at its pins, and more Activ and GatPoly than its rows of fill cells hold.
The pass (``make flow-slew-eco``, ``flow/blr_core/slew_eco.tcl``) does all three.

Fix
---

* Extract the final block, then give every input port without a diode one at the core edge next to its pin (16 ports, ``port_diodes.tcl``).
* Repair slew, capacitance and fanout on extracted wires with a margin of 25% (8 resized, 1 buffer), and hold with the flow's 0.05 ns margin (none found).
* Remove every signal wire, route globally, repair again on the global routes with a margin of 30% (22 nets over the reduced limit, 10 resized, 6 buffers), route globally again and repair antennas (53, then 10, then 0).
* Fill every row gap of 2.4 um or more with ``sg13g2_decap_8`` and ``sg13g2_decap_4``, and take the plain fill cells out again, so that detailed routing sees the decaps and the antenna repair after it still finds room for a diode.
* Route, fill and stream as the flow does. The block now also gets metal fill on Metal2 to Metal5 (``USE_FILL``, record blr_chip_fill_1).

Attempts on the way
-------------------

Eight runs of the script were made, each changed by what the one before it showed.

.. list-table::
   :header-rows: 1

   * - attempt
     - what stopped it
     - change that followed
   * - incremental route of the 26 changed nets
     - ``[ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 1136.52) end=(23.52, 1136.1), layer Metal3 on net spi_miso``, on 37 nets, each holding an extended point in its stored wire (1,865 nets hold one)
     - those 1,865 nets routed again too
   * - incremental route of 1,891 nets
     - ``Number of violations = 277153`` after the first pass (86,755 shorts on Metal3), against 8,941 for a route from scratch
     - every wire removed, as in the earlier ECOs
   * - full route, decaps placed alone
     - ``[ERROR DPL-0002] Could not fill gap of 20 sites``
     - decaps placed together with the plain fill cells
   * - full route
     - the flow's report showed ``u_spi_slave/place8637/X`` with 12 loads against 8, four of them diodes
     - a loop that buffers such nets after the antenna repair, on placement estimates (global-route estimates stopped with EST-0104)
   * - with the loop
     - after detailed routing, the flow's own antenna repair could not place its one diode in the full rows (``[ERROR DPL-0036] Detailed placement failed``)
     - plain fill cells taken out after the decaps are placed
   * - complete (scratch variant ``trim``)
     - sign-off: 6 pins over, worst ``u_field_engine/u_lane_clock_gate/u_cell_clone112/SCE`` at 1.086 ns, all on a net whose ``sg13g2_buf_1`` the loop had added on placement estimates after the last repair on global routes
     - the loop removed, since sign-off counts diodes as capacitance and not as fanout
   * - complete (variant ``trim2``)
     - sign-off passed; a stricter copy of the kit's antenna deck on the chip GDS then found ``spi_mosi`` at 227 against 200, its port diode beside the first cell and joined above Metal3 (record blr_chip_antenna_1)
     - port diodes placed at the core edge next to their pins
   * - complete (variant ``trim3``, adopted)
     - nothing
     -

Results
-------

Sign-off figures, all modes and corners, with sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - check
     - before (electrical ECO, 2 passes)
     - ``trim``
     - ``trim2``
     - ``trim3``
   * - slew over, slow
     - 5, worst 1.173 ns
     - 6, worst 1.086 ns
     - 0
     - 0
   * - capacitance and fanout over
     - 0
     - 0
     - 0
     - 0
   * - setup / hold slack
     - +0.344 / +0.037 ns
     - +0.858 / +0.042 ns
     - +0.851 / +0.035 ns
     - +0.847 / +0.036 ns
   * - antenna, router violations
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - decaps (``_8`` / ``_4``)
     - none
     - 20,292 / 5,994
     - 20,310 / 5,988
     - 20,308 / 5,995
   * - Activ / GatPoly in the block
     - 25.7% / 13.9%
     - 28.7% / 16.2%
     - 28.7% / 16.2%
     - not counted

The run on 6 threads took about 34 minutes for detailed routing and 8 for the script.
Cells other than fill, decap and SRAMs: 36,649 in ``trim2`` and 36,648 in ``trim3``, with 548,992 um2 of area.

``trim2`` became the block's database first and passed the whole sign-off run (sign-off 2).
``trim3``, the same script with the port diodes at the pins, then replaced it: the whole sign-off run passed again (sign-off 4), and the strict antenna probe on the chip found nothing.
Its views were written again and the chip was streamed around it.

Unchecked
---------

The whole sign-off run of ``trim`` passed DRC, LVS, IR drop, power, gate-level simulation, coverage and mutants with the decaps and metal fill in place.
On ``trim2`` and ``trim3`` only electrical, slack and antenna were run before adoption; the whole runs on the adopted blocks are in the run table.
Why the detailed router cannot read back its own wires was not found, so the pass still routes the whole block, which can move other nets.
