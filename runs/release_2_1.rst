Release 2.1: spare cells and block port loads from the chip
===========================================================

Release 2.1 rebuilds the base layers of release 2.0 with 495 spare cells in 49 groups, and times the block against port loads and drivers taken from the chip (records blr_core_spares_1 and blr_core_ports_1).
Function, bench, cases, outline, pins, macro places, pad ring, grid and clock plan are those of release 2.0.

Release 2.0 rebuilt
-------------------

The machine of this release started without any build, so release 2.0 was rebuilt first in a clone of commit 443639f beside the locked files: ``make signoff`` on 8 threads.
Its chip extraction (``signoff run signoff/blr_chip.toml --only parasitics``) gave the port loads, and its final block and chip give the "before" columns below.
It ran 1 hour 49 minutes beside the first runs of this release and gave SIGNOFF PASS at both levels with release 2.0's figures: block setup +0.783 ns, hold +0.055 ns and 14.01 mW, chip setup +1.087 ns and hold +0.483 ns, and the block's ``record`` check passed 19 of 19 against release 2.0's ``runs/signoff.csv``.

Clean-checkout runs
-------------------

The first release build, ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone of commit feaeda9, stopped in global routing:

.. code-block:: text

   Metal4          344957         49750           14.42%             0 /  1 /  1
   Metal5          436090         36799            8.44%             1 /  0 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

Three gcells under the field buffer, where the horizontal interpolator's wires cross, and one past its north-east corner were one track over capacity.
Release 2.0 routed the same floorplan with no overflow, so the spare groups in the strip under the field buffer and beside its corner are the likely cause; the cover needs the strip, since no other place lies within 150 um of it.
Global routing alone now takes Metal2 at 0.50 and Metal3 at 0.35 instead of 0.55 and 0.40 (commit 8e58194), and the same tree database routed with no overflow (Metal2 46.7%, Metal3 37.5% used).
The placement stages read the old adjustments, so the build went on from its tree database in the same clone.

That build's block sign-off then failed one item:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
           fail hold/func/fast_1p32V_m40C: -0.001828 ns (at least 0), u_vinterp/read_returning$_DFF_PN0_/Q
                to u_field_engine/g_lane[6].u_lane/product_carry[11]$_DFF_PN0_/SCD

On the ECO stage's own extraction the path had +0.233 ns, with ``read_returning`` a ``sg13g2_sdfrbpq_1`` on a 160 fF net.
The stage's last repair, on placement estimates after the hold repair, made it a ``sg13g2_sdfrbpq_2`` on a short net, and the capture clock comes 0.22 ns later through a gate clone and its branch buffer, so the scan input lost its hold.
The flow's own final extraction read -0.0068 ns there too, so this was the stage's order, not a difference of extraction.
The stage now reads its SPEF again after that repair and repairs hold in both modes once more, and after each fanout round (commit 26c7d5c).

The same build went on through the chip, whose figures gave away margin against release 2.0 on three counts (per-output table below):

