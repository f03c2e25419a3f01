blr_core power run 1: breakdown of the merged base and the measures
====================================================================

Release 2.0 must bring ``blr_core`` from 21.41 mW (release 1.1, workload run of the bench, typical corner) to at most 15.0 mW without giving away slack.
Before changing the design we broke the power of the merged base down.
The base is commit 3eade0e (release 1.1's function in ``rtl/``, built the release 1.0 way, with the global routing adjustments of record blr_core_grt_3), built by ``make signoff`` in a clean clone.
The figures come from the sign-off command's power check of that build (``power/instances.tsv``, typical corner, window 1,306,108 to 2,367,345 ns of ``test=workload``), broken down by ``make power-breakdown`` and ``make power-windows``.

Where the power goes
--------------------

The merged base draws 21.69 mW, 0.28 mW more than release 1.1, mostly in combinational cells (2.37 against 2.09 mW) after its different placement.

.. list-table::
   :header-rows: 1

   * - group
     - window (mW)
     - blank part (mW)
     - active part (mW)
     - frame average (mW)
   * - clock network
     - 11.22
     - 13.80
     - 9.25
     - 9.40
   * - sequential (3,174 flops, clock pins included)
     - 5.68
     - 7.61
     - 4.14
     - 4.23
   * - combinational
     - 2.37
     - 3.57
     - 1.42
     - 1.48
   * - macros (ten SRAMs)
     - 2.42
     - 4.81
     - 0.57
     - 0.69
   * - total
     - 21.69
     - 29.79
     - 15.40
     - 15.80

The window holds 30 blank lines with the levels arriving and the engine running, then 40 active lines.
A frame holds 31 blank lines and 1,080 active lines, so the frame average weights the blank part by 31/1111.
The engine runs for 68.4% of the window's blank part and about 67.7% of a real blank.

Inside the clock network:

.. list-table::
   :header-rows: 1

   * - part of the clock network
     - window (mW)
     - active part (mW)
   * - always-running tree (ahead of the gates), 502 cells, 354 of them ``sg13g2_buf_16``
     - 8.29
     - 8.27
   * - 238 clock gates (clones of 20 RTL gates), always clocked
     - 0.52
     - 0.39
   * - trees behind the gates, 755 ``sg13g2_buf_16``
     - 2.41
     - 0.59
   * - of the above, 288 dummy loads of the tree builder
     - 0.49
     -
   * - running while the gates are closed
     - 2.33
     -

The tree from ``tcon_clk`` has eleven levels of ``sg13g2_buf_16`` ahead of the gates.
Level 10 alone has 211 of them driving 1,020 sinks (3.89 mW), level 9 has 64 (2.07 mW).
Each gate clone starts a new tree of ``sg13g2_buf_16``, about 3.2 of them per clone, which feed the 2,205 gated registers. The other 754 registers of ``tcon_clk`` and the ten SRAMs hang on the always-running tree.
A ``sg13g2_buf_16`` has 17 fF at its input, so most of the switched capacitance is the buffers' own.

The gates' open fractions over the window and its parts (a gate that is never open still costs its upstream share and its own clock pin):

.. list-table::
   :header-rows: 1

   * - RTL gate
     - registers
     - open, window
     - blank
     - active
     - clock power (mW)
   * - ``u_field_engine/u_lane_clock_gate``
     - 1,224
     - 0.239
     - 0.550
     - 0
     - 3.75
   * - ``u_field_writer/g_buffer[1]``
     - 128
     - 0.001
     - 0.003
     - 0
     - 0.33
   * - ``u_field_writer/g_buffer[0]``
     - 128
     - 0.004
     - 0.008
     - 0
     - 0.31
   * - ``u_hinterp/u_sum_gate``
     - 95
     - 0.362
     - 0
     - 0.640
     - 0.19
   * - ``u_hinterp/u_weight_gate``
     - 32
     - 0.362
     - 0
     - 0.640
     - 0.11
   * - ``u_operand_window/u_older_clock_gate``
     - 96
     - 0.074
     - 0.171
     - 0
     - 0.11

The remaining 14 RTL gates draw under 0.08 mW each. Units by power (window): the shared upper tree 6.33 mW, the operand window 1.87, the horizontal interpolator 1.49, the vertical interpolator 1.42, the engine 1.41, the CSR 1.01 (161 ungated registers), the field writer 0.77.

Measures
--------

The always-running tree is 8.3 of the 9.4 mW of clock power in the frame average, so the tree's buffers come first whichever way the measures are ranked.
Each tree measure was judged on the clock tree database of the merged base's placement with ``make clock-power``, which takes the activity of release 1.1's sign-off run (a gate clone takes its gate's activity, and a tree buffer that of the gate or port above it).
That estimate gives 21.3 mW total and 11.1 mW clock for the base tree, against 21.69 and 11.22 from sign-off.

.. list-table::
   :header-rows: 1

   * - measure
     - estimate on the tree database, total / clock (mW)
     - expected saving, window
     - expected saving, frame average
   * - base tree (release 1.0 settings)
     - 21.3 / 11.1
     -
     -
   * - T1: buffer list of ``sg13g2_buf_2``, ``_4`` and ``_8``, each leaf the smallest whose capacitance limit covers its cluster; every gated register on a gate clone with no buffer between them, where the clone's load stays within 30 fF
     - 16.3 / 6.1
     - 5.0 mW
     - about 4.5 mW, mostly in the always-running tree
   * - T2: leaf clusters up to 100 um across so that they fill to the fanout limit, no dummy loads, a ``sg13g2_buf_4`` root
     - 14.7 / 4.6
     - 1.6 mW
     - about 1.5 mW
   * - T3: gated registers in clusters of up to 16 within 120 um, one ``sg13g2_buf_4`` behind a clone whose load exceeds 30 fF, which halves the clones
     - 13.9 / 3.8
     - 0.8 mW
     - about 0.5 mW (clones are clocked in both parts, the buffers behind them only while open)
   * - T2 with ``sg13g2_buf_4`` branches instead of ``sg13g2_buf_8``
     - 13.6 / 3.5
     - 0.3 mW more
     - 0.3 mW more, rejected: the latest register came to 2.86 ns, over the block's 2.8 ns budget
   * - R1: clock gates on the CSR's 161 configuration registers, loaded only by SPI writes
     - not built
     - about 0.3 mW (their clock pins and their share of the tree, after T1 to T3)
     - about 0.3 mW
   * - R2: lane operands held between fields, SRAM inputs held while deselected
     - not built
     - under 0.2 mW, in the blank part
     - under 0.02 mW, since the lanes and most SRAMs are idle in active lines

The frame figures are estimates: each window saving is split between the parts in proportion to the power of the tree cells that it touches in each part (record of the breakdown by part above), since the always-running tree draws the same in both.
T1 to T3 together are expected to bring the block to about 14 mW in the window and to about 9 mW in the frame average.
They change only the flow (``cts_pre.tcl``, ``cts_post.tcl`` and the tree settings in ``config.mk``), not the RTL, the function, the scan plan or the bench.
The RTL measures R1 and R2 are not needed for the goal and are not built in this release: the bench is locked, the mutant draw of the merged base is exactly at its bar, and their expected saving in the frame average is small.

The gate clones and small buffers slow the clock edges, so each measure is sized against the sign-off's 150 ps at the register clock pins at the typical corner and the SDC's 1.0 ns limit at the slow corner.
On the tree database of T1 to T3 the worst clock pin slew at the typical corner was 0.154 ns, at the field buffer's clock pin, where a leaf of small buffers drives a long wire, so each SRAM then gets a buffer of its own at its clock pin (record power_2).

Chip Metal5 on the merged base
------------------------------

The merged base's block Metal5 fill keeps release 1.1's 0.7 um spacing (``flow/blr_core/fill.json``).
The chip built around it in the same clean clone has a global Metal5 density of 57.85% (drawn and fill shapes merged, over the 2,180 x 2,180 um inside the seal ring), 2.15 points under the kit's 60% maximum, and an Activ density of 36.24%.
Built with release 1.0's 0.5 um spacing the chip had 59.05% (record blr_chip_metal5_1).

What the base build showed besides
----------------------------------

The sign-off run of the merged base failed the electrical check on one net: 11 pins at 1.199 ns of slew at the slow corner against 1.0 ns (``_196_/B`` and the diodes on its net).
Its setup slack at slow was +0.729 ns and its hold slack at fast +0.039 ns.
The power build replaces the tree and routes again, so this net was not repaired on the base.
