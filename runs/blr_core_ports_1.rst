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
The script reads the pad's ``p2c`` slew at its load (chip wire and the block's input pin from its timing views) for a 0.12 ns slew at the pad, and takes the strongest of ``sg13g2_buf_1`` to ``_8`` whose slew is at least the pad's at slow and fast.
The pad rises faster and falls slower than any kit buffer at these loads, so for 17 inputs no buffer is slower on both edges, and the weakest, ``sg13g2_buf_1``, brackets the pad: its rise is slower and its fall faster (``tcon_clk`` at slow: pad 0.070 and 0.157 ns, buffer 0.171 and 0.140 ns).
``spi_sclk`` (106 fF of block pin) and ``test_mode`` (236 fF) take ``sg13g2_buf_2``, which is still slower than the pad on both edges there.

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
The outputs with the least trail behind ``sg13g2_buf_2`` read 0.040 ns more, so the bound is now 1.545 ns, which keeps the chip's trail at release 2.0's.

Release 2.0 also made every bus port buffer at least a ``sg13g2_buf_2``, because 0.1 pF overstated the load most for a ``sg13g2_buf_1`` and outputs behind one showed 0.045 ns less hold at the chip than the others.
With the chip's own loads there is no such offset to guard against, so the floor is gone and ``sg13g2_buf_1`` is one more step of the tuning.
The release run's per-output figures are in record release_2_1.
