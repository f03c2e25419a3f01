blr_core synthesis 1: cell count and lane count
===============================================

The first synthesis of the full RTL ran in the block's flow (``make flow-synth``, Yosys with ``ABC_AREA = 1``, ``SYNTH_HIERARCHICAL = 1`` and ``REMOVE_ABC_BUFFERS = 1``) at ``LANES = 8``.
The plan estimates about 31,000 cells, and the lane count is the one parameter that moves the size, with 6 and 8 as its legal values.

.. code-block:: text

       30658 9.94E+05 blr_core
        1773 2.06E+04   blr_mac_lane$blr_core.u_field_engine.g_lane[0].u_lane
        4090 6.17E+04   blr_operand_window$blr_core.u_field_engine.u_operand_window
        4628  5.4E+04 blr_hinterp$blr_core.u_hinterp
   Chip area for top module '\blr_core': 994076.151600

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - logic cells without buffers and ties
     - cell area (um2)
   * - 8
     - 30,648
     - 28,853
     - 408,547
   * - 6, estimate
     - about 26,900
     - about 25,300
     - about 367,000

The 6-lane row is not a flow run.
It is the 8-lane figure less two lanes (1,769 cells each) and the share of the operand window and writer that scales with the lanes, checked against a plain Yosys mapping of both lane counts (22,083 and 19,392 logic cells).
Eight lanes come nearest 31,000, so ``LANES`` stays 8.
A field then takes 25,362 engine cycles, against 31,699 with six lanes.
