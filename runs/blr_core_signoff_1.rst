blr_core sign-off 1: the routed block in the whole sign-off run
==============================================================

The first whole ``signoff run signoff/blr_core.toml`` on the routed block of final run 1 took 17 minutes on 10 cores.

.. code-block:: text

   FAIL  electrical   3 of 19 items passed, 129 s
           fail slew/func/slow_1p08V_125C: 180 pins over; worst u_field_engine/u_field_writer/g_buffer[0].u_clock_gate/u_cell_clone20/GATE 2.317 ns (at most 1)
           fail capacitance/func/slow_1p08V_125C: 10 pins over; worst fanout11196/X 364.5 fF (at most 300), psum_bank0/u_macro/A_DOUT[8] 121.3 fF (at most 64)
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_zone_port_clk/X 16 (at most 8)
   PASS  slack        39 of 39 items passed, 130 s
   PASS  drc          3 of 3 items passed, 1019 s
   SIGNOFF FAIL blr_core (not signed off): 28 passed; failed: electrical, record

A snapshot run of the same block an hour earlier had also failed the crossings, because the configuration named the FIFO storage, the held write flag and the Gray pointers by their RTL names; with the netlist's names all ten crossing items pass.
It had also shown four hold misses of up to 29 ps at the tap memory's data inputs and 57 ps on ``lum_data[16]``, which the flow's second hold repair round removed before this run.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +0.375 ns (shift, slow); +0.727 ns in func at slow
   * - hold slack, worst
     - +0.017 ns (fast)
   * - clock latency, mean at slow / skew / port skew
     - 1.75 / 1.09 / 0.60 ns
   * - power of the workload, typical corner
     - 20.9 mW, 10.9 mW of it in the clock
   * - static drop
     - 0.04%
   * - DRC, LVS, equivalence, gate-level simulation, coverage, mutants
     - pass

The electrical misses come from the clone step of the clock tree (one enable net reaches up to 127 gate clones, with antenna diodes) and from capture registers that sit too far from the SRAM read data pins.
They stand in the pending list; ``blr_core_eco_2.rst`` records the ECO that reduces them.
The record check needs a whole run with ``--record``, which waits for that ECO.
