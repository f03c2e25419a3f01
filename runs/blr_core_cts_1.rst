blr_core clock tree run 1: tcon_clk built, but 3.6 ns deep
==========================================================

On the placed block the tree builder skipped the whole core clock:

.. code-block:: text

   [WARNING CTS-0105] Net "tcon_clk" already has clock buffer output1140. Skipping...

``blr_lum_out`` drives ``lum_clk`` straight from its clock, so placement put the port buffer of ``lum_clk`` (``output1140``) on the ``tcon_clk`` net, and the builder takes any net with a buffer on it as already built.
Every register, gate and SRAM then hung on one net of 765 loads.
PRE_CTS_TCL now moves the port buffer's input to a net of its own before the tree is built, and POST_CTS_TCL hangs it on a branch of the finished tree.

With that, the tree was built (default options, 100 um between buffers), but far too deep.
Arrivals at the slow corner, read with only that corner loaded:

.. code-block:: text

   clock core registers      2947 pins  min 2.898  mean 3.146  max 3.573 ns
   clock srams                 10 pins  min 3.079  mean 3.222  max 3.377 ns
   clock output registers      21 pins  min 3.238  mean 3.542  max 3.573 ns
   clock lum_clk port at 2.582 ns, 0.960 ns ahead of the output registers

Two causes showed in the clock paths:

* The builder balanced the SRAM tree against the register tree with strings of ``delaybuf`` cells, eight ahead of the register tree's root and up to twenty on the SRAM branches (about 0.1 ns each at the slow corner).
* The lane clock gate drives 1,224 registers from the middle of the block, and the builder starts a whole new tree behind it, so those registers sat a second tree depth (about 2 ns) behind the gate.

The port budgets also failed: ``lum_data`` missed hold by up to 0.61 ns at the fast corner, and ``tcon_line_start`` and ``tcon_frame_start`` by 1.73 ns before repair.

.. list-table::
   :header-rows: 1

   * - quantity (slow corner)
     - budget
     - run 1
   * - deepest register
     - 2.8 ns
     - 3.57 ns
   * - core register spread
     -
     - 0.68 ns
   * - ``delaybuf`` cells
     -
     - 112

Clock tree run 2 takes the tree apart option by option.
Timing repair was not run on this tree.
