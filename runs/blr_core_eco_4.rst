blr_core incremental ECO route: the cause of DRT-1010
=====================================================

Every earlier ECO on the routed block had to remove every signal wire and route the block again (records blr_core_eco_1 to blr_core_eco_3), because the detailed router could not take back the block's own wires:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 1136.52) end=(23.52, 1136.1), layer Metal3 on net spi_miso
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(54.195, 1050.71) end=(53.76, 1051.26), layer Metal2 on net net591

We probed copies of the signed-off block (variant ``trim3``) at 6 threads, in sessions of their own, until each of the two faults had a cause.

Cause
-----

``6_final.odb``, ``5_route.odb`` and ``5_3_fillcell.odb`` as the flow writes them give no DRT-1010.
The fault comes from ``extract_parasitics``, which every earlier ECO ran in the same session before its edits.
Extraction rewrites every wire of the block in memory as an ordered tree.

.. list-table::
   :header-rows: 1

   * - wire records of the block
     - as routed
     - after ``extract_parasitics``
   * - path
     - 515,264
     - 36,283
   * - junction, short, instance pin, port pin
     - 0
     - 45,707, 934, 118,758, 42
   * - patch rectangles
     - 60,195
     - 0
   * - rule records
     - 2,983
     - 768

The extracted wire of ``spi_miso`` reads ``POINT (23.52,1136.10) Metal1, Via1, Via2, POINT (23.52,1136.52) Metal3, POINT_EXT (0.96,1136.52)``.
The router joins the extended point to the point two records back, which is not on a straight line with it.
Its own wires put an extended point only at the start of a path, so it never meets that case.
This copy gave 40 such nets, all ending on SRAM pins or ports.
With the wires of the 1,866 nets that hold an extended point removed, the first pass showed 232,466 violations (121,848 shorts, 96,414 minimum area from the lost patches, 14,037 spacing), the same order as the 277,153 of record blr_core_eco_3.

A second fault remains on a clean database.
The 405 clock nets of the tree carry a non-default rule with double spacing (Metal1 0.36 um).
Read back in a new session, the router holds their pin vias to that spacing, and its first two passes show 708 and 701 violations, all clock nets against VDD and VSS, such as a 0.28 um gap at (105.13, 337.54) um on ``clknet_0_u_field_engine/lane_clk_clone4``.
``drt::check_drc`` reports none of them, and the gap is above the layer's 0.18 um.

Fix
---

* The ECO stage extracts the block in a session of its own (``eco_extract.tcl``) and reads the SPEF in the ECO session (``route_eco.tcl``).
* ``eco_route`` (``flow/blr_core/eco_route.tcl``) first refuses any wire that holds records that only extraction writes.
  It removes the wires of the touched nets and routes them globally (on a routed block the global router takes only nets without a wire).
  It lifts the rules of the untouched clock nets for the detailed route and puts their kept wires back where the new ones equal them, because the router writes them again without the rule records.
* ``wire_digest`` (``flow/blr_core/wire_digest.tcl``) writes a CRC-32 of every net's wire records before and after, and the ECO lists each net whose wire changed without being touched.

``global_route -start_incremental`` and ``-end_incremental`` around the edits routed no net at all on this database, nor did ``grt::add_net_to_route``.
``setDoNotTouch`` on the untouched nets did not keep the router from moving them.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - edits
     - nets routed again
     - violations by pass
     - route time
     - untouched nets with a new wire
   * - rules kept
     - 5 resized cells
     - 14
     - 708, 701, stopped
     -
     - 405 (clock nets rewritten)
   * - first recipe
     - 5 resized, 3 buffers
     - 13
     - 27, 0
     - 5 min 16 s
     - 0 of 36,305
   * - final recipe
     - 5 resized, 5 buffers
     - 17
     - 33, 13, 13, 0
     - 5 min 19 s
     - 4 of 36,300
   * - full reroute (``trim3``)
     -
     - every net
     -
     - 30 min 38 s
     -

The four nets in the last test (``_004_``, ``_040_``, ``zb_wr_bank[0]``, ``zb_wr_en``) are short detours next to the new buffers, where the router cleared its own violations.
The 405 kept clock wires went back unchanged, and ``check_antennas`` found no violation.
No sign-off run was made on these test databases; the ECO stage of the flow (record blr_core_flow_2) is judged by sign-off.
