Block port loads from the chip
==============================

Up to release 2.0 the block constraints loaded every output with 0.1 pF and drove every input with a ``sg13g2_buf_2``.
Release 2.1 takes both from the chip: ``make port-loads`` runs ``scripts/port_loads.py`` on the sign-off extraction of the release 2.0 chip (``signoff run signoff/blr_chip.toml --only parasitics`` on a rebuild of commit 443639f) and writes ``constraints/blr_core_ports.tcl``, which both block SDCs read.

Outputs
-------

Each output's load is its chip wire, from the slow and fast SPEF, and the ``c2p`` pin of its ``sg13g2_IOPadOut16mA`` from the IO Liberty, the larger corner of each, plus 10%, rounded up to a whole fF.
The ``*D_NET`` totals hold ground and coupling capacitance without pin capacitance.

.. code-block:: text

   port               wire slow wire fast  pad pin  load
   lum_clk                 4.56      3.58    43.51    53
   lum_data[0]             5.99      4.71    43.51    55
   lum_data[1]             4.56      3.58    43.51    53
   lum_data[8]             6.16      4.84    43.51    55
   lum_data[9]             4.82      3.78    43.51    54
   lum_data[19]            5.76      4.53    43.51    55
   spi_miso                4.97      3.90    43.51    54

The pad pin is 80% of every load, so the 23 outputs lie between 53 and 55 fF, about half of the 100 fF before.

Inputs
------

A block input meets no pad, and the sign-off ``sdc`` check takes only ``set_driving_cell`` there.
The script reads the pad's ``p2c`` slew at its load (chip wire and the block's input pin from its timing views) for a 0.12 ns slew at the pad, and compares it with the slews of ``sg13g2_buf_1`` to ``_8`` at the same load, edge by edge, in the standard cells' thresholds.
The pad rises faster and falls slower than any kit buffer at these loads.

The first rule took the strongest buffer whose slew was at least the pad's at slow and fast, which left the weakest, ``sg13g2_buf_1``, for 17 inputs, slower than the pad on its rise (``tcon_clk`` at slow: pad 0.070 and 0.157 ns, buffer 0.171 and 0.140 ns), and ``sg13g2_buf_2`` for ``spi_sclk`` and ``test_mode``.
In the first release build that hid input hold from the block's own repair, and the chip read +0.380 ns of hold on ``spi_cs_n``, against its +0.483 ns floor from release 2.0.
The rule is now the weakest buffer no slower than the pad at the fast corner on both edges, where the block repairs its input hold: ``sg13g2_buf_8`` for 13 inputs (``zone_data[0]`` at fast: pad 0.023 and 0.056 ns, buffer 0.018 and 0.018 ns) and ``sg13g2_buf_4`` for the three clocks, ``spi_mosi``, ``rst_n`` and ``test_mode``, whose block loads are heavier.
A faster driver makes the inputs' setup a little easier than at the chip, where every input budget keeps more than 4 ns (board timing sheet).

Sign-off port entries
---------------------

The entries of ``signoff/blr_core.toml`` follow the table, checked with ``make early-core`` on a placed block before the full build.

.. list-table::
   :header-rows: 1

   * - entries
     - early ``sdc`` check
   * - ``"*"`` with ``sg13g2_buf_2`` and 53 fF, inputs with ``sg13g2_buf_1`` named after it
     - ``fail driver/func: rst_n, spi_cs_n, spi_mosi and 13 more: driven by sg13g2_buf_1, and the specification has sg13g2_buf_2``
   * - ``"*"`` with ``sg13g2_buf_1``, ``spi_sclk`` and ``test_mode`` with ``sg13g2_buf_2`` after it
     - ``fail driver/func: spi_sclk: driven by sg13g2_buf_2, and the specification has sg13g2_buf_1``
   * - ``"*"`` with 53 fF and no driver, each input named with its driver
     - ``PASS sdc 24 of 24 items passed``
   * - the same with one entry at ``sg13g2_buf_4`` and 56 fF, as a bad case
     - ``fail driver/func ... the specification has sg13g2_buf_4`` and ``fail load/func ... 55 fF (above 0 and at least 56)``
   * - the entries of the present rule, ``sg13g2_buf_8`` and ``sg13g2_buf_4``
     - ``PASS sdc 24 of 24 items passed``

With a driver on ``"*"`` the check held every input to it, whichever way a later entry differed, so ``"*"`` carries the smallest load and no driver.

Bus trail
---------

The ECO stage tunes each luminance output to trail ``lum_clk`` by a bound at the fast corner, on its own extraction.
We timed release 2.0's final block (``6_final.odb`` and ``6_final.spef`` of the rebuild) at the fast corner once with 0.1 pF and once with the new table.

.. code-block:: text

   output        port buffer    trail, 0.1 pF  trail, chip loads  difference
   lum_data[1]   sg13g2_buf_2   1.5374         1.5768             +0.0394
   lum_data[12]  sg13g2_buf_2   1.5375         1.5780             +0.0405
   lum_data[15]  sg13g2_buf_2   1.5391         1.5877             +0.0486
   lum_data[4]   sg13g2_buf_4   1.5349         1.5903             +0.0554
   lum_data[19]  sg13g2_buf_4   1.5336         1.5887             +0.0551
   lum_data[5]   sg13g2_buf_4   1.6030         1.6586             +0.0556

Every output reads more trail with the chip's loads, because the ``lum_clk`` port buffer is a ``sg13g2_buf_1`` and gains most from the lighter load.
Kept at 1.505 ns, the stage would have taken about 0.04 ns of trail from the chip, and with it as much of the chip's bus hold.
The outputs with the least trail behind ``sg13g2_buf_2`` read 0.040 ns more, so the first release build took a bound of 1.545 ns and dropped release 2.0's floor of ``sg13g2_buf_2`` on the bus port buffers, whose reason, 0.1 pF overstating the load most for a ``sg13g2_buf_1``, was gone.
That build gave the chip too little on both sides (record release_2_1):

* ``lum_data[15]``, the output with the chip's worst hold in release 2.0, landed on the bound and lost 0.018 ns of chip hold. On release 2.0's block with the chip's loads its ECO trail reads 1.569 ns, so the bound is now 1.57 ns.
* Thirteen outputs ended behind ``sg13g2_buf_1``, and those lost 0.06 to 0.08 ns more setup from the block to flat chip timing at the slow corner than the others, because the pad's delay grows with the slew at its input, which no port load models. The chip's setup fell from +1.087 to +0.915 ns. The floor is back, now with this reason.
The release run's per-output figures are in record release_2_1.
