blr_core clock tree run 2: tree options
=======================================

We rebuilt the tree from the same placement in scratch sessions, one option at a time, and read the late arrival at the slow corner and the early arrival at the fast corner at every register clock pin (zone and SPI registers included, which sit on their own clocks at about 0.8 ns).
Gate clones split every clock gate with more than 48 registers into one gate per cluster of at most 48 registers, each clone at its cluster's centre (42 clones in all, 32 of them for the lane gate).

.. list-table::
   :header-rows: 1

   * - case
     - options
     - clones
     - registers, slow mean / max (ns)
     - SRAMs, slow (ns)
   * - a
     - default, ``-delay_buffer_derate 0``, 100 um
     - no
     - 3.01 / 3.51
     - 3.08 to 3.35
   * - b
     - ``-no_insertion_delay``, 100 um
     - no
     - 3.21 / 4.50
     - 2.00 to 2.19
   * - d
     - ``-no_insertion_delay``, 100 um
     - 48
     - 2.58 / 3.32
     - 1.98 to 2.13
   * - e
     - default, 100 um
     - 48
     - 2.33 / 2.76
     - 2.34 to 2.71
   * - f
     - ``-no_insertion_delay``, 200 um
     - 48
     - 2.08 / 2.76
     - 1.49 to 1.64
   * - g
     - default, 200 um
     - 48
     - 2.19 / 2.61
     - 2.14 to 2.49
   * - h
     - ``-no_insertion_delay``, 200 um
     - 32
     - 2.11 / 2.91
     - 1.58 to 1.91
   * - i
     - ``-no_insertion_delay``, 300 um
     - 48
     - 1.97 / 2.64
     - 1.37 to 1.50
   * - n
     - ``-no_insertion_delay``, 200 um, after legalization
     - 48
     - 2.09 / 2.90
     - 1.49 to 1.63
   * - m
     - as n, ``-no_obstruction_aware``
     - 48
     - 1.99 / 2.39
     - 1.49 to 1.68

Notes from the cases:

* ``-delay_buffer_derate 0`` left the ``delaybuf`` strings in place (112 cells), only ``-no_insertion_delay`` removed them.
* The default balancing (g) looked best on the registers, but in shift it put 2.4 ns of ``delaybuf`` cells ahead of the zone clock mux, so the zone registers were clocked at 4.46 ns and every zone port missed hold by about 4.2 ns. It also held the SRAMs at the register arrival.
* Without balancing the SRAMs come about 0.6 ns ahead of the mean register, which is the useful skew that the read paths want.
* With obstruction avoidance on, the branch buffers lined up along the field buffer's halo at y = 541 um, and one clone of the lane gate was driven from 860 um away (0.9 ns of wire). Turning it off took the deepest register from 2.90 to 2.39 ns.
* A buffer at the ``tcon_clk`` pin, ahead of the builder's root at the centre of the block, took another 0.15 ns off every sink, because the port's driver no longer charges 700 um of wire.

We kept case m with 200 um between buffers, the clones and the root buffer.
The clones change the netlist (42 added ``sg13g2_slgcp_1``), which sign-off must accept as gates of the same enables.
Skew at the slow corner stays about 1 ns, because gated and free registers are not balanced. Hold repair covers it.