.. code-block:: text

   SIGNOFF FAIL blr_chip: failed: levels (the block's FAIL)
   blr_chip setup +0.915 ns at lum_data[15] (release 2.0: +1.087), hold +0.380 ns at spi_cs_n (+0.483)
   flat_timing: lum_data and lum_valid after lum_clk at the pins, fast: 0.924 (early data, late clock)

* The inputs were driven by ``sg13g2_buf_1``, whose rise is slower than the pad's, so the block's own input hold repair saw later data than the chip gives. Each input now takes the weakest kit buffer no slower than its pad at the fast corner (record blr_core_ports_1).
* Thirteen bus outputs had a ``sg13g2_buf_1`` port buffer, and those lost 0.06 to 0.08 ns more setup from block to chip than the others. The ``sg13g2_buf_2`` floor is back.
* ``lum_data[15]`` sat on the 1.545 ns bound, 0.024 ns below its release 2.0 trail on the same loads, and lost 0.018 ns of chip hold. The bound is now 1.57 ns.

Its block drew 14.10 mW on the workload, 3.50 mW of it in the clock network. The spare check (2,969 items, every placed cell within 148.0 um of a group), the scan shift, the insertion checks (2.477 ns in the block, 2.883 ns from the pad) and the hand-off passed; flat timing failed on the same hold path, and the board timing sheet, not yet written for that build, differed.
These changes went in at commit 30059c4, and the release build started again from a fresh clone.

The release build of commit 2c69f52, ``make signoff SIGNOFF_RECORD=--record`` in a fresh clone beside the locked files, started at 04:54 on 8 threads.
By 06:23 it had reached the block's sign-off. ``slack`` passed 39 of 39, with worst setup +0.546 ns at the ``lum_data[16]`` output, +2.001 ns inside the block, and worst hold +0.068 ns at ``zone_bank0`` ``A_ADDR[7]``, above release 2.0's +0.055 ns.
A separate ``signoff run signoff/blr_chip.toml --only slack,parasitics`` on its chip, with its own ``--out``, gave setup +0.959 ns at ``lum_data[15]`` and hold +0.515 ns at ``lum_data[1]``, and +0.839 ns on the inputs in shift.
The chip's hold is back above release 2.0's +0.483 ns, but its setup is 0.128 ns short of release 2.0's +1.087 ns: the ECO stage's delay cells come in coarse steps and left the bus trail at 1.573 to 1.634 ns against the 1.57 ns bound, ``lum_data[15]`` at 1.626 ns where release 2.0 had the equivalent of 1.569 ns.
The block's ``clocks`` check failed, which the first build had passed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 169.57 ps (at most 150), u_spi_slave/transmit_shift[24]$_DFFE_PN0P_/CLK; 4 of 3229 pins over

Four SPI register clock pins read 169.6 ps at the typical corner, against 130.5 ps at worst in the first build; the SPI tree is the only one whose driver moved from ``sg13g2_buf_1`` to ``sg13g2_buf_4`` with the new input rule, and its cause was not traced.
A finer trim of the bus trail and a look at the SPI tree are the next changes; neither was tried.
The build was still running when this work was committed, and the stop ended it.
``runs/signoff.csv`` and the board timing sheet still hold release 2.0's figures, since no build of release 2.1 has passed yet.

CI (``bash .ci/run`` with an empty HOME) passed in fresh clones of feaeda9 and 30059c4, ``ci: 8 passed, 0 failed``; the commits after 30059c4 change the routing and fill of the full flow and the documents, which CI does not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (rebuilt)
     - release 2.1, first build
   * - block power on the workload, typical corner
     - 14.01 mW
     - 14.10 mW (goal at most 15.0 mW)
   * - clock / sequential / combinational / SRAM power
     - 3.64 / 5.58 / 2.37 / 2.42 mW
     - 3.50 / 5.82 / 2.36 / 2.42 mW
   * - chip power on the workload
     - 30.53 mW
     - 30.61 mW
   * - setup at slow, block (all paths / inside the block) / chip
     - +0.783 / +1.512 / +1.087 ns
     - +0.629 / +1.883 / +0.915 ns
   * - hold at fast, block / chip
     - +0.055 / +0.483 ns
     - -0.002 / +0.380 ns
   * - luminance data after lum_clk at the chip pins, fast
     - 0.954 ns
     - 0.924 ns
   * - clock insertion at slow, block / chip from the pad
     - 2.384 / 2.863 ns
     - 2.477 / 2.883 ns
   * - clock slew at the typical corner
     - 142.4 ps
     - 130.5 ps
   * - cell area, routed
     - 510,893 um2
     - 518,204 um2, 7,626 of it spares
   * - utilization at detailed placement
     - 53.22%
     - 53.60%, 53.22% without the spares
   * - static IR drop, block / chip
     - 0.042% / 0.077%
     - 0.041% / 0.077%
   * - chip Metal5 / Activ / GatPoly density
     - 57.87 / 36.09 / 18.71%
     - 58.39 / 36.10 / 18.67% (fill 0.7 um apart)

Luminance bus, block against chip
---------------------------------

Hold at the fast corner and setup at the slow corner of each bus output, functional mode, in ns.
The block's figures come from its sign-off timing, the chip's from flat timing of both final netlists and parasitics (``make flat-timing``).
The block's hold figure exceeds the chip's by the budget, 0.85 ns, which the block's -1.35 ns minimum output delay leaves a parent against the chip's -0.5 ns, plus the load term and the pads and chip wire.
For setup the block's 4.65 ns against the chip's 4.0 ns gives the chip 0.65 ns.
The load term is the block's figure with its SDC loads less the same with the chip's table, from a timing session of the final block and its sign-off parasitics (``scripts/bus_split.tcl``), which repeats the sign-off command's figure to 0.1 ps.
In release 2.1 the SDC loads are the table, so that term is zero.

.. code-block:: text

   release 2.0, ns: hold at fast | setup at slow
   output          block   chip  chip-block  budget   load  pads,wire |  block   chip  chip-block  budget   load  pads,wire
   lum_valid      0.121  0.506     +0.384   +0.85 +0.064    -0.529 |  0.890  1.109     +0.219   +0.65 -0.139    -0.292
   lum_data[0]    0.092  0.469     +0.377   +0.85 +0.049    -0.522 |  0.951  1.206     +0.255   +0.65 -0.106    -0.290
   lum_data[1]    0.089  0.465     +0.376   +0.85 +0.048    -0.522 |  0.963  1.222     +0.259   +0.65 -0.102    -0.289
   lum_data[2]    0.098  0.482     +0.384   +0.85 +0.064    -0.529 |  0.927  1.142     +0.215   +0.65 -0.140    -0.295
   lum_data[3]    0.108  0.491     +0.383   +0.85 +0.064    -0.530 |  0.920  1.137     +0.217   +0.65 -0.140    -0.293
   lum_data[4]    0.085  0.470     +0.385   +0.85 +0.064    -0.529 |  0.987  1.214     +0.227   +0.65 -0.140    -0.283
   lum_data[5]    0.152  0.547     +0.395   +0.85 +0.064    -0.519 |  0.797  1.049     +0.251   +0.65 -0.140    -0.259
   lum_data[6]    0.116  0.500     +0.384   +0.85 +0.064    -0.529 |  0.899  1.121     +0.222   +0.65 -0.139    -0.288
   lum_data[7]    0.102  0.488     +0.385   +0.85 +0.065    -0.529 |  0.944  1.168     +0.224   +0.65 -0.142    -0.285
   lum_data[8]    0.105  0.513     +0.409   +0.85 +0.065    -0.506 |  0.861  1.128     +0.267   +0.65 -0.142    -0.241
   lum_data[9]    0.086  0.470     +0.384   +0.85 +0.064    -0.531 |  0.990  1.213     +0.223   +0.65 -0.141    -0.286
   lum_data[10]   0.092  0.476     +0.384   +0.85 +0.064    -0.530 |  0.977  1.197     +0.220   +0.65 -0.140    -0.290
   lum_data[11]   0.104  0.492     +0.388   +0.85 +0.048    -0.510 |  0.868  1.111     +0.243   +0.65 -0.104    -0.303
   lum_data[12]   0.080  0.458     +0.378   +0.85 +0.048    -0.520 |  0.939  1.181     +0.242   +0.65 -0.104    -0.304
   lum_data[13]   0.097  0.479     +0.382   +0.85 +0.064    -0.532 |  0.980  1.198     +0.218   +0.65 -0.141    -0.291
   lum_data[14]   0.099  0.485     +0.386   +0.85 +0.048    -0.512 |  0.882  1.105     +0.222   +0.65 -0.104    -0.324
   lum_data[15]   0.079  0.445     +0.366   +0.85 +0.055    -0.539 |  0.855  0.971     +0.116   +0.65 -0.097    -0.438
   lum_data[16]   0.144  0.527     +0.383   +0.85 +0.065    -0.532 |  0.815  1.025     +0.210   +0.65 -0.142    -0.298
   lum_data[17]   0.131  0.539     +0.409   +0.85 +0.064    -0.506 |  0.783  1.054     +0.271   +0.65 -0.142    -0.237
   lum_data[18]   0.102  0.493     +0.391   +0.85 +0.064    -0.523 |  0.876  1.100     +0.224   +0.65 -0.142    -0.284
   lum_data[19]   0.072  0.465     +0.392   +0.85 +0.065    -0.523 |  0.943  1.161     +0.219   +0.65 -0.142    -0.289
   worst: block hold 0.072, chip hold 0.445, block setup 0.783, chip setup 0.971

.. code-block:: text

   release 2.1 first build, ns: hold at fast | setup at slow
   output          block   chip  chip-block  budget   load  pads,wire |  block   chip  chip-block  budget   load  pads,wire
   lum_valid      0.138  0.467     +0.328   +0.85 +0.000    -0.522 |  0.722  1.018     +0.296   +0.65 +0.000    -0.354
   lum_data[0]    0.149  0.477     +0.328   +0.85 +0.000    -0.522 |  0.699  0.996     +0.297   +0.65 +0.000    -0.353
   lum_data[1]    0.152  0.480     +0.329   +0.85 +0.000    -0.521 |  0.689  0.984     +0.295   +0.65 +0.000    -0.355
   lum_data[2]    0.149  0.481     +0.332   +0.85 +0.000    -0.518 |  0.707  1.016     +0.309   +0.65 +0.000    -0.341
   lum_data[3]    0.188  0.514     +0.327   +0.85 +0.000    -0.523 |  0.629  1.004     +0.374   +0.65 +0.000    -0.276
   lum_data[4]    0.137  0.469     +0.332   +0.85 +0.000    -0.518 |  0.756  1.067     +0.311   +0.65 +0.000    -0.339
   lum_data[5]    0.141  0.473     +0.332   +0.85 +0.000    -0.518 |  0.741  1.055     +0.314   +0.65 +0.000    -0.336
   lum_data[6]    0.128  0.456     +0.329   +0.85 +0.000    -0.521 |  0.783  1.084     +0.301   +0.65 +0.000    -0.349
   lum_data[7]    0.131  0.461     +0.331   +0.85 +0.000    -0.519 |  0.799  1.110     +0.312   +0.65 +0.000    -0.338
   lum_data[8]    0.146  0.476     +0.330   +0.85 +0.000    -0.520 |  0.757  1.060     +0.303   +0.65 +0.000    -0.347
   lum_data[9]    0.141  0.468     +0.327   +0.85 +0.000    -0.523 |  0.731  1.031     +0.300   +0.65 +0.000    -0.350
   lum_data[10]   0.160  0.487     +0.327   +0.85 +0.000    -0.523 |  0.667  0.970     +0.302   +0.65 +0.000    -0.348
   lum_data[11]   0.132  0.459     +0.328   +0.85 +0.000    -0.522 |  0.754  1.136     +0.382   +0.65 +0.000    -0.268
   lum_data[12]   0.148  0.457     +0.309   +0.85 +0.000    -0.541 |  0.702  1.028     +0.327   +0.65 +0.000    -0.323
   lum_data[13]   0.132  0.459     +0.327   +0.85 +0.000    -0.523 |  0.752  1.140     +0.389   +0.65 +0.000    -0.261
   lum_data[14]   0.124  0.441     +0.316   +0.85 +0.000    -0.534 |  0.796  1.110     +0.314   +0.65 +0.000    -0.336
   lum_data[15]   0.116  0.427     +0.311   +0.85 +0.000    -0.539 |  0.704  0.840     +0.136   +0.65 +0.000    -0.514
   lum_data[16]   0.130  0.456     +0.326   +0.85 +0.000    -0.524 |  0.727  1.103     +0.376   +0.65 +0.000    -0.274
   lum_data[17]   0.166  0.492     +0.326   +0.85 +0.000    -0.524 |  0.633  0.913     +0.280   +0.65 +0.000    -0.370
   lum_data[18]   0.139  0.464     +0.325   +0.85 +0.000    -0.525 |  0.743  1.124     +0.381   +0.65 +0.000    -0.269
   lum_data[19]   0.104  0.439     +0.335   +0.85 +0.000    -0.515 |  0.806  1.187     +0.380   +0.65 +0.000    -0.270
   worst: block hold 0.104, chip hold 0.427, block setup 0.629, chip setup 0.840

The columns give each output's block and chip figure, their difference, and its parts: the budget, the load term, and the rest, which is the pads and chip wire.
The pads and chip wire take about 0.52 ns of the 0.85 ns hold allowance on every output, because the output pad rises more slowly than it falls, so the chip's bus hold lies about 0.33 to 0.38 ns above the block's.
In release 2.0 the 0.1 pF load gave the block 0.05 to 0.065 ns less hold and 0.10 to 0.14 ns more setup than the chip's own loads.
In the first build of release 2.1 the rest is near -0.52 ns on every output for hold. For setup it is -0.34 to -0.37 ns on the 13 outputs behind ``sg13g2_buf_1`` (-0.51 ns on ``lum_data[15]``), against -0.26 to -0.34 ns behind ``sg13g2_buf_2`` and ``_4`` and -0.24 to -0.32 ns in release 2.0: the pad's delay follows the port buffer's slew, which is why the ``sg13g2_buf_2`` floor is back.
``lum_data[15]`` sits at the east edge's far end in both releases, and its chip wire costs it about 0.15 ns of setup against the others.

Spare cost
----------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - source
   * - cells
     - 495 in 49 groups (43 common, 6 control), 55 of them scan flops
     - spare check on the first build's final database
   * - cell area
     - 7,626 um2, 3,493 um2 of it flops
     - the same, and the kit's Liberty
   * - leakage at the typical corner
     - 93 nW, 40 nW of it flops
     - the kit's Liberty, summed over the plan
   * - clock power of the spare flops
     - 0.228 mW in the flops and 0.087 mW of leaf buffer share
     - ``make clock-power`` on the first build's tree database, with release 2.0's workload activity
   * - utilization
     - 53.60% with the spares, 53.22% without, on the outline of RTL freeze
     - ``make check-utilization``
   * - block power
     - 14.10 mW against release 2.0's 14.01 mW, with 0.24 mW more in sequential cells and 0.14 mW less in the clock network
     - sign-off of the first build

What was not run
----------------

* The release build of the final commit did not finish before this record was written (above), so release 2.1 has no sign-off, no ``runs/signoff.csv``, no board timing sheet and no ``signoff run --release`` of its own yet.
* The kit's whole DRC deck with its extra rules ran on the first build's chip GDS (``run_drc.py`` with its default tables on 4 parts, 89 minutes: ``Pad.fR`` 856 over Metal2 to TopMetal2, ``Pad.kR`` 576, ``Pad.d1R`` 4 and ``metal1_pin_Offgrid`` 5,120, the same rules and counts as releases 1.0 and 2.0, compared by rule and count and not marker by marker), not on the final one.
* The ``[frozen]`` setting for a metal-only fix (blr_core integration notes) has not been run, since no fix exists.
* The input drivers' effect on the chip's input setup was not measured separately; the flat timing of the first build passed every input budget with the earlier drivers.
