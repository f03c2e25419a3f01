Sign-off of flow 3: the first block through the ECO stage
=========================================================

Flow 3 is the block of flow 2 with its luminance output registers moved to their pins, finished by the ECO stage of record blr_core_eco_4 (95 nets routed again, 11 untouched nets with a new wire).
The whole sign-off command ran on the block (output folder ``core_flow3``), then on the chip built around its views (``chip_flow3``), and the project's own checks ran on both.

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 178 s
           fail output_hold/func/fast_1p32V_m40C: -0.070215 ns (at least 0), u_lum_out/lum_data[15]$_DFF_PN0_/Q to lum_data[15]; 2 of 22 endpoints miss, by 0.09208 ns in all
   FAIL  electrical   13 of 19 items passed, 178 s
           fail slew/func/slow_1p08V_125C: 9 pins over; worst _190_/B 1.025 ns (at most 1), _094_/B 1.025 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst psum_bank1/u_macro/A_DOUT[12] 72.3 fF (at most 64), psum_bank2/u_macro/A_DOUT[4] 69.5 fF (at most 64)
   SIGNOFF FAIL blr_core (not signed off): 27 passed; failed: slack, electrical, record

   PASS  routing      6 of 6 items passed, 37 s
   PASS  drc          3 of 3 items passed, 618 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail blr_core: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL blr_chip (not signed off): 29 passed; failed: levels, record

The chip passed every technical check, routing with TopMetal2 as its top layer and 0 um of signal wire on TopMetal1 and TopMetal2 among them.
Its levels check failed only because the block's own run had a separate output folder and had failed, and record because the figures were new.

.. list-table::
   :header-rows: 1

   * - own check
     - result
   * - scan shift through every chain
     - 39 passed
   * - four-state reset
     - 27 passed
   * - block insertion, slow and fast
     - 2.098 and 1.038 ns against 2.8 ns
   * - chip insertion from the ``tcon_clk`` pad, slow and fast
     - 2.535 and 1.166 ns against 3.5 ns (2.842 and 1.245 ns on the old ring)
   * - utilization
     - 53.00% against 56%
   * - TopMetal2 spacing on the chip GDS
     - 431 passed
   * - switching estimate
     - fails on the ring with one IOVDD pad, passes the first plan's ring and the pad table
   * - flat timing, both modes, slow and fast
     - 47 passed; setup +0.817 ns, hold +0.038 ns

Diagnosis
---------

* ``lum_data[16]`` (setup +0.779 ns) and ``[17]`` (+0.815 ns): the register now sits at its pin, but a buffer that the timing-driven global placer had put between the register's old place and the pin stayed 424 um south of it, so the net ran there and back.
* ``lum_data[15]`` hold: the ECO gave each short output one delay cell, and this one still trailed ``lum_clk`` by too little in sign-off.
* Slew: the nets that the ECO's antenna repair gave diodes after routing, and one ECO fanout buffer, were at 1.02 ns. The two SRAM read data nets were never buffered in the ECO.

Fix
---

``gpl_post.tcl`` moves the buffers between an output register and its pin along with the register, and the ECO adds up to three delay cells per output against 1.55 ns, buffers SRAM pins on the SPEF, and repairs slew with margins of 30% and 35%.
The block with these fixes was built only by the clean-checkout run of release 1.0 (record release_1_0).
