blr_core functional ECO: forced luminance
=========================================

Release 1.1 adds ``LUM_FORCE`` to the routed release 1.0 block as a functional ECO (``make flow-eco``, ``flow/blr_core/eco_force.tcl``).
The start is the release 1.0 block after its own ECO stage, ``base/5_route.odb``, which the same run builds, and the stage writes the flow variant ``eco`` up to its GDS.
It runs on 4 threads whatever ``NUM_CORES`` says, so that its routing repeats exactly.
The figures here come from the stage's run on the release 1.0 start of the clean build of record release_1_0; a rebuild of release 1.0 gives the same start byte for byte (record release_1_0_1).

Patch
-----

The gate-level patch is written by hand in the script, and every object it touches is found by query: registers by their RTL names, nets by the registers that drive them, leaves by tracing the tree.

* ``u_csr/lum_force_enable`` and ``u_csr/lum_force_value[9:0]``, each with a hold mux, and the address 7 decode from ``access_addr`` and the access request.
* Read-back: the D input of ``access_rdata`` bits 0 to 9 and 15 takes one new gate that ORs in the register at address 7 in the idle state, and bits 0 and 1 also take the new revision at address 0. The idle term checks all three one-hot state bits, because equivalence compares state codes that never occur.
* ``u_lum_out/forced`` and ``u_lum_out/forced_value[9:0]``, loaded at the line start pulse, 10 AND gates with ``pixel_valid``, and 20 multiplexers before the output registers' D inputs.

The new flops carry the names that synthesis gives the patched RTL, so ``equiv`` matches them by name.

Placement, clock and scan
-------------------------

Filler and decap cells were taken out, every start cell was locked, and only the new cells were legalized. 25,560 of the 25,925 decaps went back, and the gaps were filled again.
No new cell landed more than 127 um from the centre of the pins that it connects.

Each new flop hangs on an ungated ``tcon_clk`` leaf with fewer than eight sinks. The script traced all 177 such leaves to the clock pin through buffers only. The shadow registers of ``blr_lum_out`` landed where no such leaf lies within 150 um, so they have two new leaf buffers (``sg13g2_buf_16``) on the ungated branch ``clknet_6_38__leaf_tcon_clk``.

.. list-table::
   :header-rows: 1

   * - new flops
     - leaf
     - sinks before and after
     - arrival against the mean register, slow (ns)
   * - ``lum_force_value[0,1,2,5]``
     - ``clknet_leaf_129_tcon_clk``
     - 3, 7
     - -0.35
   * - ``lum_force_value[3]``
     - ``clknet_leaf_123_tcon_clk``
     - 7, 8
     - -0.33
   * - ``lum_force_value[4]``
     - ``clknet_leaf_118_tcon_clk``
     - 7, 8
     - -0.33
   * - ``lum_force_value[6]``, ``lum_force_enable``
     - ``clknet_leaf_117_tcon_clk``
     - 6, 8
     - -0.34
   * - ``lum_force_value[7]``
     - ``clknet_leaf_127_tcon_clk``
     - 6, 7
     - -0.35
   * - ``lum_force_value[8]``
     - ``clknet_leaf_115_tcon_clk``
     - 7, 8
     - -0.33
   * - ``lum_force_value[9]``
     - ``clknet_leaf_114_tcon_clk``
     - 6, 7
     - -0.34
   * - ``forced``
     - ``clknet_leaf_197_tcon_clk``
     - 6, 7
     - -0.33
   * - ``forced_value[0..4]``
     - new ``u_lum_out/force_clock_leaf_0``
     - 0, 5
     - -0.29
   * - ``forced_value[5..9]``
     - new ``u_lum_out/force_clock_leaf_1``
     - 0, 5
     - -0.27

The arrivals are placement estimates against a mean register arrival of 1.989 ns.

Each new flop went into a chain between two core-domain flops near it, three into chains 0 to 5 and two into chains 6 and 7.
The chains grew from 394 registers each to 397 and 396, and ``make check-scan`` passed 39 checks on the result.

Repair and routing
------------------

Every start net was held by dont_touch, so the repairs could add buffers only on new nets, and the stage stops if a start cell changes its master or site.
One start net, the ``u_csr`` reset branch ``net11942``, stood at 0.999 ns of slew against 1 ns in release 1.0 and went over once the new flops sat beside it, so it got a new buffer before the change.
The flops' larger size was barred from repair, which had otherwise resized ten new flops.

.. list-table::
   :header-rows: 1

   * - cells added
     - count
   * - flops (``sg13g2_sdfrbpq_1``)
     - 22
   * - logic (42 ``mux2``, 11 ``a21o``, 11 AND, 3 ``and3``, 3 ``or4``, 2 ``nor3``, 1 ``nor4``, 1 ``and4``, 1 ``or2``, 1 ``nor2b``)
     - 76
   * - buffers: taps on ``line_start`` and ``pixel_valid``, scan, reset and scan enable, two clock leaves, repair
     - 73
   * - antenna diodes
     - 15
   * - total
     - 186

284 nets were touched and routed again, with the clock nets' rules lifted elsewhere as in the release 1.0 ECO stage.
The router cleared its 1,448 first violations to 0.
The wire digest lists 220 untouched nets with a new wire (245 in the release 1.0 ECO stage): neighbours that the router ripped up to clear its violations, among them 19 clock nets, and nets beside the 15 antenna diodes.
We did not trace the cause net by net.
The sign-off frozen check counts 171 cells added, 0 removed, 0 resized and 0 moved, and 492 nets rerouted. That is 15 cells fewer than the stage's own count, as many as its antenna diodes, and 12 nets fewer than the stage's 504 nets with new wires; we did not find which are left out.

Timing
------

Worst slack in ns from the sign-off command with extracted parasitics, release 1.0.1 (record release_1_0_1) against release 1.1 (``signoff run signoff/blr_core_eco.toml`` on this database).

.. list-table::
   :header-rows: 1

   * - mode and check
     - slow
     - typical
     - fast
   * - func setup
     - +0.709, +0.691
     - +1.997, +2.005
     - +2.661, +2.667
   * - func hold
     - +0.234, +0.235
     - +0.101, +0.097
     - +0.043, +0.027
   * - shift setup
     - +3.394, +3.374
     - +6.027, +6.016
     - +7.076, +7.083
   * - shift hold
     - +0.234, +0.235
     - +0.101, +0.097
     - +0.043, +0.027

The new worst hold path is a new scan link, ``u_csr/lum_force_enable`` into the scan input of ``u_field_engine/g_lane[0].u_lane/acc[14]``, at +0.027 ns, below the flow's 0.05 ns repair margin.
Setup at slow is still set by ``lum_data`` against ``lum_clk`` and lost 0.018 ns to the multiplexers before the output registers.

Checks run on this database: ``frozen`` (no start cell moved, resized or removed; pins, pin order and outline kept), ``equiv`` (3,174 registers, with ``scan_en`` at 0), ``electrical`` (worst slew 0.885 ns), ``slack``, ``clocks``, ``placement``, ``structure``, ``antenna``, ``routing`` and the scan shift check. The whole sign-off of the block and chip is in record release_1_1.
