blr_core electrical repair on the routed block
==============================================

The routed block of final run 1, after both rounds of hold repair, met timing, DRC, LVS and IR drop in sign-off, but failed its electrical checks at the slow corner:

.. code-block:: text

   slew/func/slow_1p08V_125C: 180 pins over, worst
     u_field_engine/u_field_writer/g_buffer[0].u_clock_gate/u_cell_clone20/GATE 2.317 ns (at most 1)
   capacitance: 10 pins over, worst fanout11196/X 364.5 fF (300),
     psum_bank0/u_macro/A_DOUT[8] 121.3 fF (64)
   fanout: clkbuf_0_zone_port_clk/X 16 (8)

Cause
-----

The clock tree step clones every clock gate once per cluster of registers, after the design repair of placement.
The enable net of a gate then fans out to as many as 127 ``sg13g2_slgcp_1`` GATE pins and their antenna diodes, and nothing repaired it afterwards.
The SRAM read data nets run up to 350 um to their capture registers, which is more wire than the 64 fF limit of ``A_DOUT`` allows.
The root buffer of the zone clock tree drives all 16 leaf buffers directly.

On the flow's own extraction the same checks showed 101 slew, 6 capacitance and 14 fanout violators with both corners loaded (the flow counts diodes as fanout, sign-off does not).
Sign-off's extraction reads slews about 11% above the flow's.

Fix
---

The repair (``make flow-electrical-eco``, after ``flow-hold-eco``) reads the final block, extracts it and then:

* splits the loads of the zone clock root into two groups of eight by x, each behind a new ``sg13g2_buf_16`` at its centroid, so every zone register gets the same extra stage,
* buffers every SRAM read data net above 45 fF at the macro pin,
* gives every SRAM pin more than 50 um from its tie cell a tie cell of its own (one tie held ``A_DIN[15]`` of all four zone banks over 660 um, 0.47 ns against 0.38 ns),
* buffers every SRAM input with more than 0.3 ns of slew at the pin,
* repairs hold with the flow's 0.05 ns margin, then slew, capacitance and fanout on extracted wires (20% margin), on placement estimates and again on global routes (25% margin),
* places only new and resized cells (the others are locked), removes every signal wire and routes again from a new global route, with antenna repair, as the hold repair does.

.. code-block:: text

   [INFO FLW-0970] zone_clk_split_west11440 drives 8 leaf buffers from 322.07 1408.152.
   [INFO FLW-0971] psum_bank0/u_macro/A_DOUT[8] carried 108.6 fF, buffered at the pin.
   [INFO RSZ-0034] Found 43 slew violations.
   [INFO RSZ-0038] Inserted 39 buffers in 29 nets.
   [INFO DRT-0199]   Number of violations = 0.

Two attempts failed on the way.
Deleting the diodes that a moved tie-off left behind crashed ``repair_antennas`` (signal 11 in ``setDiodeLoc``), so those diodes stay.
A tie cell that lost every load left a single-pin net, and detailed routing stopped on it (DRT-0222), so such a tie cell moves to its first pin instead.

Results
-------

The first pass started from the final block of final run 1 without the repair on extracted wires, which was added for the second pass.
The second pass ran the committed script on the result of the first.
Slacks are from ``make stage-report`` with ``REPORT_SPEF=6_final.spef``, one corner loaded and the mode's sign-off constraints.

.. list-table::
   :header-rows: 1

   * - check
     - final run 1
     - first pass
     - second pass
   * - sign-off slew over, slow (func and shift)
     - 180, worst 2.317 ns
     - 18, worst 1.135 ns
     - 5, worst 1.173 ns
   * - sign-off slew over, typical
     - 20
     - 0
     - 0
   * - sign-off capacitance over, all corners
     - 10, worst 364.5 fF
     - 0
     - 0
   * - sign-off fanout over, all corners
     - 1 (16 loads)
     - 0
     - 0
   * - setup WNS, slow, func / shift
     - 0.783 / 0.494 ns
     - 0.909 / 0.484 ns
     - 0.914 / 0.467 ns
   * - hold WNS, fast, func / shift
     - 0.041 / 0.028 ns
     - 0.071 / 0.039 ns
     - 0.072 / 0.025 ns
   * - sign-off setup / hold slack
     - not run here
     - 0.363 / 0.045 ns
     - 0.344 / 0.037 ns
   * - router / antenna violations
     - 0 / 0
     - 0 / 0
     - 0 / 0

Capacitance, fanout and the typical corner are clean after the first pass, and setup and hold stay met.
The slew misses at slow fell from 180 to 18 and then to 5, but each new route brings up a few other nets just over the limit:

.. code-block:: text

   u_hinterp/_4329_/A                      1.000000    1.172693   -0.172693 (VIOLATED)
   u_vinterp/_3165_/X                      1.000000    1.168169   -0.168169 (VIOLATED)
   u_field_engine/g_lane[1].u_lane/_1786_/B    1.000000    1.070461   -0.070461 (VIOLATED)

On the flow's extraction the first pass left only two pins over (1.02 ns), so the margin of 20% on extracted wires covers the gap between the two extractions only for nets that keep their route.
The result is therefore not clean, and the block in the base results is still the one of final run 1, with its abstract views.
A next pass could repair on sign-off's own parasitics (read with ``read_spef``) and route only the changed nets, to keep the other routes as they are.

Unchecked
---------

Only the electrical, slack, routing and antenna checks of sign-off were run on the two results, which are kept in scratch variants.
DRC, LVS, IR drop, equivalence and gate-level simulation were not run on them, although the netlist holds new tie cells and buffers.
A single run of ``make flow-electrical-eco`` from the hold-repaired block has not been tried with the final script, and the abstract views were not written again.

Adoption
--------

The whole sign-off run on the second pass's block gave SIGNOFF OPEN, with 28 checks passed (DRC, LVS, equivalence, gate-level simulation, IR drop and mutants among them) and only the 5 slew pins open, against 180 slew, 10 capacitance and 1 fanout misses on the block before the ECO.
That block is now the block's database, its views were written again, and the chip was streamed around it.
``make signoff`` runs the ECO twice, as here, but the first pass that made this block used an earlier version of the script, and a rebuild from a clean checkout has not been run.
